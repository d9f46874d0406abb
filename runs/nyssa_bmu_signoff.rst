nyssa_bmu first whole run
=========================

This record covers the first layout of the top level that reached GDS, and the first whole ``signoff run`` on it. The layout was built from RTL ``0319b5f`` by the flow of ``b7daf87``, with the final report of ``a2acb26``, on the partition layout that passes its own run (``band_slice_split.rst``). ``make signoff`` in a clean checkout built the same top database bit for bit, and its run of the top reads the same figures, except that the crossings and the netlist runs pass there, after the changes below; the misses stand in ``signoff/pending``, so that run ends open rather than failed.

Detailed route
--------------

Detailed routing ran on eight threads from the globally routed database of ``nyssa_bmu_route.rst``. It took 94 minutes and 46 iterations, and ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16092.     (first pass)
   [INFO DRT-0199]   Number of violations = 3112.      (first optimization iteration)
   [INFO DRT-0199]   Number of violations = 1.         (iterations 5 to 45, one M5 spacing marker)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 46)

The final report first stopped on ``ODB-1111`` ("You cannot delete a system created obstruction"), because the stock script deletes every obstruction before it writes the DEF, and the notched outline keeps system obstructions on every layer. ``flow/nyssa_bmu/pre_final_report.tcl`` now skips those.

Timing moved a long way between global and detailed routing:

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - final, extracted
   * - setup WNS and TNS at SS
     - -9.7 ps, -14.6 ps
     - -74.3 ps, -1,057.0 ps
   * - hold WNS at FF
     - -9.7 ps
     - -49.5 ps

The worst setup path runs from a capture distributor register in the hub to a capture pin register of the lower row, 300 um away. One of its nets, driven by a BUFx3, leaves the hub eastwards on M6, runs 133 um down M7 and comes back 48 um on M6, about 250 um of wire for a 127 um drop, with 64.4 fF extracted and a 272 ps edge. Over a partition only M7 is free for the top, since the partitions use M1 to M6, so vertical nets that cross a partition compete for M7 tracks and detour to find one. Global routing did not see that shortage.

Sign-off
--------

``signoff run signoff/nyssa_bmu.toml -j 4`` on this layout. The lines below are the tool's own.

.. code-block:: text

   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 373 crossings with no [[crossing]] entry
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 172 pins over; worst hold18464/A 0.6278 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[4], scan_out[5]
   FAIL  slack        31 of 39 items passed
           fail setup/func/SS: -0.074306 ns (at least 0), u_capture_distributor.g_row[0].row_data[209]$_DFF_P_/QN
                to slice_cap_data[209]$_DFF_P_/D; 47 of 13949 endpoints miss, by 1.057 ns in all
           fail hold/func/TT: -0.021105 ns, u_capture_distributor.g_row[0].row_strobe[2]$_SDFF_PN0_/QN to _23465_/ENA
           fail hold/func/FF: -0.049522 ns, same path; 133 of 13578 endpoints miss, by 1.539 ns in all
           fail setup/shift/SS: -1.7144 ns, report_rst_n to u_report_handover.u_report_reset_sync.stage1$_SDFF_PN0_/D
   FAIL  clocks       10 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.14085 ns (at most 0.04069), beat_valid$_SDFF_PN0_/CLK
           fail slew/func/TT: 214.13 ps (at most 60), slice_cap_data[1726]$_DFF_P_/CLK; 37 of 5828 pins over
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 7.7344 % (at most 2), 54.1 mV at wire10394 (286.524, 245.97)
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=idle: fails from seed1, seed2, seed3, ones: %Error: slice_sequencer.sv:228:
                Assertion failed in nyssa_bmu_tb.dut.u_u_slice_3.u_sequencer.prefetch_scheduled

These passed: lock, size, placement, structure, design, grid, equiv, parasitics, corners, power, rtl, macros, coverage, exceptions, constrained, sdc, lvs, bench, routing (no router violation), mutants, drc (on 493 of the die's 2,464 windows, as sign-off draws them), levels and goals. The record check stopped because ``runs/signoff.csv`` had no row for the top yet. The run took 103 minutes on four jobs, 85 of them in drc, and the workload's power came to 259.7 mW with each partition at its own run's 32.05 mW (estimate). VDD dropped 1.27% (8.9 mV) against the 2.0% limit, from the 399 bump points of ``signoff/nyssa_bmu.bumps.toml``.

Diagnosis
---------

- **Crossings.** The report handover between ``core_clk`` and ``report_clk`` had no ``[[crossing]]`` entries. Two entries in ``signoff/nyssa_bmu.toml`` now name the toggle synchronizers and the held report, and ``signoff run --only crossings`` passes (5 of 5 items).
- **Setup at SS and clock slew.** Both come from nets that cross a partition on M7 and detour (above). Among them is a clock net: ``wire10414`` (BUFx24) drives four capture pin registers through 63.5 ps of wire, and the last one sees a 211 ps edge.
- **Hold at FF.** The top's registers spread from 477 to 983 ps at SS (``make clock-report``: mean 697 ps, 5,373 registers), and the capture pin registers sit on the late branch that is balanced to the partitions. A capture distributor register launches 280 ps earlier at FF than the pin register that takes its data, so the 300 um path needs more delay at FF than its setup allows at SS. The worst is the gate enable of the capture clock gate ``_23465_``, whose clock arrives at 564 ps against 337 ps at its source register.
- **Shift setup.** In mode ``shift`` the crossing bound between the two clocks stays at the functional 813.8 ps, while the shift budget gives ``report_rst_n`` an input delay of 2 ns, so the reset's path into the core's copy of the report reset synchronizer misses by 1.7 ns. The bound now follows the mode's core period (commit ``aafe6fc``), and ``signoff run --only slack`` on the same layout passes every shift setup item.
- **VSS drop.** The drop lies along one row, the lowest row of the hub, from x 200 to 350 um at y 246 um, just above the middle row of partitions (``runs/nyssa_bmu_ir_vss.png``). That row's VSS rail (M1 and M2 at y 245.97 um) lies below the hub's M5 straps, which start at y 246.49 um, so it has no via to them and is fed only from its ends in the column channels.
- **Port buffers.** The top's own chains 4 and 5 end on their ports straight from a flop, since the chains are stitched after the port buffers are placed.
- **Netlist simulation.** Every failure is an RTL assertion inside a partition in the first cycles. Signoff simulates the partitions as RTL at the top, from a random start, and each partition's reset is registered at the top, so its ``rst_n`` is random and high until the bench's reset arrives. The assertions then judge random state. The bench now turns the assertions off for its 16 reset cycles (commit ``2048606``), and ``signoff run --only gatesim,bench`` on the same layout passes 20 of 20 and 14 of 14.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - fails: setup -136.5 ps at SS (153 endpoints, worst into ``u_slice_2/data_pin[241]``, the partition's capture pin register), hold -91.5 ps at FF (590 endpoints, worst ``u_band_summer.return_power[95]``, the top's return register behind a partition output); 2,540 drivers of nets that cross a partition's edge have parasitics only on one side, since the SPEFs of the two levels are not joined at the port
   * - ``make clock-report``
     - core_clk registers over both levels spread 795.0 ps at SS; partitions' registers 533.8 to 701.7 ps, top's 477.3 to 983.0 ps
   * - ``make scan-shift``
     - all six top chains and the four chains of each partition shift on the routed netlists
   * - ``scripts/check_channels.py``
     - utilization 54.5%, every plain channel 11.88 um
   * - ``scripts/clock_gating.py``
     - 99.6% of flops behind a gate flat (partition 48.1%, top 97.4%)
   * - ``make sram-enables``
     - workload, quarter and idle pass: every macro enabled and clocked only on its access cycles
   * - ``scripts/vt_share.py``
     - 0.0% SLVT of 361,928 cells flat

Flat timing finds misses that the top's run on the partition's timing views does not: the worst setup path ends inside a partition, on the capture pin register that the top's capture pin register feeds, and the worst hold paths leave a partition's result registers for the top's return registers. Both cross a partition's edge, where the views stand in for the partition's own clock tree and wires.

Clean ``make signoff``
----------------------

A clean checkout of ``b7daf87`` built both levels through detailed routing in 198 minutes and stopped in the top's final report on ``ODB-1111``. Resumed at ``d473f32``, it redid only the top's finishing and then ran ``scripts/signoff.sh`` in 104 minutes. Its summary:

.. code-block:: text

   pass  signoff_band_slice  (907 s)  SIGNOFF PASS band_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  signoff_nyssa_bmu  (2860 s)  SIGNOFF OPEN nyssa_bmu (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL  flat_timing  (443 s)  make[1]: *** [flow/nyssa_bmu/nyssa_bmu.mk:122: flat-timing] Error 1
   pass  clock_report  (373 s)     90.5 setup skew
   pass  four_state  (12 s)  run took 12 s
   pass  scan_shift  (5 s)  scan shift: 2 of 2 levels passed
   pass  channels  (3 s)  channel check: 0 misses
   pass  clock_gating  (3 s)  clock gating: PASS
   pass  sram_enables  (1237 s)  3 passed, 0 failed
   pass  slvt_share  (2 s)  slvt share: limit 32.0%, PASS
   8 passed, 2 failed

The checkout stood alone, without the outside copy of the locked limits, so ``lock`` had nothing to compare and reads not applicable. The scan shift step took 5 s because it found the simulation that the same commands, run beside the script in the same checkout, had built; that earlier run took 246 s and gave the same result.

ECO trial
---------

``flow/nyssa_bmu/eco.tcl`` was tried on this layout: it extracts the routed design, reads the SPEF for both corners, repairs slew, setup and hold, places only the new and resized cells with every other cell locked, unroutes the nets whose pins changed, and routes them again. With the extracted parasitics the repairs reached their margins: ``repair_design`` fixed 122 slew violations (72 buffers), setup repair reached +10 ps (29 buffers, 68 cells resized) and hold repair +15 ps (1,091 buffers). After the edits, 4,452 nets were unrouted. Incremental global routing then reported congestion (``GRT-0116``, allowed in the trial), and the detailed router read 94,451 violations at 10% of its first pass, against 765 at the same point of the full route. The trial was stopped there and is not a stage of the flow.

Next
----

Give the top's vertical nets room over the partitions, or keep them in the channels; clock the capture distributor with the pin registers it feeds; strap the hub's lowest row; scale the crossing bound in mode ``shift``; buffer the chain ends in the stitching script; and hold the partitions' assertions until reset has reached them.
