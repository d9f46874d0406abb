nyssa_bmu closure, second top pass
==================================

The second pass of the top rebuilt it from synthesis on the RTL of ``0319b5f`` and the partition views of the first pass. It changed four things at their cause: the top's clock tree, the crossing of the middle row by the lower row's nets, the hub's lowest rail, and the ports of the top's own scan chains. The plan for the first two is in doc/specification.rst (Top clock plan, Routing over the partitions).

Clock tree
----------

In the first whole run the top's own ``core_clk`` registers spread from 477 to 983 ps at SS, and hold repair needed 8,873 buffers. A trace of every register's clock path on that layout showed registers behind one clock gate within a few ps of each other, but the gates themselves arriving from 485 to 762 ps, because the tree builder ran with ``-no_insertion_delay`` and so balanced neither the gated branches nor the long branch into the row channel.

The tree builder was then tried on the placed database of that run, with the slice gates and their enable registers lifted off the clock (``flow/nyssa_bmu/cts_prepare.tcl``). The figures are the top's 5,373 ``core_clk`` registers at SS right after ``clock_tree_synthesis``, from placement parasitics.

.. list-table::
   :header-rows: 1

   * - placement
     - tree builder
     - earliest
     - 5th percentile
     - mean
     - 95th percentile
     - latest
   * - first pass
     - ``-no_insertion_delay``
     - 351.0
     - 454.7
     - 536.4
     - 638.6
     - 699.2
   * - first pass
     - insertion-delay balancing
     - 480.6
     - 491.6
     - 527.8
     - 562.6
     - 615.9
   * - pin registers beside their pins
     - ``-no_insertion_delay``
     - 322.3
     - 422.4
     - 485.7
     - 577.7
     - 590.4
   * - pin registers beside their pins
     - insertion-delay balancing
     - 452.4
     - 464.2
     - 510.5
     - 553.9
     - 593.4

Balancing stays. One trial in between read 857 ps of mean latency, because the first version of the lowest row's feeds (below) took a clock gate, whose enable a slice result drives, for a result register and put a buffer on its gated clock in the hub. The feeds now take only flops by their D pin.

After the tree, ``flow/nyssa_bmu/cts_repair.tcl`` pads every gate and every free register whose registers arrive more than 7.5 ps before the tree's 95th percentile (557.2 ps at SS), in four rounds. The first version recomputed that percentile after each round and chased its own pads up by 110 ps, and it found only 7 of the 63 gates, because it matched the timer's instance names against the database's, which differ in their escapes.

.. code-block:: text

   cts: gate round 1, target 557.2 ps, 47 of 63 gates and 123 free registers padded
   cts: gate round 2, target 557.2 ps, 32 of 63 gates and 86 free registers padded
   cts: gate round 3, target 557.2 ps, 10 of 63 gates and 6 free registers padded
   cts: gate round 4, target 557.2 ps, 0 of 63 gates and 0 free registers padded
   cts: slice gate enables on core_clock_delay_112570, 162.4 ps from the midpoint 398.1 ps
   cts: slice gate enables at 406.2 ps after 7 pads

   group            corner   pins earliest     mean   latest
   late_registers   slow     5373    687.5    700.5    733.5
   late_registers   fast     5373    411.2    424.6    454.0
   slice_pins       slow        8    432.6    440.5    452.3
   slow   slice registers (pin + 257.0 ps inside) lag the top's late registers by -2.9 ps
   fast   slice registers (pin + 156.5 ps inside) lag the top's late registers by -2.6 ps

The partition's mean register latency (257.0 ps at SS, 156.5 ps at FF) now comes from the views' session, which writes ``band_slice_<corner>.clock``. The midpoint of the view's shortest and longest clock path, used before, read 216.6 ps at SS, and flat timing of the first pass measured 260 ps.

Flat timing of the first pass with joined parasitics also showed the partitions' own latency from the pin at 303 to 369 ps at SS, because a repeater up to 70 um away drove each slice clock pin. Each pin now has a BUFx12 of its own beside it.

.. list-table::
   :header-rows: 1

   * - after the tree and repair at both corners
     - first pass
     - second pass
   * - top ``core_clk`` registers at SS
     - 521 to 862 ps
     - 687.5 to 733.5 ps
   * - top ``core_clk`` registers at FF
     - 322 to 561 ps
     - 411.2 to 454.0 ps
   * - slice registers against the top's, SS and FF
     - -33.3 and -12.1 ps
     - -2.9 and -2.6 ps
   * - hold buffers at the tree stage
     - 5,386
     - 2,646
   * - setup WNS at SS after repair
     - -109.9 ps
     - -15.5 ps (two band summer endpoints, 12 levels)

Middle row
----------

In the first pass each bit of the lower row's capture bus was one net from its row register in the hub to the pin registers of slices 0, 1 and 2. Placement repair cut those nets with buffers that could only stand in the column channels beside the middle row, and on the routed layout 565 buffers stood there. ``flow/nyssa_bmu/capture_feed.tcl`` now runs before global placement. It holds every slice pin register beside its pin, puts a feed buffer for each of the lower row's 819 capture pin registers in the hub right above its pin, and for each lower-row result register a buffer at the same place that drives the hub. The held cells stay FIRM through global placement and are freed for legalization after it. Timing-driven placement keeps them, since its buffer removal skips fixed cells. After placement no cell stands in the column channels except 99 buffers.

Global routing with the feeds, and the channel junction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version put all 819 feeds on one hub row 3 um above the middle row. Global routing on it did not converge: it was still removing overflow after 14 of its 30 extra iterations, and its report at iteration 10 listed 12,171 congested cells. Horizontal overflow sat at the channel junction below the notch's corner (x 360 to 405 um, y 226 to 264 um), where the 15 um spine is the only way into the right column above the row channel. A query of the congested nets on the tree's database showed the placer's repair buffers there, each driving one of slice 2's feeds or one of slice 5's pin registers across the junction, and the lower half of the stream data on its way from the spine's pins to the stream registers.

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:27 usage:31 overflow:4
     bbox = (386.4600, 245.6700) - (387.0300, 246.2400) on Layer -
   net9199: feed_u_slice_2_585664/A @467,258  place9200/Y @377,258
   net9008: feed_u_slice_2_770849/A @426,248  place9009/Y @318,249

Two changes followed, both in ``flow/nyssa_bmu/capture_feed.tcl``. Slice 2's feeds moved to the column channel on its left, so that its nets come down that channel and run along the row channel, which no other bus uses now. The hub feeds step over eight rows 1.62 um apart, and a hub feed whose pin lies under the notch moves left to the hub's edge. This was tried on early views of the partition (its clock-tree database with placement parasitics, ``make early-views-band_slice``), while the partition routed: at iteration 15 the report listed 21 congested cells with 50 overflow, all at the junction and most of them slice 1's feeds under the notch (hence the second half of the change), and global routing then ended with no overflow after 19 iterations, 986,538 um of wire.

Global routing of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the partition's final views the top's global routing ended with no overflow after 22 of its 30 extra iterations (988,428 um). The ORFS repair on global-route parasitics that follows it was skipped (``SKIP_INCREMENTAL_REPAIR=1``): on the early trial it routed the design again for every buffer it placed, and had placed 114 in 20 minutes with 23,000 nets to go. Setup and slew repair on routed parasitics is left to the ECO stage.

``route_report.tcl`` found the crossing nets far from straight:

.. code-block:: text

   nets crossing the middle row: 642, with a global route: 638
   routed over Manhattan length, all together: 1.959
       3.43    440.0    128.5 feed_u_slice_1_353396

The guides show why. No guide of any net lies on M7 inside slice 3, and the global router's gcell grid reads every layer from M2 to M7 full over every partition (capacity 9, usage 9 on M7 at x 80, y 180 um, and the same over slice 0, which no net needs to cross), while the hub reads 8 and 1. ``feed_u_slice_0_08`` runs from its feed at (84.4, 247.9) left along the hub to the die's edge, down the 5 um strip left of slice 3 and back along the row channel, 299 um for a drop of 128 um. A trial on the early database with the partition's routing obstructions taken out of its abstract, and M2 to M6 closed over each partition by region adjustments instead, gave the same: no M7 guide inside slice 3 and a ratio of 1.930. So the global router of this OpenROAD build does not route over the partitions at all, whatever their abstract says, and the M7 budget of the specification is not used. The cause inside the router was not found. Every crossing net runs through the column channels and the 5 um edge strips, and the feeds only set where each net turns.

Timing at global routing showed what the detours cost. Read with global-route parasitics on ``5_1_grt.odb`` (sta in the flow's session, ``estimate_parasitics -global_routing``):

.. list-table::
   :header-rows: 1

   * - at global routing
     - first pass (bus through the channels, repair on global-route parasitics)
     - hub feeds, no repair on global-route parasitics
   * - setup WNS at SS
     - -9.7 ps
     - -654.8 ps over 508 endpoints (TNS -47.7 ns), worst ``slice_abort`` of slice 2
   * - hold WNS at FF
     - not recorded
     - -232.7 ps over 304 endpoints
   * - slew violations
     - not recorded
     - 1,665, up to 2.23 ns at ``place9327/A``

The detailed route of this database read 36,765 violations after its first pass (16,092 in the first pass of the top) and 25,630 at 70% of the next, and was stopped. The picture of the first pass's routed top (``runs/nyssa_bmu_routed.png`` of that run) also shows its crossing nets in the column channels and none over a partition, so the earlier records' wording of nets that "detour over the partitions on M7" was wrong: they ran through the channels.

Channel feeds
~~~~~~~~~~~~~

The feeds then moved to the foot of the column channel nearest each pin (doc/specification.rst, Routing over the partitions), so that placement estimates each net along the path that the router takes. The tree stage of that run (``nyssa_bmu_channelfeeds``) read:

.. code-block:: text

   cts: slice registers lag the late branch by 46.5 ps at slow before balancing
   gate_enables     slow        8    397.1    397.6    398.1
   late_registers   fast     5373    385.7    417.2    487.0
   late_registers   slow     5373    616.2    684.7    739.3
   slice_pins       slow        8    424.0    431.2    440.2
   [INFO RSZ-0032] Inserted 3388 hold buffers.
   slow  setup WNS -0.4 ps, TNS -0.6 ps, hold WNS 25.9 ps
   fast  setup WNS 247.7 ps, TNS 0.0 ps, hold WNS 7.4 ps

Setup now meets at the tree stage (it read -132.0 ps with the hub feeds on the early views), but the top's registers spread over 123 ps at SS, against the plan's 50 ps, and hold repair took 3,388 buffers, against a goal of about 1,500. The tree was not the subject of this run, and the cause of the wider spread was not looked for. Global routing came to 784,456 um of wire, a fifth less than with the hub feeds, and after its 30 rounds of overflow removal it was 27 tracks short in 24 gcells, all horizontal, in the row channel beside the two channel junctions (x 191 to 203 um and 351 to 363 um), down from 93 five rounds before:

.. code-block:: text

   M6             1185846        146513           12.36%             4 /  0 / 147
   Total          9120842       1256188           13.77%             6 /  0 / 173
   [ERROR GRT-0116] Global routing finished with congestion.

Since the overflow was still falling, the router was given 60 rounds (``7155dff``). Its reports read 24 tracks short in 23 gcells after 40 rounds and 4 in 4 after 50, but it ended the 60th with more again and stopped on ``GRT-0116``:

.. code-block:: text

   M6             1185846        143440           12.10%             3 /  0 / 129
   Total          9120842       1235923           13.55%             5 /  1 / 143
   [INFO GRT-0018] Total wirelength: 769230 um
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow stays in the row channel beside the two channel junctions, nine tenths of it on M6, where the top's M6 straps (0.288 um pairs every 8.64 um) also run. What is left to try, in order: take the top's M6 straps out of the row channel and measure the drop there again; spread the feeds of slice 1 over both channels by rows rather than by halves, so that fewer runs meet at one junction; and widen the row channel inside the outline goal, which leaves 2,205 um2 (240,795 of 243,000 um2). Each changes the floorplan or the placement and needs the run from there.

To measure the crossing anyway, the tree database was routed globally once more with congestion allowed, in a session of its own (30 rounds, the same 784,456 um), and read with global-route parasitics. It is a measurement, not a stage of the flow:

.. code-block:: text

   nets crossing the middle row: 226, with a global route: 218
   routed over Manhattan length, all together: 2.562
       3.38    401.9    118.8 net11836
   slice_cap_data[135]$_DFF_P_/D  1281.10 3003.19 -1722.09 (VIOLATED)
   grtfig: setup endpoints below zero at slow: 541
   grtfig: hold endpoints below zero at fast: 831
   grtfig: slew violations 903 capacitance 30

Against placement parasitics the same database met setup (-0.4 ps); with the global routes it misses by 1.72 ns at SS (TNS -181.1 ns), and hold misses by 338.9 ps at FF. The global router sends the nets from the hub to the feeds and from the feeds along the row channel round the congestion, 2.56 times their Manhattan length, so placement's estimates no longer hold. The three crossing layouts of this pass (hub feeds on one row, hub feeds on eight rows, channel feeds) all did worse at global routing than the first pass's bus (-9.7 ps with repair on global-route parasitics), and the first pass's layout stays the best figure for the crossing. The next run therefore takes the second pass's clock tree, power grid, scan port buffers and ECO stage with the first pass's crossing, and the crossing changes listed above come after it as further attempts.

Power grid
----------

The partitions' macro grid had a halo of 1.0 um, and the top's M5 straps stopped 1.0 um from each partition, above the outer rail of the first row beside it (the row starts 1.08 um from the partition). A trial of ``pdngen`` on the floorplan with a halo of 0.3 um brought the VSS straps down to 245.947 um, below the hub's lowest rail at 245.97 um, and to 120.127 um in the row channel.

Scan ports
----------

``scan_out[4]`` and ``scan_out[5]`` are tied off in the RTL, so they get no port buffer, and the stitching then drove them from the chains' last flops. The stitching now adds a BUFx2 at each such port.

Third pass: M7 over the partitions
----------------------------------

The third pass took the second pass's clock tree, power grid, scan port buffers and ECO stage with the first pass's crossing: the lower row's capture nets leave the hub's registers without feeds (``capture_feed.tcl`` now runs only with ``NYSSA_BMU_CAPTURE_FEED=1``). Its tree stage (``nyssa_bmu_pass3_bus``) read the top's late registers from 660.5 to 739.7 ps at SS (a spread of 79 ps), setup +2.6 ps, hold +28.7 ps at SS and +7.9 ps at FF, with 2,887 hold buffers. Global routing had no overflow, but the 295 crossing nets ran 2.08 times their Manhattan length through the channels and setup read -414.6 ps at SS (TNS -19.3 ns).

Why the router closed M7
~~~~~~~~~~~~~~~~~~~~~~~~

A test case of its own found the cause. It is a 400 x 200 um die with one partition from its final abstract in the middle and a buffer pair above and below it, routed on M2 to M7 with no power grid:

.. code-block:: text

   REPORT guides vertical all {M1:2 M2:52 M3:17} inside_partition {M2:3 M3:1}
   REPORT guide_extent vertical x 199.5..286.14 y 9.69..189.81
   REPORT M6 inside: ... middle cell usage/capacity 9/9 | outside cell (2,2) 0/9
   REPORT M7 inside: ... middle cell usage/capacity 9/9 | outside cell (2,2) 0/9

The partition's abstract obstructs M1 to M6 and leaves M7 free, yet the router reads M7 full over it and the vertical net detours 86 um sideways. With abstracts cut down to fewer layers, the router closed the layer next to the obstructed ones whenever that layer was its top or bottom routing layer (M3 alone closed M2; M1 to M5 left M7 free). This matches the global router's published source, which extends a block's obstruction to an adjacent layer at either end of the routing range (``GlobalRouter::extendObstructions``); the installed build's source was not read. The power grid, the macro extension and the 10% layer adjustment were each tried and are not the cause.

The fix gives the router M8 as its top layer with no capacity (``flow/nyssa_bmu/fastroute.tcl``: ``set_routing_layers -signal M2-M8``, then ``set_global_routing_layer_adjustment M8 1.0``). M7 is then no longer the end of the range, opens over the partitions, and no signal gets an M8 guide. In the test case the vertical net then ran straight on M7 over the partition (guide extent x 199.5 to 200.64 um, M7 over the partition 5 of 9 used in its middle gcell), and a detailed route of it had no violation, 147 um on M7 and none on M8. ``route_report.tcl`` fails the stage on any M8 guide and stores M7 again as the top layer, which the detailed router reads (this OpenROAD refuses its ``-top_routing_layer`` argument, DRT-0509); the ECO sets M7 again before its detailed route.

On the same tree database the router then took the crossing nets straight over the middle row:

.. list-table::
   :header-rows: 1

   * - run
     - top layer of the global route
     - wire
     - crossing nets over Manhattan
     - setup at SS
     - hold at FF
   * - ``nyssa_bmu_pass3_bus``
     - M7 (closed over the partitions)
     - 616,679 um
     - 2.084
     - -414.6 ps (TNS -19.3 ns)
     - -57.1 ps
   * - ``nyssa_bmu_pass3_m7``
     - M8, closed
     - 582,880 um
     - 1.203
     - -81.9 ps (TNS -0.47 ns)
     - -9.0 ps

Both had no overflow. The remaining setup misses are four capture distributor registers into the lower row's pin registers, whose launch clock arrives 108 ps after the capture clock (767.7 against 659.4 ps) and whose nets still carry a placement buffer beside the middle row, and one reset path into a clock gate's enable. They go to the ECO stage.

With M7 open, the hub feeds of the second pass were tried once more (``nyssa_bmu_m7_hubfeeds``, outside the committed flow): the crossing nets ran 1.15 times Manhattan, but the 819 feeds crowded the hub, whose own paths then missed by 270 ps (906,065 um of wire), so the feeds stay off.

Third pass routed
~~~~~~~~~~~~~~~~~

The detailed route of ``nyssa_bmu_pass3_m7`` (``make gds-nyssa_bmu`` at ``f6f9fb5``, 14 threads) read 14,360 violations after its first pass (16,092 in the first whole run) and took 64 minutes to one violation that it did not remove: M5 spacing to an obstruction at (376.46, 259.95) um, in the channel junction below the notch's corner. The stock flow goes on with it. The ECO stage's measure session read the routed database with extracted parasitics:

.. code-block:: text

   before  slow  setup WNS  -163.3 ps TNS  -1530.4 ps   29 endpoints, hold WNS     7.0 ps TNS      0.0 ps    0 endpoints
   before  fast  setup WNS   229.9 ps TNS      0.0 ps    0 endpoints, hold WNS   -17.3 ps TNS  -1770.4 ps  431 endpoints
   before  slew violations 188, capacitance violations 0

Against the first whole run at sign-off (setup -74.3 ps over 47 endpoints, hold -49.5 ps over 133), hold is better and setup worse; extraction took 81 ps of setup off the global route's figure. The paths behind the 29 setup endpoints were not read in this session.

The repair session added 767 cells, resized 25 and routed 2,730 nets again, 1,150 of them only because they crowded a changed cell. Its detailed route, on the ECO's four threads, took 117 minutes: 7,535 violations after the first pass, 25 after the fourth, then one that stayed, M7 spacing to an obstruction at (375.42, 259.95) um on ``net11261``, a micron from the routed database's own violation. ``eco.tcl`` stops on any router violation, so the pass has no final database and no sign-off, and the check session did not run.

Next, in order: find the obstruction at (375.4 to 376.5, 259.95) um, at the notch's corner (the notch's system obstructions or a partition's abstract edge), and keep signal wires off its spacing halo; give the top's ECO the fourteen threads of its detailed route (``ECO_CORES``), or fewer nets by a smaller crowding box; read the 29 setup paths at SS and the 431 hold endpoints at FF on the routed database.

Fourth pass: the notch's edges
------------------------------

Both router violations of the third pass stood at the notch's lower edge (y = 260.01 um), 60 nm below it. OpenROAD fills the notch of the outline with system obstructions on every layer, and the detailed router spaces wires from an obstruction as from wide metal: 0.072 um on M4 to M7 in the technology LEF (the spacing table's row for widths over 0.025 um on M4 and M5, and over 0.033 um on M6 and M7), where the wire's own rule is 0.024 to 0.032 um. The 0.54 um margin between the core and the notch is free of cells, so the router ran wires and vias along it. ``flow/nyssa_bmu/fastroute.tcl`` now closes a 0.27 um strip inside each notch edge, before global routing, on every routing layer but that edge's pin layer (M5 on the lower edge, M4 on the left one), and the corner square on all of them: 16 obstructions. The pins reach 0.5 um into the die, so each keeps 0.23 um below the strip where a via can land. The ECO stage reads the script again and finds the strips already there.

The ECO stage also routes again the nets of any violation that the detailed route left (``5_route_drc.rpt``), and, once, the nets of any violation that its own route leaves, as ``signoff help closing`` describes for an ECO route that stops on untouched nets. The top's ECO runs on 14 threads (``TOP_ECO_CORES``), the threads of its detailed route.

This pass is ``make signoff`` in an empty build folder at ``e6296f5``, on this machine. The partition rebuilt from synthesis in 55 minutes, with the same figures as its signed-off run (setup +12.7 ps at SS, hold +1.9 ps at FF after extraction, no ECO needed), and its ``signoff run`` ended in ``SIGNOFF PASS`` (29 checks) beside the top's flow. The top's tree stage read the same figures as the third pass (setup +2.6 ps, hold +28.7 ps at SS and +7.9 ps at FF), so the stages before routing repeat exactly at their pinned thread counts.

.. list-table:: Fourth pass, top level
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - 580,115 um, no overflow; crossing nets 1.130 times Manhattan (295 nets); setup -35.3 ps at SS (TNS -179 ps), hold -10.7 ps at FF (global-route parasitics)
   * - detailed route
     - 44 minutes on 14 threads; 14,417 violations after the first pass, none at the end
   * - routed, extracted
     - setup -86.5 ps at SS (12 endpoints, TNS -258 ps), hold -22.6 ps at FF (363 endpoints), 157 slew violations

With the strips, the detailed route ended with no violation, where the third pass ended with one at the notch; the strips also changed the global route, so the two runs differ elsewhere too. The worst setup path runs from ``u_capture_distributor.g_row[0].row_data[234]`` to ``slice_cap_data[234]`` on the lower row: its launch clock arrives at 731.2 ps, and the net from a placement buffer (``place9384``, 45.3 fF) to an inverter that drives 21.3 fF across the middle row takes 457.7 ps with a 369 ps slew. Its global route ran 1.66 times its Manhattan length (``net9384``, 208.6 um for 125.5). The next paths are one clock gate's enable from ``beat_pilot`` (-17.9 ps), the decode registers (-11.8 ps), a stream input (-11.2 ps) and the band summer (-9.4 ps). Of the 363 hold endpoints at FF, 158 are ``ranked_power`` into ``report_power``, 114 the lower row's pin registers into ``u_slice_3``, 32 ``ranked_hypothesis`` into ``report_hypothesis`` and 31 the band summer's return registers into its hub registers.

The ECO stage then repaired the routed database on 14 threads. That first ECO (36 minutes, 659 cells) read setup +9.2 ps at SS and hold +1.5 ps at FF after it, but the top's ``signoff run`` on its final database stopped in Yosys: ``insert_buffer`` numbers the clock pads and their nets from one counter, so net ``clock_pad10492`` stood beside buffer ``clock_pad10492``, which Verilog does not allow, and 278 clock nets lost their parasitics when a SPEF was read back, since their nodes then named a pin of that buffer. Its slack check also read input hold at FF 9.2 ps short (``s_axis_tdata[141]`` into ``beat_data[141]``), where the ECO had read it met: the stored SDC keeps the port budgets' reference register chosen at the clock tree, and sign-off chooses it again on the routed layout. Two changes followed, and the ECO and the finishing stages ran again:

* ``flow/nyssa_bmu/net_names.tcl`` renames every net that shares an instance's name (281 on the top, none on the partition), in each ECO session and before the final netlist.
* ``eco.tcl`` reads the top's SDC again (``ECO_SDC``) once the routed parasitics are in, so that the port budgets count from the register that sign-off would choose.

The second ECO (``5_4_eco.rpt``, extracted before and after, 42 minutes):

.. code-block:: text

   before  slow  setup WNS   -86.5 ps TNS   -248.7 ps   11 endpoints, hold WNS     9.5 ps TNS      0.0 ps    0 endpoints
   before  fast  setup WNS   247.8 ps TNS      0.0 ps    0 endpoints, hold WNS   -22.6 ps TNS  -1501.2 ps  365 endpoints
   before  slew violations 157, capacitance violations 0
   after   slow  setup WNS     9.3 ps TNS      0.0 ps    0 endpoints, hold WNS     9.1 ps TNS      0.0 ps    0 endpoints
   after   fast  setup WNS   247.9 ps TNS      0.0 ps    0 endpoints, hold WNS     1.8 ps TNS      0.0 ps    0 endpoints
   after   slew violations 35, capacitance violations 0

It added 689 cells (623 BUFx2 for hold), resized 25, removed 1, and routed 2,426 nets again, 1,006 of them only for crowding a changed cell. Its detailed route took 39 minutes and ended with no violation, so the second round did not run. The flow's own final report, which reads the stored SDC, gives setup -10.8 ps at SS and hold +1.8 ps at FF on the same database. 35 pins still exceed the slew limit. The routed picture (``runs/nyssa_bmu_routed.png``) shows the crossing nets on M7 straight over ``u_slice_4``.

Fourth pass at sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The top's ``signoff run`` in ``scripts/signoff.sh`` read the pending list of the first whole run, so its rows that no longer fail were reported as rows to remove: setup, hold in both modes, port skew, the port buffers and the VSS drop. It ended ``SIGNOFF FAIL nyssa_bmu (not signed off): 25 passed; failed: ir, slack, clocks, electrical, record``. These passed: lock, size, placement, structure, design, equiv, grid, parasitics, corners, crossings, macros, bench, constrained, exceptions, sdc, power, rtl, coverage, gatesim, lvs, routing, mutants, drc (on 493 of the die's 2,464 windows, 44 minutes), levels and goals. Record failed because ``runs/signoff.csv`` holds the first whole run's figures (setup -1.714 ns, hold -49.5 ps as recorded). The pending list was then cut to what still fails, and ``signoff run signoff/nyssa_bmu.toml --only slack,electrical,clocks,ir`` on the same layout read:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 35 pins over; worst _20491_/Y 0.3657 ns (at most 0.32), _21041_/Y 0.3622 ns (at most 0.32)
   PASS  slack        39 of 39 items passed
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 187.11 ps (at most 60), slice_cap_data[1728]$_DFF_P_/CLK; 35 of 5828 pins over
   PASS  ir           2 of 2 items passed
   figures: period_ns=0.8138 setup_slack_ns=0.009281 hold_slack_ns=0.000534

IR drop came to 1.27% on VDD (8.87 mV) and 1.12% on VSS (7.86 mV) against 2.0%; the hub's lowest rail, which dropped 7.73% in the first whole run, now reaches the straps (second pass). The flat clock report (``make clock-report``) reads the top's 5,373 ``core_clk`` registers from 629.3 to 747.3 ps at SS (118 ps against the plan's 50 ps) and the slices' registers from 586.0 to 765.6 ps.

Flat timing (``make flat-timing``, both levels' sign-off parasitics joined at the partition ports, none on one side only) reads setup -48.3 ps at SS over 3 endpoints, the worst ``u_capture_distributor.g_row[0].g_slice[2].slice_valid`` into ``u_slice_2``, and hold -10.9 ps at FF over 192 endpoints: a slice reset register into ``u_slice_3/rst_n`` (-10.9 ps), slice results into the band summer's return registers (-10.2 ps) and capture pin registers into ``u_slice_3``'s data pins (-7.9 ps). The first whole run read -121.5 and -49.5 ps.

Open after this pass, with their next steps:

* Signal slew, 35 pins at SS by up to 46 ps: INVx2 cells after the capture pin registers that drive a partition's capture pin over a long net. The worst, ``_20491_`` in the row channel, drives ``slice_cap_data[542]`` over 212 um in x to one pin of the lower row. The ECO's ``repair_design`` left them at its zero margin. Next: a slew margin in the ECO, or a sizing round on these drivers.
* Clock slew, 35 clock pins at TT at 187 ps: ``slice_cap_data[1728]`` hangs on ``clknet_leaf_12__12380_``, a leaf of one clock gate's branch, where a BUFx12 drives 13 registers spread over 269 um in x along the hub's top row. Next: a smaller sink cluster diameter in the tree builder for that branch, which reruns the top from its clock tree.
* Flat timing at the partition edges: the three setup and 192 hold paths were not read further.
* The project's own checks after flat timing and the clock report: SRAM enables, the activity runs, the IR maps, the SLVT share and the hand-off views had not finished when this was written.

A whole ``signoff run signoff/nyssa_bmu.toml --record`` of this layout with the cut pending list ended ``SIGNOFF OPEN nyssa_bmu (not signed off): 27 passed; open: clocks, electrical``, and wrote the top's row of ``runs/signoff.csv``.

Fifth pass: slew, clock leaves and partition edges in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth pass changes only the top's ECO stage and starts from the fourth pass's detailed route (``5_3_fillcell.odb`` of ``make signoff`` at ``ec80211``). Its causes were read on the fourth pass's final database with sign-off's SPEF (probe sessions outside the flow, which reproduced sign-off's 35 slew pins to the picosecond):

* Signal slew. 31 of the 35 pins are inverters (INVx1 and INVx2) after the capture pin registers, driving one partition pin each over nets whose pins span 47 to 193 um in x and 115 um in y. The ECO's ``repair_design`` had brought them under 0.32 ns on its estimate of the rerouted nets, and the routes came out up to 14% slower. The other four are a buffer into a band summer register, two placement buffers' inputs and a clock gate's enable.
* Clock slew. 58 clock pins read over 55 ps at SS on nine leaf nets. The worst, ``clknet_leaf_12__12380_``, is the third level of clock gate ``_23477_``'s tree: one BUFx12 drives 13 capture pin registers from x = 38.2 to 307.0 um along the hub's top row (199 ps at SS). The tree builder splits a gate's few registers by count, not by distance. The others span 94 to 127 um with six to nine sinks, or 19 sinks on one leaf.
* Flat setup, -48.3 ps. The path runs from the top's ``slice_valid`` register through an INVx1 (253 ps edge at the pin of ``u_slice_2``) into three hold buffers and the input buffer of the partition's clock gate enable. The partition's timing view holds scalar setup and hold values, taken at a sharp input edge, so neither level sees the 109 ps that the first hold buffer takes behind the slow edge. 268 partition inputs see an edge slower than 200 ps at SS.
* Flat hold, -10.9 ps. The reset path into ``u_slice_3`` reads +2.2 ps at the top against its views and -10.9 ps flat, a gap of 13 ps on a sharp edge, so the gap lies in the views' clock model rather than in the edge.

``flow/nyssa_bmu/eco.tcl`` gained, for the top only (``TOP_ECO_SETTINGS`` in ``flow/eco.mk``): a slew margin of 20% in ``repair_design``; a split of every clock leaf with a pin over 55 ps at SS into groups at most 50 um across, each behind a BUFx12 at its centre; a hold repair that reads 20 ps of uncertainty (12 over the SDC's) on the partitions' clock pins and on the 297 top registers that capture a partition output; and a sizing of partition input drivers slower than 200 ps, one size a round up to x8. The measure session lists each kind in its repairs. Sign-off and the ECO's own figures keep the SDC's uncertainty.

Three runs of the ECO followed:

* The first stopped in ``repair_design`` with EST-0104 (inconsistent parasitics state): the clock split estimated placement parasitics after the incremental global route had started. The split now leaves the parasitics to the router.
* The second added 1,169 cells, resized 263 and routed 4,390 nets again (1,625 for crowding). Its detailed route stopped 27 s into its 2nd optimization iteration with DRT-1231 on the D pin of ``slice_cap_data[1087]``, a capture pin register that the ECO had not changed, with unchanged row neighbours. ``eco.tcl`` now reads the pin from the session's log, clears the wires of that cell's nets and of the nets that crowd it, and routes again, up to four times. The restarted route passed the stop, but then stayed at about 1,310 violations from its 3rd optimization iteration to its 29th (1,316 then: 299 M1 spacing, 264 M2 spacing and the rest on M2 to M7), where the fourth pass's ECO route went from 801 to 14 in its 3rd. It was stopped. Whether the restart after the aborted route or the 248 sized drivers caused the stall was not isolated.
* The third leaves the input sizing off (``ECO_INPUT_SLEW=0``) and keeps the rest.

The third run (``make signoff`` at ``164030e``, from the fourth pass's detailed route) split nine clock leaves with 22 BUFx12, and its repair added 242 slew buffers, 12 setup buffers and the hold buffers, 1,174 cells in all (907 BUFx2), resized 110 and removed one. It routed 3,996 nets again, 1,524 of them for crowding a changed cell. The detailed route went from 14,816 violations after its first pass to 1,064 after the third iteration, 17 after the fourth and none at the end, in 51 minutes on 14 threads, with no restart. Measured by the ECO with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, SS
     - -86.5 ps (11 endpoints)
     - +13.1 ps
   * - hold, SS
     - +9.5 ps
     - +12.8 ps
   * - hold, FF
     - -22.6 ps (365 endpoints)
     - -4.6 ps (4 endpoints)
   * - slew violations
     - 157
     - 1
   * - clock pins over 55 ps at SS (probe)
     - 58
     - 0

The hold misses left are scan paths between capture pin registers, such as ``slice_cap_data[1626]`` into ``slice_cap_data[1735]/SI`` (-3.1 ps at FF with the level's SDC in mode ``func`` and scan enable free): the capture register's clock arrives 90 ps after the launch register's, behind a split leaf. The hold repair timed the new leaf nets on placement estimates, and the routed leaves came out a few ps later. The one slew pin is ``place7448/A`` at 0.3214 ns. Both went into ``signoff/pending`` before the top's ``signoff run``, which was restarted for it (``scripts/signoff.sh`` with the partition's run of the same ``make signoff``).

Fifth pass at sign-off
~~~~~~~~~~~~~~~~~~~~~~

The partition's ``signoff run`` beside the top's flow ended ``SIGNOFF PASS band_slice`` (28 checks). The top's whole ``signoff run --record`` ended ``SIGNOFF FAIL nyssa_bmu (not signed off): 27 passed; failed: slack; open: electrical``. Clocks passed all 16 items, so clock slew is closed. DRC (493 windows, 42 minutes), LVS, routing, IR (VDD 1.27%, VSS 1.12%), port skew, mutants, levels and goals passed. Signal slew read one pin, ``place7448/A`` at 0.3214 ns at SS, under its pending row. Slack failed because the pending list named the hold miss for mode ``func`` only, and the same four endpoints miss in mode ``shift`` (-4.6 ps at FF, ``slice_cap_data[1744]`` into ``slice_cap_data[1739]/SI``). With a row for each mode, ``signoff run signoff/nyssa_bmu.toml --only slack,electrical,clocks`` on the same layout read:

.. code-block:: text

   OPEN  slack        37 of 39 items passed
   OPEN  electrical   11 of 13 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.8138 setup_slack_ns=0.013114 hold_slack_ns=-0.004631

Flat timing (``make flat-timing``) read setup -45.0 ps at SS over 3 endpoints (the ``slice_valid`` path into ``u_slice_2``'s clock gate enable, as in the fourth pass) and hold -4.6 ps at FF over 27 endpoints (fourth pass: 192), led by the reset register into ``u_slice_3`` (-3.8 ps) and capture pin registers into ``u_slice_0``'s data pins. The flat clock report read the top's ``core_clk`` registers from 629.5 to 766.1 ps at SS. The activity runs on the final netlists read idle at 2.67% and quarter band at 26.89% of full load, and the SRAM enable check passed in all three runs.

Open after this pass: hold at FF on four scan paths behind split clock leaves (next: time the split leaves on routed parasitics before the hold repair, or a second hold round on the routed ECO database), one slew pin, and flat setup at the partition's clock gate enable, whose cause (the scalar view at a slow input edge) wants a bound on the partitions' input transition in both levels' constraints.

Sixth pass: a second ECO round on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth pass's misses were read on its final database with sign-off's SPEF (probe sessions outside the flow):

* Hold at FF, -4.6 ps. The worst path, ``slice_cap_data[1744]`` into ``slice_cap_data[1739]/SI``, is captured behind ``clock_split13796``, one of the first round's split buffers. Its input net ``clkbuf_leaf_12__12380_`` runs 269 um to the split buffers (46.7 fF, an 84.7 ps edge at FF, 26.5 ps of wire), and the capture clock arrives 113 ps after the launch clock. The first round's hold repair ended at +3.0 ps against 20 ps of uncertainty, so the routed leaves came out more than 20 ps later than their placement estimate. The split buffers stand within 1.0 um of their sinks' centre.
* Flat hold. With the 20 ps of edge uncertainty applied on the extracted database, 50 partition edge endpoints missed (``u_slice_3/ctl_abort`` -4.8 ps, ``u_slice_0/cap_data[238]`` -4.0 ps). These are the flat hold misses.
* Flat setup. ``u_slice_2/cap_valid`` read -45 ps flat; it is the only partition input with an edge over 150 ps and under 100 ps of slack at the top. ``u_slice_2``'s shadow scan input through ``scan_in[0]`` read -5.5 ps, where partitions drive the scan nets with edges of 406 to 562 ps. ``u_stream_ingress.control_target`` read -2.8 ps on an input port path from ``s_axis_tdata[140]``, whose flat port budget refers to a mean register latency of 747 ps.
* Slow edges at partition pins. Capture data inputs see edges up to 498 ps (INVx2 and INVx3 drivers). The top's electrical check reads no limit at a partition pin, so only flat timing sees their cost.

The top's ECO (``flow/nyssa_bmu/eco.tcl``, ``flow/eco.mk``) now runs a second round on the first round's routed and extracted database, ``5_4_eco.odb``, and writes ``5_5_eco.odb``. Each round names its input, its files and its route's violation report (``ECO_INPUT``, ``ECO_STEM``, ``ECO_INPUT_DRC``). The measure session counts hold misses under the edge uncertainty, so that a round runs when only those remain. The second round (``TOP_ECO2_SETTINGS``) repairs hold with the edge uncertainty on routed wires, slew, and each partition input whose edge is slower than 150 ps and whose setup slack at the top is under 130 ps: it puts a BUFx4 named ``edge_repeater`` beside the input net's driver.

Three tries of the second round stopped before its repair:

* At ``93c0909`` the round sized the drivers of the slow inputs and stopped in its first repair with EST-0104 (inconsistent parasitics state): the search for slow inputs ran inside the incremental global route.
* At ``caa455a`` the slow inputs are chosen before ``global_route -start_incremental``. The round still stopped with EST-0104.
* A probe on the same database reproduced EST-0104 with one ``insert_buffer`` and nothing else, and passed once the fill cells were removed ahead of ``estimate_parasitics -placement``. At ``4298adb`` the repair session removes the fill first, and driver sizing gave way to the repeaters.

The second round on the first round's database of that build (round 1 at ``caa455a``, round 2 at ``4298adb``) added 146 cells (128 BUFx2 for hold, 5 repeaters, 13 slew buffers), resized 6 and routed 561 nets again (258 for crowding). Its detailed route ended with no violation in 26 minutes, the whole round in 29. Its repair log read 67 slew violations at the 20% margin and 129 hold endpoints under the edge uncertainty; the largest move was 54.9 um, a slew buffer, and each repeater stands within 1.4 um of its driver. On the round's extracted database a probe read ``u_slice_2/cap_valid`` with a 15.1 ps edge and +90.7 ps of slack at the top (269 ps and +18.3 ps before), ``u_slice_2/scan_in[0]`` to ``[2]`` with 15 ps edges and 231 to 313 ps of slack, and ``u_slice_1/scan_in[0]`` with a 228 ps edge and 149.5 ps of slack. Measured by the ECO with extracted parasitics on that build:

.. list-table::
   :header-rows: 1

   * - figure
     - after the first round
     - after the second round
   * - setup, SS
     - +13.1 ps
     - +11.9 ps
   * - hold, SS
     - +12.8 ps
     - +13.5 ps
   * - hold, FF
     - -4.6 ps (4 endpoints)
     - +2.5 ps
   * - slew and load violations
     - 1 and 0
     - 0 and 0

That build's ``make signoff`` was cut off by a machine stop in the top's finishing stage.

The sixth pass's whole run is ``make signoff SIGNOFF_RECORD=1`` in an empty build folder at ``5fa8620``. The partition came out as before: its ECO found nothing to repair (setup +12.7 ps at SS, hold +1.9 ps at FF), and its ``signoff run`` ended ``SIGNOFF PASS band_slice`` (28 checks) with ``runs/signoff.csv`` unchanged. The top's global route gave the same 580,115 um, its detailed route the same -86.5 ps of setup, -22.6 ps of hold over 365 endpoints and 157 slew violations, and its first ECO round the same 1,174 cells and 3,996 rerouted nets (route 93 minutes on 14 threads, no violation) and the same figures after it (setup +13.1 ps, hold -4.6 ps at FF over 4 endpoints, one slew pin). The second round again added 146 cells and routed 561 nets again. Its detailed route read 3,068 violations after its first pass, 412 after its first optimization iteration and 369 after its second, then 5, 1, 1 and none; it took 4,060 s (the earlier build's took 26 minutes), and the round's figures equal the earlier build's to the picosecond. Why the same repair routed more slowly was not found; a CI run shared the machine during part of it. The session's time ran out during the top's finishing stage, and the run was stopped there.

The run was then resumed with ``make signoff SIGNOFF_RECORD=1`` in the same build folder at ``6f09eac``, whose differences from ``5fa8620`` are in ``README.md``, ``runs/`` and ``signoff/pending`` alone, so no stage's inputs changed and the flow went on from the top's finishing stage. ``make signoff`` runs the partition's ``signoff run`` again each time.

Sixth pass at sign-off
~~~~~~~~~~~~~~~~~~~~~~

The flow's own final report reads setup -8.0 ps at SS on the input port path from ``s_axis_tdata[140]``, since it times the stored SDC, whose port budgets keep the reference register chosen at the clock tree (751.1 ps at SS). Sign-off chooses the register again on the routed layout.

The partition's ``signoff run --record`` ended ``SIGNOFF PASS band_slice`` (28 checks) again. The top's ``signoff run --record`` ended ``SIGNOFF PASS nyssa_bmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record`` in 82 minutes, 81 of them in DRC on 493 of the die's 2,464 windows:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   figures: ... period_ns=0.8138 setup_slack_ns=0.011855 hold_slack_ns=0.000678 timed_endpoints=28048 exceptions=10 excepted_endpoints=1504
   SIGNOFF PASS nyssa_bmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +11.9 ps at SS (``u_band_summer.hub_power[3]`` into ``pair_sum[16]``); hold +2.5 ps at FF in mode ``func`` and +0.7 ps in mode ``shift``; signal slew at most 0.2925 ns at SS; clock slew 46.9 ps; port skew 24.8 ps on ``core_clk`` (limit 40.7 ps) and 17.2 ps on ``report_clk`` at SS; VDD drop 1.27% (8.87 mV) and VSS drop 1.12% (7.86 mV). Sign-off takes ``u_capture_distributor.g_row[2].row_data[248]`` as the reference of the stream ports (723.9 ps at SS) and reads the path from ``s_axis_tdata[140]`` at +19.2 ps.

Flat timing (``make flat-timing``, both levels' sign-off parasitics joined at the partition ports, none on one side only) reads setup -4.8 ps at SS and hold -0.7 ps at FF, one endpoint each (fifth pass: -45.0 and -4.6 ps over 3 and 27):

* Setup: the same input port path, from ``s_axis_tdata[140]`` into ``u_stream_ingress.control_target``. In ``sta`` there is no database, so the port budget's reference is the register nearest the mean of all registers, the partitions' included, and its clock arrives at 747.9 ps, 24.0 ps after the register that sign-off picks. The miss is that difference.
* Hold: ``u_capture_distributor.g_row[1].g_slice[3].slice_abort`` into ``u_slice_3/ctl_abort``. The top reads it at +7.1 ps through the partition's fast view, and at -4.9 ps with a hold uncertainty of 20 ps on ``u_slice_3/core_clk`` (``sta`` queries on the final netlist and SPEF). The second round's hold repair listed this endpoint first (-4.8 ps) and ended with every endpoint at +3.0 ps or more, yet the final netlist has no buffer on that net: ``_12492_`` still drives ``u_slice_3/ctl_abort`` directly. The cause was not found.

``u_slice_2``'s capture valid, the fifth pass's worst flat setup path (-45.0 ps), no longer misses. The flat clock report reads the top's 5,373 ``core_clk`` registers from 629.2 to 765.5 ps at SS (136.3 ps, against the plan's 50 ps) and the slices' registers from 591.9 to 767.7 ps.

The project's own checks in the same ``make signoff`` (``scripts/signoff.sh``) ended ``11 passed, 1 failed``: flat timing failed as above; the flat clock report, the four-state check, scan shift (both levels), channels, clock gating (99.6% flat), SRAM enables (3 of 3 runs), the activity runs (idle 2.67%, quarter band 26.89% of full load), the IR maps and the SLVT share (0.0%) passed. ``make handoff`` then wrote the views of both levels. So ``make signoff`` exits with an error, for flat timing alone.

Flat timing has now missed in four whole runs, each after a different fix: the first whole run (-121.5 and -49.5 ps), the fourth pass (-48.3 and -10.9 ps, after the crossing plan and the port budgets set again in the ECO), the fifth (-45.0 and -4.6 ps, after the edge hold uncertainty) and the sixth (-4.8 and -0.7 ps, after the second ECO round). The next steps are to give the flat session the top's reference register for the port budgets, which changes ``constraints/nyssa_bmu.sdc`` and so reruns the top from synthesis, and to find why the second round's hold repair left ``u_slice_3/ctl_abort`` without a buffer.

On the same layouts, ``signoff run --release`` (each level with its own ``--out``) ended ``SIGNOFF PASS band_slice: 29 passed`` and ``SIGNOFF PASS nyssa_bmu: 30 passed``; its record check compared every figure with the ``runs/signoff.csv`` that this run wrote.
