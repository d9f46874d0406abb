Power and netlist simulations
=============================

The idle and quarter-band power targets, the SRAM enable rule and the scan chains are checked on the gate-level netlists of both levels, and the first two on the routed ones. The system testbench ``tb/nyssa_bmu_tb.sv`` runs unchanged on the netlist of ``nyssa_bmu`` with the netlist of ``band_slice`` linked under each of ``u_slice_0`` to ``u_slice_7``. Its activity is traced as SAIF over a window of each run, and OpenROAD computes the power of each level from that activity and the level's extracted parasitics at the typical corner. The specification limits idle standard-cell power to 15% of full load and quarter-band power (two active slices) to 35%, and its static IR-drop limit is 3% per rail at 1.25 times full-sweep power.

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - result
   * - ``make activity``
     - ``tests/gatesim/run_activity.sh``
     - the three runs, the power of each level and the two ratios, from ``scripts/power_ratios.py``
   * - ``make sram-enables``
     - ``tests/gatesim/run_sram_enables.sh``
     - every macro's enable and clock counts in the three runs against the access schedule
   * - ``make ir-maps``
     - ``tests/gatesim/run_ir_maps.sh``
     - the drop maps of VDD and VSS of both levels in ``runs/``, from the sign-off tool's IR reports
   * - ``make power-tables``
     - ``tests/gatesim/power_tables.py``
     - ``doc/power_results.inc``, the tables of the Results section, from the outputs of the three targets above
   * - ``make activity-negative``, ``make sram-enables-negative``, ``make ir-maps-negative``
     - the same scripts with ``negative``
     - the spoiled inputs that must fail ``power_ratios.py``, ``sram_enables.py`` and ``ir_map.py``
   * - ``make scan-shift``
     - ``tests/gatesim/run_scan_shift.sh``
     - a shift through every chain of ``band_slice`` and of ``nyssa_bmu``

The targets are defined in ``tests/gatesim/gatesim.mk``. Each script ends with a line of the form ``N passed, N failed`` and exits with an error on any miss or on any input that it cannot read. Outputs go to ``build/gatesim`` (``GATESIM_BUILD``), and the scripts use at most four threads (``GATESIM_THREADS``). To bring the Results section up to date, run:

.. code-block:: sh

   make activity sram-enables ir-maps && make power-tables

Each level is read from its latest stage: ``6_final.v`` with ``6_final.odb`` when the flow has finished, or else a netlist that ``tests/gatesim/write_netlist.tcl`` writes from the latest database, so that simulation and power always read the same cells. You can name other files with ``SLICE_NETLIST``, ``SLICE_ODB``, ``TOP_NETLIST`` and ``TOP_ODB``, or other result folders with ``SLICE_RESULTS`` and ``TOP_RESULTS``. Give them on the make command line, because the Makefile sets ``SLICE_RESULTS`` itself and would hide a variable of the environment:

.. code-block:: sh

   make activity SLICE_RESULTS=build/band_slice_copy TOP_RESULTS=build/nyssa_bmu_copy GATESIM_BUILD=build/gatesim_copy
 The power needs the routed extraction of each level, which is ``6_final.spef`` beside ``6_final.odb`` unless ``SLICE_SPEF`` or ``TOP_SPEF`` names another, and ``make activity`` stops when it is missing. ``make ir-maps`` reads the sign-off folders ``build/signoff/band_slice`` and ``build/signoff/nyssa_bmu`` unless ``SLICE_SIGNOFF`` or ``TOP_SIGNOFF`` names others, and writes the maps to ``runs/`` unless ``IR_MAPS`` names another folder.

The netlist simulation is built by Verilator from the netlists, the kit's behavioral cell models, read in place, and the project's own models. Verilation takes about 9 minutes and the compile about 13 minutes on three threads, because the generated code is close to a gigabyte. A run is repeated only when its log is older than the simulation. ``GATESIM_STOP_AFTER_WINDOW=1`` ends each run when its activity window closes, which is enough for power but skips the bench's own checks, so ``make sram-enables`` then runs the benches again.

Simulation models
-----------------

The kit ships behavioral models for RVT cells only, and its flip-flop and clock-gate models are built from primitives that Verilator cannot read. The scripts therefore simulate a copy of each netlist in which every LVT and SLVT cell is renamed to its RVT twin, which has the same function. The flip-flops with scan (``SDFHx1`` to ``SDFHx4``) and the reset synchronizer flop (``DFFASRHQNx1``) are modeled in ``tests/gatesim/seq_cells.v``, the plain flip-flops come from the kit's ``dff.v``, and the clock gate and the two SRAMs use the models in ``tb/models``.

Activity windows
----------------

``tests/gatesim/gatesim_harness.sv`` instantiates the bench and watches the design to open and close the window. ``tests/gatesim/gatesim_main.cpp`` opens the SAIF trace when the window opens and closes it when the window closes, with times counted from the window's start, so that the trace holds the window's toggles and its length alone.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - stimulus in the window
   * - ``workload``
     - from the rising edge of ``busy`` of ``u_slice_0`` to its falling edge, in the first measurement
     - the sweep of all 64 hypotheses in all eight slices (full load)
   * - ``quarter``
     - the same, in the first measurement
     - the sweep with slices 0 and 1 active and six slices gated off
   * - ``idle``
     - from the control write that sets ``enable`` to the end of the run
     - the engine enabled with the clocks running, no pilot symbol, and four plain beats with ``s_axis_tlast``

The ramp tables and the capture are outside the windows. The full load is therefore the sweep, which is where every lane of every slice switches at once.

Power analysis
--------------

``scripts/power_ratios.py`` cuts each run's trace into one file for each slice instance and one for the top's own cells (``tests/gatesim/saif_scope.py``). The top's file keeps the nets of each slice instance, which carry the activity of its pins, and leaves out the cells inside it. ``tests/gatesim/report_power.tcl`` then reads the database of the level with the typical Liberty of every threshold voltage and of both SRAMs, the level's SDC in mode ``func``, the level's routed extraction with ``read_spef``, and the activity, and runs ``report_power`` once for each file. The extraction is the flow's ``6_final.spef`` of each level, which equals the sign-off tool's ``parasitics/TT.spef`` of the same layout apart from its date and hierarchy divider. The standard-cell power of a level is the total less the ``Macro`` and ``Pad`` groups. The standard-cell power of a run is the top's standard cells plus the standard cells of all eight slices, each with its own activity. The two ratios compare standard-cell power alone.

Four steps of ``report_power.tcl`` are unusual:

* The SPEF is read before any instance is renamed, so that its names match the database. A driver without parasitics is allowed only when its net has no load, which holds for the clock tree's load cells (``clkload``).
* Every clock is replaced by a virtual clock of the same period after the SDC is read. OpenSTA gives every pin of a clock network the clock's full activity and ignores the traced one, which would count every gated and stopped clock as running. As a consequence the ``Clock`` group of the report is empty and the clock tree is counted under ``Combinational``. The total is unaffected.
* Instances whose names contain a slash are renamed, with ``__slash__`` for the slash, because the SAIF reader takes no divider inside a name. ``saif_scope.py`` writes the same names into the activity.
* A pin without a trace is given activity by the two rules below, which are applied in turn until no pin changes. Each report prints the number of pins that every rule has set.

.. list-table::
   :header-rows: 1

   * - rule
     - activity of the pin
     - reason
   * - ``net``
     - an input pin takes the activity of the driver of its net
     - every pin of a net carries the same waveform
   * - ``buffer``
     - the output of a buffer or inverter takes the activity of its input, with the duty inverted for an inverter
     - the simulation has no delays, so the output follows the input exactly

The rules cover the cells that the flow adds after the simulated netlist is written, such as clock tree, hold and repair buffers, and the scan pins of flops that were swapped for scan flops. They never pass through a clock gate, a flop or a logic cell, so a gated clock keeps its traced activity.

``power_ratios.py`` compares the cells of every database with the trace and with the simulated netlist, and it stops when any file of any run has one of these faults:

* A cell of the database other than a buffer or inverter is not in the trace.
* A cell has another function in the database than in the simulated netlist. Threshold voltage, drive strength and the swap of a flop for its scan flop are allowed. This catches a netlist that was synthesized again, where the same cell names can stand for other gates.
* More than 0.1% of the pins of the level are still without activity after the rules, or no pin is traced.
* A driver with loads has no parasitics, or a net is only partly annotated.
* A run's log lacks the counts of any of the 32 SRAM monitors.
* The report lacks a section that the script reads, which is the parasitic annotation, either of the two activity annotation counts, the rule counts or any of the six power groups.

The bound SRAM monitors of the bench are the only traced cells that the slice database does not hold. On the final databases every pin of both levels is traced, so neither rule sets a pin. The rules were checked on an earlier trace of a top netlist written before scan insertion and the clock tree, in which they set 26,120 of 84,255 pins and changed the top's idle power by less than 0.01%.

``make activity-negative`` checks these stops on copies of the idle run in ``build/gatesim/negative``. It runs the check of ``power_ratios.py --only idle`` on five spoiled inputs, each of which must stop it on the fault below.

.. list-table::
   :header-rows: 1

   * - input
     - fault
   * - the scope of the clock gate ``u_slice_gating.u_slice_gate_3.u_icg`` renamed in the trace
     - one untraced cell other than a buffer or inverter (``ICGx1``)
   * - the nets of the top's own scope left out of the trace
     - more than 0.1% of the top's pins without activity
   * - the annotation count after the rules dropped from the report
     - no ``unannotated`` count after the rules
   * - the top's SPEF cut before its middle net
     - drivers with loads and without parasitics
   * - the ``SRAM`` lines left out of the log
     - 0 of 32 SRAM monitors reported

SRAM power
----------

The SRAM models are abstract and typical-only, and their Liberty gives no characterized access power. The macro power of a run is therefore the specification's estimate of 7 mW for each 256x128 macro (``u_cap_lo``, ``u_cap_hi`` and ``u_ramp``) and 4 mW for each 256x64 macro (``u_acc``) at full access, scaled by the share of the window's core cycles in which the macro is enabled. The enabled cycles are the SRAM monitors' counts inside the window (see SRAM enables). Every macro power and every total that includes it is an estimate. In the idle window no macro is enabled, so its estimate is zero, and macro leakage is not counted.

SRAM enables
------------

``tests/gatesim/sram_monitor.sv`` is bound to every macro of every slice by ``tests/gatesim/sram_binds.sv``. It counts, from the release of the core reset, the cycles with ``ce_in`` asserted (sampled on the falling edge of the core clock root), the reads and writes among them, and the rising edges of the macro's own clock pin, in the whole run and inside the activity window. ``tests/gatesim/sram_enables.py`` compares every count of all three runs with the schedule below.

.. list-table::
   :header-rows: 1

   * - macro
     - reads
     - writes
   * - ``u_cap_lo``, ``u_cap_hi``
     - 256 x 64 = 16,384 in each sweep at 8 lanes
     - 256 in each capture
   * - ``u_ramp``
     - 4 x 64 = 256 in each sweep
     - 256 for each table load
   * - ``u_acc``
     - 256 in each sweep after the first capture of a measurement
     - 256 in each sweep before the last capture of a measurement

The clock edges of every macro must equal its enabled cycles, so that the macro is clocked only on its access cycles. In the idle window no macro may be enabled or clocked. All three runs use a count of 0, so ``u_acc`` is never accessed, and the inactive slices of the quarter-band run have no access at all. In the idle run the only accesses are the 256 writes of each ramp table load, before the engine is enabled.

``make sram-enables-negative`` spoils one count at a time in copies of the three logs, in ``build/gatesim/negative_sram``, and each must fail ``sram_enables.py``.

.. list-table::
   :header-rows: 1

   * - input
     - fault
   * - ``u_slice_3.u_cap_lo`` enabled and clocked for one cycle in the idle window
     - ``window_enabled 1 for 0``
   * - one more clock edge of ``u_slice_5.u_ramp`` than enabled cycles in the workload run
     - ``clocks 769 for 768``
   * - the count of ``u_slice_1.u_acc`` left out of the quarter-band log
     - 31 of 32 macros reported

IR drop
-------

The static drop is computed by the sign-off tool's ``ir`` check, and ``make ir-maps`` draws its voltage files. The check takes the power of the tool's own ``power`` check, which runs the bench's ``workload`` test on the final netlist with extracted parasitics at the typical corner, and compares the drop on each rail with ``ir_drop_pct`` at that power. It has no setting that scales the power, since ``[power]`` holds only the mode, corner, feed points, rail voltages, macro power and workload window, and there is no ``[ir]`` table. The drop is therefore given at the workload's power, which stands for full-sweep power, against the limit divided by 1.25. That is 2.4% in all, shared as 0.4% inside a slice and 2.0% at the top (``ir_drop_pct`` in ``signoff/band_slice.limits.toml`` and ``signoff/nyssa_bmu.limits.toml``). The drops of the two levels add, so the Results section gives their sum on each rail, multiplied by 1.25, against the specification's 3%. The sum is a bound, because the two worst points lie in different places.

The supplies are modeled as follows:

* ``band_slice`` is fed over its 41 VDD and 41 VSS pin shapes on M6, with ideal supplies at the pins.
* ``nyssa_bmu`` is fed at the bump feed points of ``signoff/nyssa_bmu.bumps.toml`` (``power.sources``), which ``scripts/gen_bumps.py`` writes from the floorplan database. The bumps lie on a 50 um array centered on the die, with 20 um pads, VDD and VSS alternating as a checkerboard, and every pad that the notch cuts left out. Each M9 strap under a pad is fed at up to three points 8 um apart, which gives 399 VDD and 381 VSS feed points. Each point is an ideal supply.

The macro power is modeled as follows:

* In ``band_slice`` each SRAM draws its Liberty clock energy of 1.345 pJ on every edge of its gated clock, from the workload's activity, plus the adder ``power.macro_mw`` of ``signoff/band_slice.toml``. The adder brings the busiest macro of each master up to the specification's full-access figure scaled by its access rate, which is 1.85 mW for a 256x128 macro and 0.01 mW for the 256x64 macro.
* In ``nyssa_bmu`` each slice is a macro that draws the total power of the slice's own sign-off run, standard cells and SRAMs together. The voltage file gives one node for each slice, at its center, so the top's map shows the drop at the slices' centers and not inside them.

``scripts/ir_map.py`` draws the worst drop in each tile, from blue for no drop to red for the worst, marks the worst point with a black cross, and writes the worst drop and its place into the PNG's title and into a summary for ``make power-tables``. It stops when its worst drop differs by more than 1% from the worst drop of the tool's own report of that rail. ``make ir-maps-negative`` gives it a VSS voltage file with the VDD report, and a voltage file with an unreadable row, in ``build/gatesim/negative_ir``. Both must fail it.

Results
-------

The tables and figures below are written by ``make power-tables`` and name the files that they were taken from.

.. include:: power_results.inc

Scan shift
----------

``tests/gatesim/scan_chains.py`` traces each chain in the netlist from ``scan_in`` to ``scan_out`` through buffers and inverters, counts its flops and inversions, and lists the slices that it passes. For the top it takes each slice's chain from the slice netlist. It stops on a netlist that it cannot parse, on a declared chain that is not stitched, and on a port width that differs from the package's. ``tests/gatesim/scan_shift_check.sv`` then shifts a pseudo-random pattern, with a polynomial of its own for each chain, into every chain in mode shift (``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns) for the longest chain's length plus 256 cycles, and checks that every bit comes out of ``scan_out`` exactly after the chain's length. The check records what it shifted in one queue of packed words, one bit for each chain in each cycle, and compares that record with its seeds before it compares the outputs. In the top's bench, ``tests/gatesim/scan_shift_probe.sv`` is bound to every slice and, on a failure, prints which input each slice pin follows and how many cycles later.

The databases are named by ``SCAN_SLICE_ODB`` and ``SCAN_TOP_ODB`` (default: the routed ``6_final.odb`` of each level), and the slice netlist under the top by ``SCAN_PARTITION_NETLIST`` (default: ``build/band_slice/views/band_slice.v``). The script writes each netlist from its database, prints the length and result of every chain, and exits with an error on a miss, a missing file or a failed trace.

The scan flops have no clock-to-output delay by default. A race in a zero-delay clock tree can only make a bit skip a flop, which the check reports as a failure, so this cannot pass a broken chain. ``SCAN_SHIFT_FLOP_DELAY=1`` gives them 1 ps, which makes the top's build about five times longer.

.. list-table::
   :header-rows: 1

   * - level and database
     - chain
     - traced flops
     - result
   * - ``band_slice``, routed ``6_final`` (RTL of ``9919f5d``, release 1.1.1)
     - 0 to 2
     - 1,018 each, not inverting
     - pass, also with the 1 ps delay
   * - same
     - 3
     - 1,019, inverting
     - pass, also with the 1 ps delay
   * - ``nyssa_bmu``, routed ``6_final`` (release 1.1.1), slice netlist of the same build
     - 0 to 2
     - 8,144 each (8 x 1,018), not inverting, through slices 0 1 2 5 4 3 6 7
     - pass, also with the 1 ps delay
   * - same
     - 3
     - 8,152 (8 x 1,019), not inverting, through the same slices
     - pass, also with the 1 ps delay
   * - same
     - 4 and 5
     - 5,385 (inverting) and 449 (inverting)
     - pass, also with the 1 ps delay

The top's shift took 2.2 s in the run of ``make signoff``. With the 1 ps delay (``SCAN_SHIFT_FLOP_DELAY=1``, 6 jobs) its build took 514 s and its shift 362 s, and the partition's 61 s and 2.3 s.

An earlier version of the check failed on every chain of the top although the netlist carried the pattern correctly. Verilator 5.046 puts the bits in the wrong queues when it pushes into an array of queues inside a loop over the chain index, so the check compared each output against a scrambled record. With four chains (the slice alone) the record happened to be correct. The packed record and its self-check replace it.

To see the check fail, set ``SCAN_SHIFT_BREAK=1``. The script then cuts chain 1 (``SCAN_SHIFT_BREAK_CHAIN`` picks another) in a copy of the netlist and passes only if exactly that chain fails. On the slice the cut chain stays at 1, and on the top it stays at 0 from ``u_slice_4.scan_in[1]`` on, which the probe reports.

What is not covered
-------------------

* Glitch power is not counted, because the netlist simulation has no delays.
* Every SRAM figure is an estimate, and SRAM leakage is not counted in the runs' macro power.
* The sign-off tool's workload power, at which the drops are computed, is the average over its whole ``workload`` run, with its own macro model, rather than the sweep window of ``make activity``. The Results section gives the ratio of the two.
