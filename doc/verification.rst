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
   * - 15
     - end
     - wait up to 20,000 cycles for the outstanding reports, then judge the run

After every capture the bench waits for the sweep with ``s_axis_tvalid`` low, so that the stimulus is the same in every run whatever the design's latency. The wait is 266,240 / ``LANES`` + 64 core cycles (33,344 at 8 lanes), which is the specification's bound on ``sweep_cycles`` plus 64. The model marks this point with ``sweep_done()``. The measured latency beyond the 32,768-cycle sweep is 48 cycles, so the wait has a margin of 528 cycles.

Checks
------

The report monitor checks these in every run:

* every beat of every report equals the model's, with the band power, hypothesis, rank, the three flags and the measurement number,
* ``m_axis_tlast`` is set on the eighth beat and on no other,
* a beat that is not taken stays valid and unchanged until it is taken, so no beat is lost, duplicated or changed under backpressure,
* no report arrives when the model expects none, and every expected report has arrived by the end,
* during a report reset ``m_axis_tvalid`` is low from the second ``report_clk`` edge on, and a report is cut by the reset exactly when the case says so.

A watchdog ends a run that exceeds 40 sweep waits plus 200,000 core cycles. The generator also checks each case before it writes it, for example that a dropped write would have changed the report, that the zero pilot gives ties, and that the full-scale pilot reaches above 2^31 in its group power without passing 2^32.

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

All ten runs take 18 to 27 s together, depending on the load of the machine. The ``workload`` run prints ``sweep_cycles`` = 32,821 and ``lanes`` = 8, so ``sweep_cycles`` x ``LANES`` = 262,568 against the specification's 266,240.

The bench was also run through ``signoff`` with the bench, coverage and mutant checks of the top on the current RTL, and three draws of mutants were tried.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - runs passed
     - 10 of 10, ``rtl_simulation_s`` = 12.8
   * - line coverage
     - 100% (949 of 949)
   * - branch coverage
     - 99.5% (550 of 553); the saturating add of the averaged power and the ``test_mode`` bypass are not reached
   * - mutants, all modules
     - 29, 28 and 28 of 30 caught
   * - mutants, control logic
     - 17, 18 and 19 of 20 caught

The saturation is not reached because the specification keeps every legal count below it. Most survivors only change when a slice clock gate is open or add idle reads of a macro, which no output shows.

The default draw of ``signoff run signoff/nyssa_bmu.toml --only coverage,mutants`` caught 28 of 30 and 18 of 20 in control logic on an earlier RTL, and 28 of 30 and 17 of 20 on commit ``c5ed444``, whose five survivors are these. No bench run was found that would show any of them at the ports:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no output shows it
   * - ``rtl/slice_gating.sv`` line 41, one bit of a write hold counter stuck at 1 in its last-cycle compare
     - the write flag stays set once the counter runs out, so a slice gate stays open, which only costs power
   * - ``rtl/slice_gating.sv`` line 39, the hold counter's decrement condition stuck at 0
     - the counter never runs down and the gate stays open, which only costs power
   * - ``rtl/slice_sequencer.sv`` line 82, one bit of the hypothesis-start compare inverted
     - the prefetch of the next hypothesis moves to cycle 64 of the current one, still before it is needed, and the tables cannot change during a sweep
   * - ``rtl/band_slice.sv`` line 37, the reset of ``u_slice_1`` stuck inactive
     - every sweep starts from ``ctl_start``, which restarts the sequencer, so a slice that keeps its state through a core reset still gives the same results
   * - ``rtl/capture_distributor.sv`` line 143, the abort of slice 6 stuck at 0
     - the full-band abort of the ``average`` run leaves slice 6 sweeping, but the next capture's writes take the macro ahead of the stale reads, the next ``ctl_start`` restarts the sequencer, and the report matches the model; the RTL assertion ``write_only_when_idle`` fires in ``u_slice_6`` in a run built with assertions, and sign-off's mutant runs carry none

The sign-off run of ``band_slice``, whose mutants are drawn from the partition's modules only, caught 28 of 30 and 17 of 20 (``runs/band_slice_split.rst``). A ramp slope bit that the grid's tables leave at 0 was one of its survivors, and the last step of ``config`` now writes random ramp words that set it. ``signoff run signoff/band_slice.toml --only mutants`` then caught 29 of 30 and 17 of 20, with two further mutants proved equivalent. Its four survivors are these:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no output shows it
   * - ``rtl/slice_sequencer.sv`` line 85, bit 4 of the lead-in count inverted in its end compare
     - the lead-in lasts 22 cycles rather than 6, so every sweep starts and ends 16 cycles later; the specification bounds the sweep time only from above, and the result is the same
   * - ``rtl/slice_sequencer.sv`` line 145, the last-hypothesis compare stuck at 1 in the ramp read enable
     - one more ramp read is issued after the last hypothesis, of a word that no sweep uses
   * - ``rtl/power_accumulator.sv`` line 108, the reset stuck inactive in the write strobe
     - ``ctl_start`` and ``ctl_abort`` clear the same register, and every sweep begins with ``ctl_start``
   * - ``rtl/power_accumulator.sv`` line 39, the reset stuck inactive in ``scaled_valid``
     - as above, the clear of every sweep covers it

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

``tests/run_bench.sh`` prints the result and time of each run and a final line with the number of runs passed and failed. The logs are in ``build/bench/logs/``. ``BENCH_ARGS`` adds plusargs to every run, for example ``+verilator+rand+reset+2 +verilator+seed+7`` for a random start, ``BENCH_SOURCES`` replaces the list of design files, and ``BENCH_BUILD`` gives another build folder.
