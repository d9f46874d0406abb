Partition with split accumulators
=================================

This record follows the first whole run of ``band_slice`` (``band_slice_signoff.rst``), which failed on setup in the combiner's group sum, hold on an unbuffered scan port, the scan port buffers and an IR drop of 0.47% on VDD. Three changes were made before the partition was built again from synthesis.

Changes
-------

The group sum (26 bits) and, once that passed, the beam sum (21 bits) each became a two-cycle accumulator, ``rtl/split_accumulator.sv``. It adds the low half and registers the carry, then adds the high half with that carry in the next cycle, and it takes a new addend in every cycle. After the clock tree of the first rebuild the beam sum was the worst path (-11.1 ps, 17 levels) and the squarer's 9 x 9 product the next (-3.9 ps, 18 levels), so each half product of the squarer became the sum of a 9 x 5 and a 9 x 4 product registered a cycle earlier. The accumulator's saturation moved to the cycle after its add. The sequencer's drain grew from 19 to 24 cycles, and one fewer fails the slice unit test.

The M5 straps of ``flow/band_slice/pdn.tcl`` went from a pitch of 2.7 um to 1.35 um, because the worst drop lay where the rows end against an SRAM's halo.

``signoff/band_slice.toml`` gained the plan's ``macro_mw`` (DR5): 1.85 mW for each 256x128 and 0.01 mW for the 256x64, so that the busiest instance of each master counts the specification's full-access figure scaled to its duty. The first run had no macro power beyond Liberty's.

Results
-------

The flow ran at commit ``6848e42`` (RTL and flow) and sign-off at ``cda07e8`` with ``signoff run signoff/band_slice.toml -j 6 --record``. It ended in ``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  slack        34 of 37 items passed, 349 s
           fail hold/func/FF: -0.001118 ns (at least 0), data_pin[191]$_DFF_P_/QN to g_lane[7].u_lane/im_sin_low[9]$_DFF_P_/SI; 1 of 8665 endpoints miss, by 0.001118 ns in all
   FAIL  ir           2 of 3 items passed, 1279 s
           fail pending/drop/VDD: nothing fails under the pending row band_slice:ir:drop/VDD: remove the row

The ir, electrical and record failures were the pending rows of the first run, whose items now pass, and the rows were removed. The one real miss is a scan hop at the fast corner. Global routing had left that path at exactly the flow's hold margin of 10 ps (the stage read 10.0 ps at the fast corner), and the detailed wires took 11 ps off it.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (5a4fd1e)
     - this run (6848e42)
   * - setup slack, func, SS
     - -18.65 ps
     - +15.5 ps
   * - hold slack, SS / TT / FF
     - -5.1 / -2.2 / -3.8 ps
     - +17.8 / +8.4 / -1.1 ps
   * - clock latency, skew at SS
     - 278.5 ps, 41.6 ps
     - 299.4 ps, 60.4 ps
   * - synthesized cells, placed cells
     - 32,089, 38,352
     - 36,212, 39,003
   * - cell area, utilization
     - 5,044 um2, 52.8%
     - 5,192 um2, 53.6%
   * - wire length, vias
     - 169,770 um, 359,286
     - 174,380 um, 372,747
   * - power on the workload (estimate)
     - 25.6 mW without macro_mw
     - 31.7 mW with macro_mw
   * - IR drop on VDD (estimate)
     - 0.470% (3.29 mV)
     - 0.242% (1.70 mV)
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

The flow's own stages read setup +1.8 ps after placement, +1.5 ps after the tree, 0.0 ps after global routing (no overflow) and +15.5 ps after detailed routing, which took 45 minutes on 8 threads.

Hold repair on the routed database
----------------------------------

A repair of that one miss was tried on the routed database: ``repair_timing -hold`` with a 6 ps margin on extracted wires inserted 3 buffers, and the nets of the 208 new or moved cells lost their wires. The incremental detailed route then started over on every net (940,336 violations after its first iteration, and 2,569 nets reported with broken connectivity), so it was stopped and the script was not kept.

Hold margin after global routing
--------------------------------

``flow/band_slice/report_route.tcl`` now repairs hold to 20 ps after global routing and writes the guides again (commit ``37e7091``), and the partition was built again from global routing. The repair inserted 2,391 buffers (+1.7% of cell area), and global routing then read +0.2 ps of setup at SS and +19.4 ps of hold at FF. Detailed routing was clean again. The flow's final report read +12.7 ps of setup at SS and +1.9 ps of hold at FF, so the detailed wires took up to 18 ps of hold off a path that global routing had read at the margin.

``signoff run signoff/band_slice.toml -j 8 --record`` on this layout ended in ``SIGNOFF PASS`` (27 checks passed, 17 minutes), and its figures are the partition's row of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - margin 10 ps (6848e42)
     - margin 20 ps (37e7091)
   * - setup slack at SS / TT / FF
     - +15.5 / +139.2 / +198.6 ps
     - +12.7 / +139.0 / +198.5 ps
   * - hold slack at SS / TT / FF
     - +17.8 / +8.4 / -1.1 ps
     - +22.2 / +16.2 / +1.9 ps
   * - clock latency, skew at SS
     - 299.4 ps, 60.4 ps
     - 299.6 ps, 60.7 ps
   * - placed cells, cell area, utilization
     - 39,003, 5,192 um2, 53.6%
     - 41,394, 5,367 um2, 54.5%
   * - wire length, vias
     - 174,380 um, 372,747
     - 176,865 um, 385,104
   * - power on the workload (estimate)
     - 31.7 mW
     - 32.1 mW
   * - IR drop on VDD (estimate)
     - 0.242% (1.70 mV)
     - 0.195% (1.37 mV)
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The drop map of the passing run is ``runs/band_slice_ir_vdd.png`` (``scripts/ir_map.py``, 1.5 um tiles, blue for no drop to red for the worst, 1.37 mV at the clock buffer ``clkbuf_4_10__f_core_clk_regs`` just left of ``u_cap_hi``, the same place as in the first run). The SRAMs are the white columns, where no cell pin is fed.

The three mutant survivors of this draw are listed in :doc:`../doc/verification` and still need a test that shows them.

Not checked
-----------

The SRAMs are black boxes with only a typical timing view, so timing through them, their power and the IR drop are estimates. Equivalence and the RTL match were proved with ``scan_en`` at 0, so the scan outputs were not compared.
