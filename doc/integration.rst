Nyssa-BMU integration
=====================

``nyssa_bmu`` is placed on the chip as one hard block. It contains eight hardened ``band_slice`` partitions with four SRAM macros each, and the top's own logic in the hub, the spine and the channels between them. Its outline is a rectangle with the top-right corner notched out for the FFT block, which feeds the unit's 256-bit stream across the two notch edges. The unit reports on a 64-bit stream at the left edge, to the beam-management processor, and it draws power from bumps over the whole outline except the notch. What you see at the ports, and what the unit does with it, is in :doc:`interface`.

The tables below are generated from the build by ``scripts/integration_tables.py`` into ``doc/integration_tables.rst``. After a new build, refresh them with one command:

.. code-block:: sh

   make integration-tables

The target builds the hand-off views first if they are out of date, reads the routed top database and the last sign-off report of the top, and stops if that report judged another database or if ``runs/signoff.csv`` does not hold the same power figure. Each table names the file it was read from. Figures that rest on the SRAMs' abstract, typical-only models (timing through the macros, macro power, supply current and IR drop) are marked as estimates.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed final databases into ``build/handoff/band_slice/`` and ``build/handoff/nyssa_bmu/``. ``make signoff`` builds them after its own checks, whether or not those pass, because the hand-off is taken from the best routed database while sign-off is open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``NAME.gds``
     - the layout. The top's GDS holds the partitions' layout. Both SRAM cells are empty (see `SRAM models`_).
   * - ``NAME.lef``
     - abstract, written by ``write_abstract_lef -bloat_occupied_layers`` and cut to the notched outline (below)
   * - ``NAME.v``
     - the final netlist. The top's netlist instantiates ``band_slice`` as a module, whose netlist is ``band_slice/band_slice.v``.
   * - ``NAME_slow.lib``, ``NAME_fast.lib``, ``NAME_typical.lib``
     - timing models at SS, FF and TT, each written in an OpenROAD session that loads that corner alone
   * - ``NAME_slow_early.lib``, ``NAME_fast_early.lib``
     - the slow and fast models with every clock-to-output on the early side, to load as the minimum library of their corner
   * - ``NAME_slow.spef``, ``NAME_fast.spef``, ``NAME_typical.spef``
     - parasitics of each corner, and ``NAME_parasitics.txt``, which names the source of each file
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the constraints of each mode as sign-off reads them, written by ``write_sdc``
   * - ``NAME.arcs.txt``
     - the boundary arcs of the three timing models, from the check below
   * - ``SHA256SUMS``
     - checksums of every file above

The timing models are written in mode ``func`` with ``scan_en`` free, so that they keep the scan arcs that shift mode needs. The session reads the constraints with sign-off's ``BUFx2_ASAP7_75t_R`` port drivers, so that the port budgets count from the register that sign-off chooses. It then clears the drivers of the clock ports, because ``write_timing_model`` would fold a clock port's driver into every arc. The data inputs keep theirs, so the setup and hold arcs of each input include the driver's delay into the port's own net and the transition that it gives the first cells inside, as sign-off times them. Drive the inputs with your own logic and set no driving cell on them. Your driver's delay into the pin then adds to the arcs, which errs on the safe side for setup, while hold counts on at least a ``BUFx2_ASAP7_75t_R``'s delay into the pin, as sign-off does. Each corner is written in a session of its own, because with several corners loaded the fast model gets a clock-to-output close to the slow corner's and hides hold at the chip level. The top's models read the partitions' models of the same corner (``build/band_slice/views/band_slice_CORNER.lib``) in the same session.

A Liberty arc holds one value, while sign-off takes the clock-to-output of an output from the longest path and the late delay calculation in setup, and from the shortest path and the early delay calculation in hold. On the top's outputs the early side is 12 to 24 ps shorter at SS and 6 to 13 ps at FF, without the derates. The script measures both sides without the derates and writes each model with the late side, and ``NAME_slow_early.lib`` and ``NAME_fast_early.lib`` with the early side. Load each early file as the minimum library of its corner (``read_liberty -min`` in OpenSTA) and the model itself as the maximum library (``read_liberty -max``). ``make model-ports`` on copies of the models shows what each file alone does to ``m_axis_tdata[0]``: without the early file its hold comes out 13.1 ps above flat timing's worst slack at SS and 6.1 ps above at FF, and with the early file alone its setup comes out 16.4 ps above at SS and 8.3 ps above at FF.

``write_timing_model`` sets the SDC's derates aside, so ``flow/handoff/timing_model.tcl`` also writes a model from the delays scaled by sign-off's derates (5% early and late on cells and nets, and 10% on the SRAMs of ``band_slice``) and takes the setup and hold arcs of the inputs from it. A derate that you set at chip level can't reach the clock and data paths inside those arcs. The clock-to-output and input-to-output arcs stay nominal and take your own cell derates like any cell. Set no ``-cell_check`` derate on the models, or their setup and hold are derated twice.

The clock tree paths at each clock pin span the unit's registers from the earliest to the latest, partitions included. ``write_timing_model`` alone ends them at the clock pin of a partition, without the partition's own tree, so the script writes the range from the latency report instead. A comment at each clock pin names the reference register of the port budgets and gives the latency of the outside registers (`Clocks`_).

The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction. When the sign-off tool's own extraction in ``build/signoff/NAME/parasitics/`` was made from the same database, the hand-off takes that. Otherwise it takes the flow's ``6_final.spef``, and ``NAME_parasitics.txt`` says which.

The SDC files are written from the source constraints (``constraints/NAME.sdc`` with ``SIGNOFF_MODE`` set to the mode) in a session with the routed database, its parasitics and the slow libraries. The port delays count from the clock pin of the level's own register whose clock arrives nearest the mean arrival of the level's registers, partitions and SRAMs left out, chosen at the slow corner as sign-off chooses it there (:doc:`specification`, Timing budgets). The written files name that pin with ``-reference_pin``, so they need none of the helper procedures that the source files read. They hold the driving cell and the held ``scan_en`` of sign-off. The session reads the same edited copy of the sequential cell libraries as sign-off, so that the registers behind the clock gates count in the mean of mode ``shift`` too (see `Scan`_).

Every rule checks that its inputs and outputs exist and are not empty, and a stage is redone only when the content of its inputs changes. To build from other copies of the results, name them:

.. code-block:: sh

   make handoff HANDOFF_OUT=build/copy/handoff \
     HANDOFF_SLICE_RESULTS=build/copy/band_slice HANDOFF_TOP_RESULTS=build/copy/nyssa_bmu \
     HANDOFF_SLICE_VIEWS=build/copy/band_slice_views HANDOFF_SIGNOFF=build/copy/signoff

After the models are written, ``flow/handoff/check_views.py`` loads each of them in an ``sta`` session of its own, reports a set of clock-to-output, setup and hold arcs, and fails when the fast clock-to-output or insertion delay is not below the typical one and the typical below the slow. The top's figures are in `Boundary timing`_.

Outline and notch
-----------------

``flow/nyssa_bmu/outline.tcl`` derives the outline from the partition's size: three columns of partitions with two channels and the die margins set the width, and the bottom arm (two rows of partitions, the channel between them and the spine) sets three fifths of the height. The notch takes the remaining third of the width and two fifths of the height. The partitions in the top arm are mirrored (MX) so that their pins face the hub.

.. include:: integration_tables.rst
   :start-after: .. outline-start
   :end-before: .. outline-end

LEF describes a block by its bounding box (``SIZE``), and the kit's technology LEF has no ``OVERLAP`` layer. The abstract therefore obstructs the outline on every occupied layer as two slabs, the full-width bottom arm and the top arm left of the notch, and leaves the notch free for the FFT block and the chip's own routing. The unit routes its own signals on M1 to M7 and uses M8 and M9 for power only.

Pins
----

Every signal pin is 0.5 um deep from the die edge and sits on a routing track (``flow/nyssa_bmu/pins.tcl``). The stream, ``core_clk`` and ``core_rst_n`` enter at the notch's inner corner, the upper half of ``s_axis_tdata`` with the sideband on the vertical notch edge (M4) and the lower half on the horizontal one (M5), so that both land next to the stream registers in the hub and the spine. The report port, ``report_clk``, ``report_rst_n`` and the test pins are on the left edge at the hub. The inputs of scan chains 0 to 3 are on the left edge at the channel between the two lower rows, next to slice 0, where each chain starts.

.. include:: integration_tables.rst
   :start-after: .. pins-start
   :end-before: .. pins-end

Clocks
------

``core_clk`` (1.2288 GHz in the specification) clocks the stream, the partitions, the band summer, the sorter and the report handover. ``report_clk`` (491.52 MHz) is asynchronous to it and clocks only the report domain at the left end of the hub: the report buffer, ``m_axis_*`` and scan chain 5. The report handover works with ``report_clk`` from 122.88 MHz to 491.52 MHz, and the report domain is timed at 491.52 MHz. Both clocks run at 10 ns in mode ``shift``.

Either clock may stop while both resets are high. A stopped ``report_clk`` acts as a sink that holds ``m_axis_tready`` low, and a stopped ``core_clk`` stops only the core domain, so a report under way still finishes. Each clock must run while either reset is low and through the dead time that follows it (66 ``core_clk`` cycles after ``core_rst_n`` rises, 10 ``report_clk`` cycles after ``report_rst_n`` rises), because each side clears its half of the handshake only on what it sees of the other. Every path between the domains ends on a two-stage synchronizer or on a buffer held stable by the handshake, so it is bounded to one core period and has no hold check.

The core tree has its root at the notch corner. The slice clock gates stand near the root, and the rest of the top's tree is balanced against the partitions' own insertion delay. The flat clock report reads the top's ``core_clk`` registers from 645.8 to 787.7 ps at SS and the partitions' registers from 599.0 to 756.8 ps (``make clock-report``).

.. include:: integration_tables.rst
   :start-after: .. clocks-start
   :end-before: .. clocks-end

The setup, hold and clock-to-output arcs of the timing models count from the clock pin and contain the insertion delay to the registers inside. At chip level you therefore time the unit with its models and a propagated clock at its clock pins. With an ideal clock, OpenSTA takes the latency of the clock pin as that of the registers inside and subtracts the model's clock tree path from each arc.

The port budgets count from the clock at one reference register of the unit, the one nearest the mean arrival, and not from the clock pin. Sign-off chooses it in a session with its port drivers, and the timing models name the same register. Sign-off takes that register's clock late when it checks setup and early when it checks hold. The last table above gives, after the clock pin, the latency that the outside registers need to see the budgets as sign-off sees them. The chip's tree must deliver the clock to the FFT's output registers and to the beam-management processor's interface registers that much later than to the unit's clock pin, or the budgets below move by the difference. With ideal clocks, give those registers the latency of the unit's clock pin plus the late figure when you check setup, and plus the early figure when you check hold. With a propagated tree, aim them at the mean figure, and your own derates on the tree then stand in for sign-off's. The mean that sign-off reports is higher by what its ``BUFx2_ASAP7_75t_R`` port driver adds, which your own tree replaces.

The figures for the inputs are wider than the reference register's own arrival by the spread that sign-off's clock port driver adds between early and late (5.8 ps on ``core_clk`` and 6.7 ps on ``report_clk`` at SS, 2.3 and 2.4 ps at FF). An input's setup takes the reference register late against an inside register early, so sign-off loses that spread, and the wider figures reproduce it. An output's check takes both clocks on the same side, so the spread cancels and the figures for the outputs are the register's own arrival.

``make model-ports`` checks these figures and the models at SS and FF. It builds a small chip netlist (``tests/cases/model_ports_chip.v``) in which outside registers launch ``s_axis_tdata[0]`` and ``s_axis_tdata[140]``, the worst stream input of sign-off's report, and another captures ``m_axis_tdata[0]``, with the budgets as their clock-to-output, setup and hold, and ideal clocks at the latencies above. At each corner it loads the early file (``nyssa_bmu_slow_early.lib``, ``nyssa_bmu_fast_early.lib``) as the minimum library. It fails when a model names another reference register than sign-off's constraints, when a slack differs by more than 5 ps from the port's worst slack in flat timing, when sign-off's report lists a path of the port more than 5 ps below that worst slack, or when an input is missing. Sign-off's report (``build/signoff/nyssa_bmu/timing/func/SS/`` and ``FF/``) keeps the worst path of each endpoint, so a port's own worst path can stand behind another port's there, as ``s_axis_tdata[140]``'s does behind ``s_axis_tdata[143]``'s at ``u_stream_ingress.control_target``. ``make flat-timing`` therefore writes each port's worst setup and hold slack in mode ``func``, timed with sign-off's constraints and parasitics (``build/nyssa_bmu/reports/flat/ports_slow.tsv`` and ``ports_fast.tsv``). Run the check after ``make signoff``, which writes the models, those folders and the flat tables. On the release 1.1.1 layout it gave:

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - model (ps)
     - flat timing, worst slack (ps)
     - sign-off's listed path (ps)
     - model minus flat timing (ps)
   * - ``s_axis_tdata[0]`` setup
     - SS
     - 184.81
     - 184.81
     - 184.81
     - 0.00
   * - ``s_axis_tdata[0]`` hold
     - SS
     - 58.15
     - 58.15
     - 58.15
     - 0.00
   * - ``s_axis_tdata[140]`` setup
     - SS
     - 49.85
     - 49.85
     - 188.30
     - 0.00
   * - ``s_axis_tdata[140]`` hold
     - SS
     - 61.54
     - 61.54
     - 61.54
     - 0.00
   * - ``m_axis_tdata[0]`` setup
     - SS
     - 867.38
     - 866.61
     - 866.61
     - +0.77
   * - ``m_axis_tdata[0]`` hold
     - SS
     - 113.01
     - 113.85
     - 113.85
     - -0.84
   * - ``s_axis_tdata[0]`` setup
     - FF
     - 330.73
     - 330.73
     - 330.73
     - 0.00
   * - ``s_axis_tdata[0]`` hold
     - FF
     - 14.83
     - 14.83
     - 14.83
     - 0.00
   * - ``s_axis_tdata[140]`` setup
     - FF
     - 262.65
     - 262.65
     - 330.68
     - 0.00
   * - ``s_axis_tdata[140]`` hold
     - FF
     - 14.88
     - 14.88
     - 14.88
     - 0.00
   * - ``m_axis_tdata[0]`` setup
     - FF
     - 940.74
     - 940.07
     - 940.07
     - +0.68
   * - ``m_axis_tdata[0]`` hold
     - FF
     - 52.60
     - 53.37
     - 53.37
     - -0.77

Sign-off's report lists ``s_axis_tdata[140]``'s path to ``beat_data[140]``, since its worst path stands behind ``s_axis_tdata[143]``'s.

Boundary timing
~~~~~~~~~~~~~~~

.. include:: integration_tables.rst
   :start-after: .. arcs-start
   :end-before: .. arcs-end

A negative setup means that the data may arrive after the clock edge at the port, because the capturing register's clock arrives later by its insertion delay. The hold figures of the stream inputs are large for the same reason: the stream data must stay stable at the port for that long after the clock edge at the port.

Port budgets
------------

The budgets follow the chip's floorplan. The stream input delay is 300 ps because the FFT sits in the notch, right at the pins. The report port's delays are 1.0 ns because the beam-management processor is across the die. Both are the specification's figures. The resets are asserted asynchronously and released through a synchronizer in their own domain, so each reset input is bounded to one core period (``set_max_delay``) with no removal check. In mode ``func`` the scan ports carry no data, since ``scan_en`` holds the chains off, and their budget of a tenth of the period only keeps every port constrained. In mode ``shift`` every port has 2 ns, as the specification gives it.

.. include:: integration_tables.rst
   :start-after: .. budgets-start
   :end-before: .. budgets-end

Power
-----

The unit has one supply pair, ``VDD`` and ``VSS``. ``flow/nyssa_bmu/pdn.tcl`` builds the top's grid: M1 and M2 rails with M5 and M6 straps in the hub and the channels, M7 straps over the whole die down to the partitions' M6 supply straps, and an M8 and M9 mesh that carries power only. In the abstract the M9 straps are the supply pins, since the bumps land on them.

The bumps form a 50 um array with ``VDD`` and ``VSS`` alternating as a checkerboard, centred on the die, and every pad that the notch cuts is left out (``scripts/gen_bumps.py``, which writes ``signoff/nyssa_bmu.bumps.toml``). Sign-off feeds each pad as three points on the M9 straps under its 20 um pad, with ideal supplies. The chip's bumps must follow that pattern, or the IR figures below no longer hold.

.. include:: integration_tables.rst
   :start-after: .. power-start
   :end-before: .. power-end

The full-sweep power is the sign-off tool's figure for the workload run at TT. It includes the SRAMs' share, which rests on the specification's full-access estimates (7 mW for a 256x128 and 4 mW for a 256x64), so the power, the current and the drop are estimates. The specification limits the static drop to 3% at 1.25 times the full-sweep power, which is 2.4% at the sweep power. That share is split as 0.4% inside a partition and 2.0% at the top. Sign-off takes the bumps as ideal supplies, so any drop ahead of the bumps is the chip's own. :doc:`power` gives the standard-cell power of the idle, quarter-band and workload runs.

Scan
----

Scan is full scan with ASAP7's SDFH flops. Chains 0 to 3 pass through the four chains of every partition in the order 0, 1, 2, 5, 4, 3, 6, 7, so that each hop between partitions is short, and chains 4 and 5 hold the top's own flops of the core and the report domain. No chain mixes the two domains. The chains are stitched after global placement by ``flow/band_slice/scan_stitch.tcl`` in each partition and by ``flow/nyssa_bmu/scan_stitch.tcl`` at the top.

.. include:: integration_tables.rst
   :start-after: .. scan-start
   :end-before: .. scan-end

To shift, run both clocks at 10 ns (100 MHz) and hold ``scan_en`` and ``test_mode`` at 1. ``scan_en`` opens every clock gate through its test enable and selects the scan inputs, and ``test_mode`` bypasses the reset synchronizers, which stay outside the chains. In function both must be 0. Both are static in each mode, so the top's timing model gives ``scan_en`` hold arcs only (its setup is cut in function) and ``test_mode`` no arc at all. You must settle both some cycles before the first shift edge. Chains 0 to 4 shift on ``core_clk`` and chain 5 on ``report_clk``. A chain marked inverting delivers the complement of the bit shifted in. ``make scan-shift`` shifts a pattern through every chain of the routed netlists (:doc:`power`).

Your timer needs one change to the kit's libraries before it can time mode ``shift``. Each ``ICG*_ASAP7_75t_R`` cell gives ``CLK`` to ``GCLK`` an unconditional arc and two falling arcs with ``when`` conditions. With ``SE`` held at 1, OpenSTA finds the condition ``(ENA) + (!ENA * SE)`` true and then disables the unconditional arc as the default one, so only falling edges pass the gate. Every rising-edge register behind a clock gate then has no clock, and its paths drop out of the analysis. ``check_setup -no_clock`` doesn't see it, because the falling edge still reaches the clock pin, and only the unconstrained endpoints show it. With the kit's libraries, flat timing of mode ``shift`` at SS on the seventh pass's layout clocked 152 of the unit's 38,444 registers at their active edge and timed 4,016 of its 84,336 endpoints. Read a copy of the ``SEQ`` libraries in which that falling arc has lost its ``when`` line, as sign-off does. ``scripts/clock_gate_liberty.py`` writes it (``python3 scripts/clock_gate_liberty.py --out FOLDER LIBRARY...`` prints the list to read). Flat timing and the written SDC files use this copy, and ``tests/flat/run_clock_gate_cases.sh`` shows a gated register unclocked with the kit's library and clocked with the copy.

Resets
------

``core_rst_n`` and ``report_rst_n`` are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain. The logic behind them uses the synchronized reset synchronously, so both clocks must run while the resets are low. Each reset may be as short as one cycle of its own clock. The testbench holds both resets low for 16 core cycles from power-up (:doc:`verification`). The outcome of a reset of each domain alone, the first beat accepted after ``core_rst_n`` rises and the first cycle after ``report_rst_n`` rises are in the Resets table of :doc:`interface`. Either reset may be asserted alone at any time, and each one clears only the report handshake of the other domain. The SRAMs are not reset, so you must load the ramp tables after power-up.

SRAM models
-----------

Each partition holds three ``fakeram_256x128`` macros (the two captures and the ramp table) and one ``fakeram_256x64`` (the accumulator). These are the abstract SRAM models of the ASAP7 platform, with one typical Liberty view and no characterized power. The flow uses the typical view at every corner with a cell derate of 10% on the macros, so every figure of a path through a macro is an estimate. Sign-off adds ``macro_mw`` to each macro's Liberty clock energy so that the busiest instance of each master reaches the specification's full-access estimate.

.. include:: integration_tables.rst
   :start-after: .. sram-start
   :end-before: .. sram-end

The platform allows the fakeram cells to stay empty in the GDS (``GDS_ALLOW_EMPTY`` of the ASAP7 platform configuration), and both are empty in the hand-off GDS. You must merge the layout of real memories with the same names, footprints and pins before the chip's own DRC and LVS, and check their timing against the derated typical view that the unit was closed with.

Known limits
------------

An item that is not met stands in ``signoff/pending`` with its figure and cause, and the generated table below lists it:

.. include:: integration_tables.rst
   :start-after: .. limits-start
   :end-before: .. limits-end

The hand-off views have limits of their own:

* The timing models come from ``write_timing_model``. Their setup and hold arcs are single values, so they hold the transition of sign-off's ``BUFx2_ASAP7_75t_R`` at each input and not that of your driver, and they list ``VDD`` and ``VSS`` as plain inputs, which your tools must map to the abstract's supply pins.
* A Liberty arc holds one clock-to-output value, so the slow and fast corners each need the model and its early file (`Hand-off views`_).
* An output's setup comes out 0.77 ps above flat timing's worst slack at SS and 0.68 ps above at FF on ``m_axis_tdata[0]``, within the 5 ps of ``make model-ports`` but on the unsafe side. The cause was not traced.
* The clock-to-output arcs of ``band_slice`` are nominal, so they leave out the 10% derate of the SRAMs, which is in the setup and hold arcs only.
* The three SPEF files are one extraction, because the kit has one set of extraction rules.
* The reference pins in the written SDC files are chosen at the slow corner. Sign-off loads one corner at a time and can take another register nearest the mean at the fast corner, so the written files reproduce its slow-corner budgets exactly and its fast-corner budgets to within the spread between those two registers.
* The partitions' and the top's SPEF files are separate. To time across the hierarchy, join them at the partitions' ports, as ``scripts/flat_parasitics.tcl`` does for flat timing.
* The top's margins in sign-off are thin: setup +0.2 ps at SS, on the path from the core reset synchronizer to a clock gate's enable, and hold +2.2 ps at FF. Flat timing reads +0.2 ps for both.
* The two reset windows of :doc:`interface` (Known limits), a report reset just after the report domain takes a report and a core reset just before it takes a waiting report, are not covered by the testbench.
