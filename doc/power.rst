Power and netlist simulations
=============================

The idle and quarter-band power targets, the SRAM enable rule and the scan chains are checked on the gate-level netlists. The system testbench ``tb/nyssa_bmu_tb.sv`` runs unchanged on the netlist of ``nyssa_bmu`` with the netlist of ``band_slice`` linked under each of ``u_slice_0`` to ``u_slice_7``. Its activity is traced as SAIF over a window of each run, and OpenROAD computes the power of each level from that activity at the typical corner. The specification limits idle standard-cell power to 15% of full load and quarter-band power (two active slices) to 35%.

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
     - every macro's enable and clock counts against the access schedule
   * - ``make scan-shift``
     - ``tests/gatesim/run_scan_shift.sh``
     - a shift through every chain of ``band_slice`` and of ``nyssa_bmu``

The targets are defined in ``tests/gatesim/gatesim.mk``. Each script ends with a line of the form ``N passed, N failed`` and exits with an error on any miss. Outputs go to ``build/gatesim``. The scripts use at most four threads (``GATESIM_THREADS``).

Each level is read from its latest stage: ``6_final.v`` with ``6_final.odb`` when the flow has finished, or else a netlist that ``tests/gatesim/write_netlist.tcl`` writes from the latest database (``5_route``, ``5_1_grt``, ``4_cts`` or ``3_place``), so that simulation and power always read the same cells. You can name other files with ``SLICE_NETLIST``, ``SLICE_ODB``, ``TOP_NETLIST`` and ``TOP_ODB``, or other result folders with ``SLICE_RESULTS`` and ``TOP_RESULTS``.

The netlist simulation is built by Verilator from the netlists, the kit's behavioral cell models, read in place, and the project's own models. Verilation takes about 11 minutes and the compile about 18 minutes on three threads, because the generated code is close to a gigabyte. A run is repeated only when its log is older than the simulation. ``GATESIM_STOP_AFTER_WINDOW=1`` ends each run when its activity window closes, which is enough for power but skips the bench's own checks and the SRAM counts.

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

``scripts/power_ratios.py`` cuts each run's trace into one file for each slice instance and one for the top's own cells (``tests/gatesim/saif_scope.py``). The top's file keeps the nets of each slice instance, which carry the activity of its pins, and leaves out the cells inside it. ``tests/gatesim/report_power.tcl`` then reads the database of the level with the typical Liberty of every threshold voltage and of both SRAMs, the level's SDC in mode ``func``, parasitics estimated from placement, and the activity, and runs ``report_power`` once for each file. The standard-cell power of a level is the total less the ``Macro`` and ``Pad`` groups. The power of a run is the top's standard cells plus the standard cells of all eight slices, each with its own activity.

The databases are named by ``SLICE_ODB`` and ``TOP_ODB``. Both ``run_activity.sh`` and ``power_ratios.py`` default to the routed ``6_final.odb`` of each level and stop when it does not exist, so until the top is routed you must name its database:

.. code-block:: sh

   TOP_ODB=build/nyssa_bmu/results/asap7/nyssa_bmu/base/4_cts.odb make activity

Three steps of ``report_power.tcl`` are unusual:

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

The rules cover the cells that the flow adds after the simulated netlist is written, such as clock tree, hold and repair buffers, and the scan pins of flops that were swapped for scan flops. They never pass through a clock gate, a flop or a logic cell, so a gated clock keeps its traced activity. When the netlist is written from the database itself, as ``make activity`` does, the rules find no pin to set.

``power_ratios.py`` compares the cells of every database with the trace and with the simulated netlist, and it stops when any file of any run has one of these faults:

* A cell of the database other than a buffer or inverter is not in the trace.
* A cell has another function in the database than in the simulated netlist. Threshold voltage, drive strength and the swap of a flop for its scan flop are allowed. This catches a netlist that was synthesized again, where the same cell names can stand for other gates.
* More than 0.1% of the pins of the level are still without activity after the rules, or no pin is traced.
* The report lacks a section that the script reads, which is either of the two annotation counts, the rule counts or any of the six power groups.

The bound SRAM monitors of the bench are the only traced cells that the slice database does not hold.

``tests/gatesim/run_activity.sh negative`` checks these stops on copies of the idle run in ``build/gatesim/negative``. It runs the annotation check of ``power_ratios.py --only idle`` on three spoiled inputs, each of which must stop it on the fault below.

.. list-table::
   :header-rows: 1

   * - input
     - fault
   * - the scope of the clock gate ``u_slice_gating.u_slice_gate_3.u_icg`` renamed in the trace
     - one untraced cell other than a buffer or inverter (``ICGx1``)
   * - the nets of the top's own scope left out of the trace
     - 345 of 84,255 pins without activity, where 84 are allowed
   * - the annotation count after the rules dropped from the report
     - no ``unannotated`` count after the rules

The table below gives the annotation of the idle run's top file on the top database after the clock tree (``4_cts.odb``). The first row is the trace of the netlist written from that database. The second is an earlier trace, of a netlist written from ``3_place.odb`` before scan insertion and the clock tree. It lacks 7,244 buffers and inverters of the database (5,386 hold buffers, 754 clock tree buffers, 412 clock tree load cells and 692 repair buffers), and all 5,816 of its flops are plain flops where the database has scan flops. Every slice file is traced on all its 133,976 pins of ``6_final.odb`` in every run.

.. list-table::
   :header-rows: 1

   * - top trace
     - pins
     - traced
     - ``net`` rule
     - ``buffer`` rule
     - without activity
     - top cells, idle (mW)
   * - netlist of ``4_cts.odb``
     - 84,255
     - 84,255
     - 0
     - 0
     - 0
     - 1.0905
   * - netlist of an earlier ``3_place.odb``
     - 84,255
     - 58,135
     - 18,876
     - 7,244
     - 0
     - 1.0904

The two results differ by less than 0.01%. The trace of the ``4_cts.odb`` netlist read against the clock tree database of a newer top RTL, in which 5,516 cells bear the names of other gates, stops the script on untraced logic cells, on cell functions and on pins without activity.

Results
-------

The runs below simulate the routed netlists of both levels (``6_final.v`` of each, RTL of ``0319b5f``, the layout of ``runs/nyssa_bmu_signoff.rst``), and the power reads the two final databases at the typical corner (TT, 0.7 V, 25 C). An earlier run, on the routed slice of ``5a4fd1e`` under the top after its clock tree, gave the same two ratios to four digits (1.782, 187.58 and 31.00 mW in the workload row).

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - core cycles
     - top cells (mW)
     - slice cells (mW)
     - standard cells (mW)
     - SRAM (mW)
     - ratio to full load
   * - ``workload``
     - 3,359.8 to 30,057.4
     - 32,798
     - 1.826
     - 194.50 (24.19 to 24.38 a slice)
     - 196.33
     - 31.00
     - 1
   * - ``quarter``
     - 859.2 to 27,556.7
     - 32,798
     - 1.248
     - 48.58 (24.16 and 24.24 in slices 0 and 1, 0.031 in each other slice)
     - 49.83
     - 10.84
     - 25.38% (limit 35%)
   * - ``idle``
     - 5,152.2 to 23,225.9
     - 22,204
     - 1.133
     - 0.227 (0.028 a slice)
     - 1.360
     - 4.13
     - 0.69% (limit 15%)

Both ratios meet the specification. ``power_ratios.py`` computed them from the three traces, with every pin of both levels annotated from simulation (92,570 pins of the top, 142,789 of each slice). The top now counts its clock tree, which is why its figure is about three times the placed database's. In the idle window every slice clock is stopped, so the slice figure is leakage, and the top's figure is mostly its ungated registers and its clock tree.

Note that the SRAM figures in the ``SRAM (mW)`` column rest on the abstract, typical-only ``fakeram`` Liberty models and are estimates. They are not part of the ratios.

SRAM enables
------------

``tests/gatesim/sram_monitor.sv`` is bound to every macro of every slice by ``tests/gatesim/sram_binds.sv``. It counts, from the release of the core reset, the cycles with ``ce_in`` asserted (sampled on the falling edge of the core clock root), the reads and writes among them, and the rising edges of the macro's own clock pin, in the whole run and inside the activity window. ``tests/gatesim/sram_enables.py`` compares every count with the schedule of the run.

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

The clock edges of every macro must equal its enabled cycles, so that the macro is clocked only on its access cycles. In the idle window no macro may be enabled or clocked. All three runs use a count of 0, so ``u_acc`` is never accessed, and the inactive slices of the quarter-band run have no access at all.

The runs below use the slice netlist ``6_final.v`` and the top netlist written from ``3_place.odb``. All three runs end with ``BENCH PASS`` on the netlists, in 1,495 s (``workload``), 445 s (``quarter``) and 4.8 s (``idle``) on one thread each, against about 1 s, 0.5 s and 0.2 s on the RTL. Every slice of a run has the same counts, so the table gives one active slice and, for the quarter-band run, one inactive slice.

.. list-table::
   :header-rows: 1

   * - run
     - macro
     - reads
     - writes
     - clock edges
     - in the window (reads, writes, clock edges)
   * - ``workload``, every slice
     - ``u_cap_lo``, ``u_cap_hi``
     - 32,768
     - 512
     - 33,280
     - 16,384, 0, 16,384
   * - ``workload``, every slice
     - ``u_ramp``
     - 512
     - 256
     - 768
     - 256, 0, 256
   * - ``quarter``, slices 0 and 1
     - ``u_cap_lo``, ``u_cap_hi``
     - 32,768
     - 512
     - 33,280
     - 16,384, 0, 16,384
   * - ``quarter``, slices 0 and 1
     - ``u_ramp``
     - 512
     - 256
     - 768
     - 256, 0, 256
   * - ``quarter``, slices 2 to 7
     - every macro
     - 0
     - 0
     - 0
     - 0, 0, 0
   * - ``idle``, every slice
     - ``u_ramp``
     - 0
     - 256
     - 256
     - 0, 0, 0
   * - ``idle``, every slice
     - ``u_cap_lo``, ``u_cap_hi``, ``u_acc``
     - 0
     - 0
     - 0
     - 0, 0, 0

``u_acc`` has no access in any run, as the count of 0 requires. In the idle run the only accesses are the 256 writes of each ramp table load, before the engine is enabled, and after the enabling write no macro is enabled or clocked.

The same check failed on an earlier build of the harness, which started its counters 32 cycles after the core reset. The first 23 ramp writes of slice 0 were then missed, and ``sram_enables.py`` reported 233 writes for 256. The counters now start when the core reset is released.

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
   * - ``band_slice``, routed ``6_final`` (RTL of ``5a4fd1e``)
     - 0 to 3
     - 961 each, inverting
     - pass, also with the 1 ps delay
   * - ``nyssa_bmu``, ``4_cts`` (RTL of ``cda07e8``), slice netlist of the same ``6_final``
     - 0 to 3
     - 7,688 each (8 x 961), not inverting, through slices 0 1 2 5 4 3 6 7
     - pass
   * - same
     - 4 and 5
     - 5,379 (inverting) and 445 (inverting)
     - pass

The top takes about 5.5 minutes to build and 3.5 s to shift. The routed top had not been simulated when these figures were taken.

An earlier version of the check failed on every chain of the top although the netlist carried the pattern correctly. Verilator 5.046 puts the bits in the wrong queues when it pushes into an array of queues inside a loop over the chain index, so the check compared each output against a scrambled record. With four chains (the slice alone) the record happened to be correct. The packed record and its self-check replace it.

To see the check fail, set ``SCAN_SHIFT_BREAK=1``. The script then cuts chain 1 (``SCAN_SHIFT_BREAK_CHAIN`` picks another) in a copy of the netlist and passes only if exactly that chain fails. On the slice the cut chain stays at 1, and on the top it stays at 0 from ``u_slice_4.scan_in[1]`` on, which the probe reports.

What is not covered
-------------------

* The top database is from its clock tree (``4_cts``), not routed, and the figures must be taken again on the routed levels of one commit.
* Parasitics are estimated from placement at both levels, including the routed slice, rather than read from the extracted SPEF.
