Verification
============

The system testbench ``tb/nyssa_bmu_tb.sv`` drives ``nyssa_bmu`` (instance ``dut``) through its ports only and checks every report beat against the reference model. It is written from :doc:`specification` and :doc:`interface`, and it reads nothing inside the design except the package ``bmu_pkg`` for ``LANES`` and the array sizes. Each run is chosen with ``+test=NAME`` and reads its case files from ``tests/cases/``. A run passes when its last line is ``BENCH PASS``. Any mismatch prints an ``ERROR`` line with the expected and the seen beat decoded, and the run ends with ``BENCH FAIL``.

Clocks and resets
-----------------

The core clock takes its period from ``+period_ns`` (0.8138 ns). The report clock runs at 2.0417 ns with a phase offset of 0.291 ns. That is 0.35% off the nominal 2.0345 ns, so that the two clocks never lock into the exact 2.5 ratio and the report edges move across the core cycle. Both resets are held low from time zero for 16 core cycles, and nothing is judged before they have acted. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Stream inputs are driven on the falling edge of ``core_clk`` and ``m_axis_tready`` on the falling edge of ``report_clk``, so no input changes at an edge that samples it.

Case files
----------

``tests/gen_cases.py`` writes every file that the bench reads. It builds each run as a list of stimulus commands and feeds the same accepted beats to ``Engine`` of ``model/bmu_model.py`` as it goes, so the expected reports follow from the model and never from the design. You must run it again after any change to the model, the ramp tables or the channels, and commit ``tests/cases/`` with the change.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ramp_tables.hex``
     - 8 x 256 ramp words of 128 bits, slice by slice, from ``ramp_tables()`` with one fixed calibration error per slice and antenna
   * - ``NAME_stimulus.hex``
     - one command of 264 bits a line (below)
   * - ``NAME_pilots.hex``
     - the 256-bit pilot beats that the run's symbol commands send, each symbol stored once
   * - ``NAME_expected.hex``
     - the number of delivered reports, then for each report a word that is 1 when a report reset must cut it, and its eight 64-bit beats

A command holds an opcode in bits [263:260], ``s_axis_tvalid``, ``s_axis_tlast`` and ``s_axis_tuser`` in [259:256], and ``s_axis_tdata`` or the arguments in [255:0].

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - action
   * - 0
     - beat
     - drive the given beat for one cycle
   * - 1
     - idle
     - hold ``s_axis_tvalid`` low for a number of cycles, with random data, ``s_axis_tuser`` and ``s_axis_tlast`` when bit 32 is set
   * - 2
     - symbol
     - send a number of stored pilot beats, with ``s_axis_tlast`` on the last one if set and optional idle gaps of random data
   * - 3
     - sweep
     - wait a fraction of the sweep time (below) plus a number of cycles
   * - 4
     - core reset
     - hold ``core_rst_n`` low for a number of cycles; the next command is sampled by the first rising edge after release
   * - 5
     - report reset
     - assert or release ``report_rst_n``
   * - 6
     - tready
     - set ``m_axis_tready`` high, low, random (two in three), or high for a number of accepted beats and then low
   * - 7
     - mark
     - start the ``sweep_cycles`` count at the last beat sent
   * - 8
     - ramp
     - load the ramp table of one slice from ``ramp_tables.hex`` as one packet of 256 configuration beats
   * - 9
     - note
     - print up to 32 characters of progress
   * - 10
     - report reset pulse
     - wait until a ``report_clk`` edge comes a given time after a ``core_clk`` edge, assert ``report_rst_n`` a given time ahead of that report edge, and release it after a given hold time
   * - 15
     - end
     - wait up to 20,000 cycles for the outstanding reports, then judge the run

After every capture the bench waits for the sweep with ``s_axis_tvalid`` low, so that the stimulus is the same in every run whatever the design's latency. The wait is 266,240 / ``LANES`` + 64 core cycles (33,344 at 8 lanes), which is the specification's bound on ``sweep_cycles`` plus 64. The model marks this point with ``sweep_done()``. The measured latency beyond the 32,768-cycle sweep is 53 cycles (``sweep_cycles`` = 32,821), so the wait has a margin of 523 cycles.

Checks
------

The report monitor checks these in every run:

* every beat of every report equals the model's, with the band power, hypothesis, rank, the three flags and the measurement number,
* ``m_axis_tlast`` is set on the eighth beat and on no other,
* a beat that is not taken stays valid and unchanged until it is taken, so no beat is lost, duplicated or changed under backpressure,
* no report arrives when the model expects none, and every expected report has arrived by the end,
* during a report reset ``m_axis_tvalid`` is low from the second ``report_clk`` edge on, and a report is cut by the reset exactly when the case says so.

A watchdog ends a run that exceeds 40 sweep waits plus 200,000 core cycles. The generator also checks each case before it writes it, for example that a dropped write would have changed the report, that the zero pilot gives ties, and that the full-scale pilot reaches above 2^31 in its group power without passing 2^32.

Slice port checks
~~~~~~~~~~~~~~~~~

``tests/run_bench.sh`` also binds ``tb/slice_checks.sv`` into ``nyssa_bmu``. It watches the pins of all eight partitions on the ungated core clock, and the ``ce_in`` pin of each of their macros, which the testbench itself may not reach. Sign-off builds the testbench without it, so these checks count in ``tests/run_bench.sh`` but not in sign-off's mutant runs. They follow :doc:`interface` for the partition ports and :doc:`specification` for the top, and hold in every run once every slice has seen its reset:

* from two cycles after an abort or a reset at a slice's pins, ``busy`` is low, and from the next cycle no macro of that slice is enabled, until the next ``ctl_start`` or write,
* a macro is enabled only while its slice reports ``busy`` or in the cycle after a write at its pins,
* no write reaches a slice's pins while it is busy or in the cycle of its ``ctl_start``,
* slices started in the same cycle give ``res_valid`` and ``busy`` in the same cycles.

A failure prints a ``BENCH FAIL`` line with the slice, and every run ends with a line ``slice checks: ...`` that counts the starts, aborts, resets and results seen in lockstep. ``tests/run_bench.sh`` fails a run whose log lacks that line or counts an error. The checks add no measurable time to the runs.

Runs
----

Most measurements use one active slice, because a sweep takes the same number of cycles whatever the number of slices and one slice simulates fastest. The full band is used where every slice must take part: the workload, the first average (so that every slice's accumulator is read and written) and the core reset in mid-sweep. Times are wall-clock seconds of each run, measured with ``tests/run_bench.sh`` on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 50 24 8

   * - run
     - stimulus and check
     - covers
     - time (s)
   * - ``workload``
     - ramp tables of all eight slices loaded from power-up, then two full-band measurements (count 0) of channels at hypotheses 45 and 10; prints ``FIGURE sweep_cycles`` and ``FIGURE lanes``; gives the activity for power
     - DR1, DR8, DR10
     - 1.0
   * - ``quarter``
     - two active slices, two measurements of 512-beat symbols (hypotheses 22 and 59)
     - DR8, quarter-band power
     - 0.5
   * - ``idle``
     - a pilot symbol while disabled, then the engine enabled for 16,000 cycles with no pilot traffic and some plain beats with ``s_axis_tlast``; no report may appear
     - idle power
     - 0.2
   * - ``average``
     - count 1 over all eight slices, then counts 2 and 3 on one slice, every capture of different pilot data; then a full-band sweep disabled about 4,170 cycles in and enabled again at once, which must send no report, and a full-band measurement after it that must give report 3, won by hypothesis 42
     - DR2, abort of every slice
     - 5.3
   * - ``fullscale``
     - a pilot at seed 0 with every I and Q at 127 or -128, aligned to hypothesis 37 at count 4 (16 captures), then aligned to hypothesis 50 at count field 7, which must act as 4; the aligned hypothesis must rank 0
     - DR3, count 5 to 7
     - 6.6
   * - ``config``
     - enabling beat with ``s_axis_tlast`` and a symbol in the next cycle; ramp write and control write while enabled; disable in mid-sweep; unknown target 0x10; disable three cycles after a capture; unknown register address 1; enable inside a pilot symbol; four random ramp words of hypothesis 17 written while disabled, which set bit 50 in each word and together every slope bit, and a pilot that follows them, which hypothesis 17 must win
     - DR1, DR9, R1, R2, R3
     - 2.9
   * - ``malformed``
     - short (200 beats), long (257 beats) and gapped symbols, a run of 2,304 pilot beats with one ``s_axis_tlast`` at its end (longer than the longest legal symbol, so that a wrapping beat count would find a false end), a symbol during a sweep, and a configuration beat and a plain beat inside a captured symbol, each followed by the complete symbol that must be captured in its place
     - DR9, R4
     - 1.2
   * - ``backpressure``
     - random ``m_axis_tready``, then ``m_axis_tready`` low across three finished reports, so that the second waits and the third is dropped; measurement numbers 0, 1, 2 and 4 with ``report_dropped`` on 4; an all-zero pilot checks that equal powers rank by the lower hypothesis
     - report handover
     - 1.0
   * - ``core_reset``
     - core reset in mid-capture; a rival enable on the second edge after release (ignored) and the real one on the third (accepted); core reset of all eight slices in mid-sweep while a report is held on ``m_axis``, which must then finish whole; a correct measurement after each reset, numbered from 0, with the ramp tables kept from before the reset
     - DR1, DR9
     - 1.1
   * - ``report_reset``
     - a report held after three beats and cut by a report reset, with the next report waiting for handover, which is dropped; ``m_axis_tready`` high in the first cycle after the reset; numbers 0, 1 (cut), 3 with ``report_dropped``, and 4
     - report reset
     - 1.1
   * - ``report_reset_idle``
     - report 0 sent whole and the engine disabled; about 1,000 cycles later a report reset of 10 ns, asserted 223 ps after a core edge and 150 ps ahead of a report edge; then reports 1 and 2 sent whole and a second such reset; reports 1 and 3 must carry numbers 1 and 3 and ``report_dropped`` = 0
     - report reset with none waiting, after one and after two handovers
     - 0.7
   * - ``report_reset_waiting``
     - ``m_axis_tready`` low, report 0 held and report 1 waiting; a report reset of 20 ns, asserted 532 ps after a core edge and 150 ps ahead of a report edge; report 0 is cut, report 1 is lost and report 2 must carry ``report_dropped``; then report 2 sent whole, report 3 held, report 4 waiting and a second such reset; report 3 is cut, report 4 is lost and report 5 must carry ``report_dropped``
     - report reset with one waiting, after two and after three handovers
     - 1.1

The last two runs place each report reset with opcode 10, so that it falls between a ``core_clk`` edge and the next ``report_clk`` edge and the first report edge of the reset comes before the next core edge. Because the report clock slips by 7 ps a cycle against 2.5 core cycles, such an edge comes round within about 1,000 core cycles. The bench fails the run if a core edge came between the assertion and that report edge. A handshake that cleared its acknowledge at the first report edge of the reset would let the core see the cleared acknowledge in the same cycle as the reset, and would get ``report_dropped`` wrong after an odd number of handovers with no report waiting and after an even number with one waiting, so each run resets once at each parity. A report reset clears the handshake, so the handovers are counted from the last reset, and the first report after a run's first reset is the first handover before its second.

All twelve runs take 20 to 26 s together, depending on the load of the machine. The ``workload`` run prints ``sweep_cycles`` = 32,821 and ``lanes`` = 8, so ``sweep_cycles`` x ``LANES`` = 262,568 against the specification's 266,240.

``make ci`` runs the bench through ``signoff`` with the design, bench, coverage and mutant checks of the top. At ``a5850b5`` it gave:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - runs passed
     - 12 of 12, ``rtl_simulation_s`` = 17.2
   * - line coverage
     - 100% (1,003 of 1,003)
   * - branch coverage
     - 99.45% (542 of 545); the saturating add of the averaged power (two branches) and the ``test_mode`` bypass are not reached
   * - mutants, all modules
     - 28 of 30 caught, 2 set aside by rule
   * - mutants, control logic
     - 16 of 20 caught, 2 proved equivalent

The saturation is not reached because the specification keeps every legal count below it.

Mutant survivors
~~~~~~~~~~~~~~~~

Sign-off judges its mutants with the testbench alone, at the top's ports. It applies a mutant of the top's draw to one instance and a mutant of the partition's draw to the ``band_slice`` module, so to every slice. Each survivor below was repeated the same way on an edited copy of ``rtl/`` in the build folder and run against every bench. ``signoff run ... --only bench,mutants`` gave these scores on this tree, with the same draws as the last reports of both levels:

.. list-table::
   :header-rows: 1

   * - level
     - before (last reports)
     - after
   * - ``nyssa_bmu``, all modules
     - 28 of 30
     - 28 of 30
   * - ``nyssa_bmu``, control logic
     - 17 of 20 (2 proved equivalent)
     - 17 of 20 (2 proved equivalent)
   * - ``band_slice``, all modules
     - 28 of 30
     - 29 of 30
   * - ``band_slice``, control logic
     - 17 of 20
     - 17 of 20

On the RTL of ``9919f5d`` the top's draw holds a new control mutant, 95, in the core's dead-time count. It survives sign-off, which then catches 16 of 20, and the handshake unit bench catches it (below). The partition's gain is its ramp slope bit, which the random ramp words of ``config`` now reach. The new checks below live in the unit benches and in the slice port checks, which sign-off does not run, so the other survivors remain in its scores. Each check was run once on the mutated copy, where it failed, and once on ``rtl/``, where it passed, except the partition's port timing (below).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - result
   * - top 21: ``rtl/slice_gating.sv`` line 41, bit 1 of slice 4's write hold counter stuck at 1 in its last-cycle compare
     - Caught by the gate rule check of the top unit bench, which sees the gate of slice 4 stay open (cycle 77: enables ``11110000``, expected ``11100000``), and by four older checks of that bench. Slice 4's gate stays open after its first write, which only costs power at the ports.
   * - top 107: ``rtl/slice_gating.sv`` line 39, the write hold counter's decrement condition stuck at 0
     - Caught by the gate rule check (cycle 73: enables ``11111111``, expected ``11111110``) and by five older checks. Every gate stays open after its slice's first write.
   * - top 28: ``rtl/slice_sequencer.sv`` line 82, bit 6 of the hypothesis cycle inverted in ``u_slice_6``'s hypothesis-start compare
     - Equivalent at the ports, shown by ``tests/unit/prefetch_equivalence.py``. The prefetch of the next hypothesis moves from cycles 1 to 4 of the current one to cycles 65 to 68. The script proves by k-induction (SymbiYosys, Yices) that the phases, slopes and lookup indices of the two prefetches stay equal in every cycle, from one idle start, for any ramp table and any start, abort and reset, as long as no ramp write meets a sweep or a start. The slice port checks hold that rule in all ten runs. The script's control run, in which the mutated copy's lanes take the other step, fails as it must. The macro's enable moves within the hypothesis, which :doc:`specification` leaves free. Only the RTL's own assertion ``prefetch_scheduled``, which fixes cycles 1 to 4, fires in ``tests/run_bench.sh`` and in the slice unit bench.
   * - top 102: ``rtl/band_slice.sv`` line 37, ``u_slice_1``'s pin reset register stuck at 1
     - Caught by the slice port checks in ``core_reset``: slice 1 goes on sweeping through the core reset, and its capture macro is enabled the cycle after the reset. The slice unit bench catches the same mutant on the whole module (busy still high and 210 macro enables after its reset).
   * - top 111: ``rtl/capture_distributor.sv`` line 143, slice 6's abort stuck at 0
     - Caught by the slice port checks in ``average``: after the full-band abort the next capture writes slice 6 while it is still busy. The top unit bench's check that an abort reaches every slice also fails.
   * - top 95: ``rtl/report_handover.sv`` line 124, bit 5 of the core's dead-time count stuck at 1
     - Caught by the handshake unit bench, in which 208 of 57,408 trials fail with ``report 0 sent again`` (core resets of one cycle after one handover, at 327.68, 245.76 and 122.88 MHz). The core then clears its request from the first cycle after its reset, before the report domain has seen ``core_alive`` fall. In the system runs both wires reach the report domain in the same time step, so no port shows it.
   * - partition 8: ``rtl/slice_sequencer.sv`` line 85, bit 4 of the lead-in count inverted in its end compare
     - Surviving in sign-off's score only. The lead-in lasts 22 cycles rather than 6, so every result and the end of ``busy`` come 16 cycles late in every slice. At the top only the sweep time shows it (``sweep_cycles`` 32,838 against 32,821, and all ten system runs pass), and :doc:`specification` bounds that only from above. The slice unit bench checks the partition's port timing of :doc:`interface` exactly and fails on this mutant (first result in cycle 559); it passes on ``rtl/`` since the interface gives the as-built timing (below).
   * - partition 95: ``rtl/slice_sequencer.sv`` line 145, the last-hypothesis compare of the ramp read stuck at 1
     - Caught by the slice unit bench's access count (260 ramp reads in a sweep against 4 x 64). Four more reads follow the last hypothesis while the slice is busy, so no port and no slice port check shows them.
   * - partition 106: ``rtl/power_accumulator.sv`` line 108, the reset stuck inactive in the accumulator's write strobe
     - Caught by the slice unit bench's reset pulses: a reset of one or two cycles at the partition's pin in mid-sweep leaves an accumulator write two or three cycles after it. The RTL assertion ``acc_write_scheduled`` fires there too. A core reset reaches the slices for as long as ``core_rst_n`` is held, the system runs hold it for longer than that, and all ten pass.
   * - partition 110: ``rtl/power_accumulator.sv`` line 39, the reset stuck inactive in ``scaled_valid``
     - Caught by the reset pulses: a reset of one cycle leaves an accumulator write four cycles after it. A reset of two or more cycles at the partition's pin clears the pipeline behind ``scaled_valid``, and the top's synchronized reset always lasts at least two edges, so all ten system runs pass.

The slice unit bench checks the partition's port timing of :doc:`interface` exactly: the first result in cycle 543 + 512h after ``ctl_start`` and ``busy`` high from cycle 2 to cycle 32,799 at 8 lanes, ``busy`` low from cycle p + 2 after an abort, and results 512 cycles apart. Its first run read 538 and 32,794 from an older version of :doc:`interface`, written before the beam and group sums became two-cycle accumulators and the squarer's products were split, and it failed on both figures. The interface was then corrected to the as-built figures, which the system bench and the model had matched all along. The lead-in mutant (partition 8) makes every result 16 cycles later and fails this check (559).

The RTL assertions read each partition's reset flop in their ``disable iff``, and that flop is random until the reset reaches it, so from a random start they judge random state in the first cycles. At the top, sign-off simulates the partitions as RTL with their assertions and from a random start, and in the top's first whole run every one of its 20 netlist runs stopped on such an assertion in the first cycles. The bench therefore turns the assertions off with ``$assertoff`` at time 0 and on again with ``$asserton`` after its 16 reset cycles, before it judges any output; ``signoff run --only gatesim,bench`` on that layout then passed 20 of 20 and 14 of 14.

Cases where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case of :doc:`interface`
     - run
   * - ramp write while enabled
     - ``config``
   * - control write while enabled that keeps ``enable`` set
     - ``config``, ``malformed``
   * - control write while enabled that clears ``enable``
     - ``config``
   * - enabling beat with ``s_axis_tlast``
     - ``config``, ``core_reset``
   * - enable inside a pilot symbol
     - ``config``
   * - pilot symbol during a sweep
     - ``malformed``
   * - configuration or plain beat inside a captured pilot symbol
     - ``malformed``
   * - short or long pilot symbol
     - ``malformed``
   * - ``s_axis_tvalid`` low inside a pilot symbol
     - ``malformed``
   * - report finished while the previous handover is pending
     - ``backpressure``
   * - ``m_axis_tready`` low
     - ``backpressure``, ``core_reset``, ``report_reset``
   * - disable in mid-sweep
     - ``config``
   * - disable just after a sweep starts
     - ``config``
   * - core reset in mid-sweep
     - ``core_reset``
   * - report reset in mid-report
     - ``report_reset``
   * - first beat after ``core_rst_n`` rises
     - ``core_reset``
   * - first cycle after ``report_rst_n`` rises
     - ``report_reset``

Unit benches
------------

Three unit benches run in CI beside the system testbench. They read inside the design, which the system testbench does not.

``tests/unit/run_slice_unit.sh`` runs ``band_slice`` alone with ``tests/unit/band_slice_unit_tb.sv``. ``tests/unit/slice_golden.py`` writes its program and its expected slice powers into the build folder: 36 sweeps of random, averaged and full-scale captures, aborts, a restart, a long reset in mid-sweep, and 512 reset pulses of one and two cycles at every cycle of a group pair in mid-sweep. Beside each result, it checks these at the partition's pins in every cycle:

* ``res_valid`` and ``busy`` follow the port timing of :doc:`interface` exactly, counted from ``ctl_start`` at the pin, and a start, an abort or a reset acts on them two cycles later,
* no macro's ``ce_in`` is asserted from the cycle after an abort or a reset until the next start or write, or outside a sweep except in the cycle after a write,
* every sweep reads each capture macro 256 times and the ramp table 256 times, and the accumulator 256 times unless it is the first capture and writes it 256 times unless it is the last.

A reset at the pin is held to the abort's rule, since it must leave no macro enable asserted. The bench prints the cycles of the first result and of the end of ``busy`` that it saw, against the figures of :doc:`interface`. ``ASSERTS=0`` builds it without the RTL's own assertions, so that its checks judge alone, and ``RTL_DIR`` points it at another copy of the RTL. Its simulation takes about 3 s.

``tests/unit/run_top_unit.sh`` runs the top with stand-ins for the slices (``tests/unit/standin/band_slice.sv``). Among its checks, it follows the slice gate rule of :doc:`specification` in every cycle and compares each gate enable and each slice clock pin with it. A write or a control pulse appears at the slice pins three register stages after its issue (decode, row and slice registers), ``busy`` reaches the hub two stages after the pins, and a gate follows its request two cycles later. The bench reads "issued in the last 16 cycles" and "released less than 16 cycles ago" alike, with the event at the clock edge that registers it: a write or control term holds in the 15 cycles after the cycle of its issue, and the reset term from its first asserted cycle to the fifteenth cycle after its last. A window that also holds in the cycle of the issue fails on ``rtl/`` by one cycle as each gate opens. While ``scan_en`` is high every slice clock runs. The run judges about 503,000 cycles and 21 gate closings.

``tests/unit/run_handshake_unit.sh`` runs ``report_handover`` and ``report_stream`` alone, with their reset synchronizers, in Icarus (``tests/unit/report_handshake_unit_tb.sv``). The bench drives ``ranking_done`` and the ranked data itself. It passes ``request``, ``core_alive``, ``acknowledge`` and ``report_alive`` to the other side through transport delays that it sets for each trial, so that two wires that change at one edge can reach the other side on either side of a clock edge. Verilator is not used for it, because its delayed assignments drop a change that is followed by another within the delay.

Each trial powers up both sides, hands over one to three reports, resets one domain alone, and then finishes one more report. Every reset lasts one cycle of its own clock or eight. A core reset is asserted at a falling edge of ``core_clk`` and a report reset 150 ps ahead of a rising edge of ``report_clk``.

.. list-table::
   :header-rows: 1

   * - reset
     - handovers before it
     - state at the reset
     - outcome checked
   * - core
     - 1, 2
     - report side idle
     - no report until the next one, which is numbered 0 with ``report_dropped`` = 0
   * - core
     - 3, 2
     - one report held on ``m_axis``, the next waiting
     - the held report finishes whole, the waiting one is never sent, the next is numbered 0 with ``report_dropped`` = 0
   * - report
     - 1, 2
     - report side idle
     - the next report carries the next number and ``report_dropped`` = 0
   * - report
     - 3, 2
     - one report held on ``m_axis``, the next waiting
     - the held report is cut, the waiting one is never sent, the next carries ``report_dropped`` = 1 and a number one higher

The skew between the two wires of the reset side (``request`` and ``core_alive`` for a core reset, ``acknowledge`` and ``report_alive`` for a report reset) runs from minus to plus one ``report_clk`` period. The earlier wire is delayed by 50 ps and the later one by 50 ps plus the skew. ``report_clk`` is started at four phases of its period against ``core_clk``, which moves the reset across the other clock.

.. list-table::
   :header-rows: 1

   * - ``report_clk``
     - skew step
     - trials
   * - 491.52 MHz
     - 25 ps
     - 10,432
   * - 327.68 MHz
     - 25 ps
     - 15,680
   * - 245.76 MHz
     - 50 ps
     - 10,432
   * - 122.88 MHz
     - 50 ps
     - 20,864

The bench checks these in every trial:

* every report on ``m_axis`` was handed over since the last core reset, is sent once, never after a reset lost it, with its eight beats in order and the number and flags it was handed over with,
* ``request`` rises only in the cycle after ``ranking_done``,
* a report finished while the handshake is idle is handed over, with the expected number and ``report_dropped``,
* ``m_axis_tvalid`` is low from the second ``report_clk`` edge of a report reset.

Each group of trials must also place at least one reset in the race that a handshake clearing its toggles at the first edge of a reset would lose, or the group fails. For a core reset that is a ``report_clk`` edge between the arrival of ``request`` and of the later ``core_alive``, had both changed at the first core edge of the reset. For a report reset it is the assertion, through the delay of ``report_alive``, and the first report edge of the reset, through the delay of ``acknowledge``, reaching the core side between the same two core edges. The runner runs one job for each rate and reset side, four at a time, prints each group's counts as its job ends, and closes with one line of trials passed and failed. It takes about 60 s. ``BUILD_DIR`` and ``RTL_DIR`` work as for the other unit benches, and ``THREADS`` sets the number of jobs at a time.


``tests/unit/prefetch_equivalence.py`` is run by hand, outside CI. It takes about two minutes and ends with ``prefetch_equivalence: PASS`` when its control fails and its proof passes (see the survivors above).

Four-state check
----------------

``tests/xcheck/run_xcheck.sh`` runs a short Icarus simulation of the same RTL with ``tests/xcheck/nyssa_bmu_xcheck_tb.sv``. After both resets it loads one slice's ramp table, enables one slice, sends one pilot symbol and takes the report, and then applies a core reset alone. On every edge of either clock it checks that ``m_axis_tvalid``, ``m_axis_tlast`` and ``scan_out`` are neither X nor Z, and that ``m_axis_tdata`` has no X or Z bit while ``m_axis_tvalid`` is high. The run fails when no whole report arrives, because the data check would then not have run. It takes 11 to 16 s and ends with ``XCHECK PASS``.

Icarus cannot parse the implication operator of the RTL's concurrent assertions, so the script copies the RTL into the build folder without them. The assertions still run in every Verilator run.

Running
-------

Generate the cases, then build and run the bench with Verilator (at most four build jobs):

.. code-block:: sh

   python3 tests/gen_cases.py
   tests/run_bench.sh
   tests/run_bench.sh config malformed
   tests/xcheck/run_xcheck.sh

``tests/run_bench.sh`` prints the result and time of each run, its slice check counts, and a final line with the number of runs passed and failed. The logs are in ``build/bench/logs/``. ``BENCH_ARGS`` adds plusargs to every run, for example ``+verilator+rand+reset+2 +verilator+seed+7`` for a random start, ``BENCH_SOURCES`` replaces the list of design files, ``BENCH_CHECKS`` replaces the bound checks (set it empty for a netlist, which lacks the macro pins that they read), and ``BENCH_BUILD`` gives another build folder.

Run the unit benches and, by hand, the prefetch proof:

.. code-block:: sh

   tests/unit/run_slice_unit.sh
   tests/unit/run_top_unit.sh
   tests/unit/run_handshake_unit.sh
   python3 tests/unit/prefetch_equivalence.py
