nyssa_bmu global route
======================

Global routing runs on M2 to M7, with M8 and M9 left to the power mesh, then repairs the design and timing at both corners with global-route parasitics. Detailed routing, fill and the GDS were not reached.

Pin access
----------

The first attempt, with the slices 0.030 um off the top's M5 tracks, stopped in ``pin_access`` after 16 seconds:

.. code-block:: text

   [WARNING DRT-0418] Term u_slice_0/busy has no pins on routing grid
   [ERROR DRT-0073] No access point for u_slice_1/busy (band_slice).

The columns were moved onto multiples of 0.432 um (``runs/nyssa_bmu_place.rst``), after which pin access gave no off-grid warning at all.

Congestion
----------

With the platform's layer adjustment of 0.25, global routing used 14% of the resources and still ended one track short in 8 gcells, all at the junction of the row channel and the column channel left of slices 1 and 4 (x 192 to 197 um, y 122 to 131 um). Its 30 extra iterations took 18 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1482122        348336           23.50%             1 /  0 /  2
   M4             1358756        283897           20.89%             1 /  0 /  7
   M6              863324        129744           15.03%             1 /  0 /  1
   Total          7609472       1060322           13.93%             3 /  0 / 10
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 17%
   [ERROR GRT-0116] Global routing finished with congestion.

The nets there are the capture bus to the lower row (``slice_cap_data``), its pin registers' inputs and ``scan_en``. The latter reached global routing as one net of 5,898 pins, because it is held constant while the flow places the design and ``repair_design`` leaves constant nets alone.

A second run with the adjustment set to 0.15 in ``FASTROUTE_TCL`` gave the same figures to the last digit, because the floorplan stores the adjustment in the database and global routing does not read that script again. ``flow/nyssa_bmu/fastroute.tcl`` is now the ``PRE_GLOBAL_ROUTE_TCL`` hook, which sets 0.15 right before global routing.

.. list-table::
   :header-rows: 1

   * - run
     - layer adjustment
     - overflow
     - result
   * - slices off the M5 tracks
     - 0.25
     - not reached
     - DRT-0073 on ``busy``
   * - slices on the M5 tracks
     - 0.25
     - 10 (3 on M2 to M6 at most per gcell)
     - GRT-0116 after 18 minutes
   * - slices on the M5 tracks, 0.15 in ``FASTROUTE_TCL``
     - 0.25 (not applied)
     - 10
     - GRT-0116 after 19 minutes
   * - slices on the M5 tracks, 0.15 before global routing
     - 0.15 (layers derated 18 to 23%)
     - not measured
     - still in the extra iterations against overflow (9 of 30), stopped for time

Second pass
-----------

Before the second pass, ``scan_en`` was left free in every stage of the top's flow (``NYSSA_BMU_SCAN_EN_FREE``), so that ``repair_design`` buffered it after placement, and the top's M6 straps went from 4.32 to 8.64 um apart. A trial on the earlier slice views, with the layer adjustment still at 0.15, again ended one track short in 16 gcells at the same junction after its 30 extra iterations, and the router suggested a lower figure:

.. code-block:: text

   M4             1518634        273087           17.98%             2 /  0 / 26
   M6             1042285        157474           15.11%             1 /  0 / 199
   Total          8612418       1036836           12.04%             4 /  0 / 228
   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 11%

With 0.10 in ``flow/nyssa_bmu/fastroute.tcl`` the trial and then the run on the new slice views (commit ``cda07e8``) routed with no overflow at all, using 11.0% of the resources and 631,000 um of wire.

Timing at global routing
------------------------

The tree had met setup and hold at both corners (7,001 hold buffers, most on shift paths between branches of the top's tree, which spread its registers over about 350 ps at SS). With global-route parasitics, setup repair left five endpoints, all gate enable registers on the early branch:

.. code-block:: text

   -178.1   7      u_core_reset_sync.stage2$_DFF_PN0_/QN                        u_slice_gating.u_slice_gate_0.enable$_SDFF_PN1_/D
   -170.3   7      u_core_reset_sync.stage2$_DFF_PN0_/QN                        u_slice_gating.u_slice_gate_1.enable$_SDFF_PN1_/D
   -58.7    0      scan_in[0]                                                   u_slice_0/scan_in[0]

The request registers now sit beside the enable registers, but the enable registers' own synchronous reset still came from the core reset synchronizer through seven levels of its tree, launched on the late tree. Hold repair took the 1,000 hold endpoints to the 10 ps margin with 1,264 more buffers. The RTL was changed after this run (commit ``0319b5f``): the enable registers lost their reset, since the request register resets to 1, and ``scan_in[0]`` to ``scan_in[3]`` moved from the hub to the left edge of the row channel beside slice 0. Neither change is in the layout of this pass.

The detailed route of this pass (commit ``cda07e8``) was stopped by hand after two hours, in its fourth iteration, because commit ``0319b5f`` changes the RTL. It had 16,647 violations after the first pass, 3,752 after the next and 2,425 after the one after, almost all on M2 to M4 (spacing, end-of-line and shorts).

Third pass
----------

The same flow on the RTL of ``0319b5f`` and the partition views of ``37e7091`` placed at +38.6 ps. After the tree one setup endpoint was left, ``u_slice_2/busy`` into ``u_band_summer.return_busy[2]`` (-124.8 ps), a return register that the placer put away from its slice, and 7,106 buffers closed hold. Global routing again had no overflow, and repair left:

.. code-block:: text

   slow  setup WNS -9.7 ps, TNS -14.6 ps, hold WNS 27.5 ps
   fast  setup WNS 227.3 ps, TNS 0.0 ps, hold WNS -9.7 ps
   -9.7     13     u_band_summer.pair_sum[80]$_DFF_P_/QN                        u_band_summer.quad_sum[66]$_DFF_P_/D
   -3.3     3      slice_cap_data[525]$_DFF_P_/QN                               u_slice_2/cap_data[13]
   -1.6     14     u_band_summer.quad_sum[8]$_DFF_P_/QN                         band_power[36]$_DFF_P_/D

With global-route parasitics the top's registers arrive at SS between 195 and 1,010 ps (mean 754 ps) against 239 to 839 ps (mean 691 ps) with the tree's estimate, while the slices' clock pins stay at 446 ps. The clock nets' routes therefore shift the top's late branch by about 60 ps on average and by up to 170 ps at its far end, which moves every path between the top and the slices. Its detailed route was started and had not finished when these figures were taken.

