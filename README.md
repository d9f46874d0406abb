# Nyssa-BMU

Nyssa-BMU is the wideband true-time-delay beam measurement unit of a sub-THz radio unit, built in ASAP7 at 1.2288 GHz. It captures one pilot symbol of a 16-chain array from a 256-bit AXI4-Stream, measures 64 beam hypotheses (16 steering angles by 4 path delays) across 2,048 subcarriers, and reports the best eight on a 64-bit AXI4-Stream at 491.52 MHz. The top level `nyssa_bmu` holds eight hardened partitions `band_slice` (`u_slice_0` to `u_slice_7`), each with four SRAM macros and eight steering lanes (`LANES` = 8).

![Top level routed](runs/nyssa_bmu_routed.png)

The picture shows the routed top level of release 1.1.1: the eight partitions, the notch for the FFT block at the top right, the top's own wiring in the hub, the spine and the channels, and the lower row's capture nets on M7 straight over `u_slice_4`. `make routed-image-nyssa_bmu` drew it from the final database.

## Targets and results

Every figure below comes from the release 1.1.1 build: the RTL of `9919f5d`, the partition built from an empty build folder, and the top rebuilt from its floorplan. The partition's `signoff run`, with and without `--release`, ran with the scripts of `4f4ce34`; the top's, the project's own checks (`scripts/signoff.sh`) and the hand-off views ran with those of `c43b6cc`, and `make model-ports` ran again at `b9536cc` on the same hand-off. The layouts' stages did not all run with one commit's scripts: the top's first two ECO rounds ran with `4f4ce34`, and its third round, which swapped nine cells between flavors, was run by hand with `c43b6cc`. A rebuild from the current commit runs every stage with the current scripts; it has not been run. [runs/runs.csv](runs/runs.csv) lists the runs with their commits, and [runs/nyssa_bmu_closure.rst](runs/nyssa_bmu_closure.rst), Release 1.1.1, records how the layout was made. Figures that rest on the SRAMs' abstract, typical-only models (timing through the macros, macro power and IR drop) are estimates.

| target | specification | measured | run | status |
|---|---|---|---|---|
| function | every bench run passes | top: bench 16 of 16 items (12 runs) and netlist simulation 24 of 24; bench, netlist simulation, equivalence and RTL match pass at both levels | signoff bench, gatesim, equiv, rtl | closed |
| sweep | `sweep_cycles` x `LANES` <= 266,240 | 32,821 x 8 = 262,568 | signoff goals | closed |
| coverage | 90% of lines and branches | top 100% of lines (1,003 of 1,003) and 99.45% of branches (542 of 545); partition 100% (571 of 571) and 99.46% (371 of 373) | signoff coverage | closed |
| mutants | 26 of 30, 14 of 20 in control logic | partition 29 of 30 and 17 of 20; top 28 of 30 and 16 of 20; survivors listed with reasons in [doc/verification.rst](doc/verification.rst) | signoff mutants | closed |
| cells, partition | about 28,000 (locked figure 56,000) | 36,212 synthesized at `LANES` = 8; 41,394 placed after routing | signoff size, placement, band_slice | recorded |
| cells, top | about 13,000 (locked figure 26,000) | 17,004 synthesized, 26,808 placed after routing; the first two ECO rounds added 1,349 and 310 cells | signoff size, placement; `nyssa_bmu_rel111c_eco1`, `nyssa_bmu_rel111c_eco2` | recorded |
| setup and hold, partition | no negative slack in any mode or corner | setup +12.7 ps (SS), hold +1.9 ps (FF); 36 of 36 slack items | signoff slack, band_slice | closed |
| setup and hold, top | no negative slack in any mode or corner | setup +0.2 ps (SS, `u_core_reset_sync.stage2` to the clock gate `_23621_`); hold +2.2 ps at FF in modes `func` and `shift`; removal in mode `shift` +7.1 ps (SS) and +7.4 ps (FF); 39 of 39 slack items | signoff slack, nyssa_bmu | closed |
| flat timing | no negative slack across the hierarchy | mode `func`: setup +0.2 ps (SS), hold +0.2 ps (FF); mode `shift`: setup +7,025.6 ps (SS), hold +0.2 ps (FF). In both modes every one of the 38,454 registers is clocked at its active edge and no endpoint is unconstrained, and the port budgets count from sign-off's registers at sign-off's mean arrival | `make flat-timing` | closed |
| hand-off models | the chip times the unit as sign-off does | `make model-ports`: `s_axis_tdata[0]` and `s_axis_tdata[140]` within 0.01 ps of each port's worst slack in flat timing at SS and FF; `m_axis_tdata[0]` setup 0.77 ps (SS) and 0.68 ps (FF) above it, hold 0.84 and 0.77 ps below; bound 5 ps | `make model-ports` | closed |
| slice utilization | 53% after routing | 54.5% after routing (sign-off's figure), of cells and macros over the core; every plain channel 11.88 um | signoff placement, `scripts/check_channels.py` | closed |
| routing, DRC, LVS | clean | no router violation, DRC and LVS pass at both levels; the top's DRC on 493 of its 2,464 windows, which sign-off draws | signoff routing, drc, lvs | closed |
| IR drop | 0.4% a slice, 2.0% at the top | partition VDD 0.195% (1.37 mV) and VSS 0.165% (1.16 mV); top VDD 1.27% (8.87 mV) and VSS 1.12% (7.86 mV), from the bump points of `signoff/nyssa_bmu.bumps.toml` (estimates) | signoff ir | closed |
| power | idle 15% and quarter band 35% of full load, standard cells | idle 2.34%, quarter band 26.64%; full sweep 262.7 mW with the SRAM estimate (sign-off's workload run) | `make activity`, signoff power | closed |
| clocks, top | sign-off's slew and port skew limits | clock slew 44.7 ps at TT (limit 60), port skew 11.5 ps on `core_clk` (limit 40.7) and 2.4 ps on `report_clk` at SS; 16 of 16 items | signoff clocks | closed |
| signal slew and load | sign-off's limits, 0.32 ns | no pin over at either level; the top's worst 0.3163 ns at SS | signoff electrical | closed |
| partition | whole sign-off | `SIGNOFF PASS band_slice`, 28 checks; `signoff run --release` `SIGNOFF PASS`, 29 checks | signoff, band_slice | closed |
| top level | whole sign-off | `SIGNOFF PASS nyssa_bmu`, 29 checks, recorded into `runs/signoff.csv` (`--record`); `signoff run --release` on the same layout `SIGNOFF PASS`, 30 checks, the record check comparing 18 figures | signoff, nyssa_bmu | closed |

The project's own checks passed 12 of 12 on this layout: flat timing, the flat clock report, the four-state check, scan shift, channels, clock gating, SRAM enables, the three activity runs, the IR maps and the SLVT share, and then the hand-off views and `make model-ports`. [doc/integration.rst](doc/integration.rst) and its generated tables, and the power and IR tables of [doc/power.rst](doc/power.rst) and the maps in `runs/`, were written from the same build.

## What is closed and what is open

Both levels are signed off: `signoff run` ends in `SIGNOFF PASS` for `band_slice` and for `nyssa_bmu`, with and without `--release`, every own check passes, flat timing included, and no item stands in `signoff/pending`, so that file is absent. The RTL is frozen at `9919f5d` ([doc/specification.rst](doc/specification.rst), RTL freeze).

Open, and written down for the chip team in [doc/integration.rst](doc/integration.rst), Known limits, except the last:

- The top's margins are thin: setup +0.2 ps and hold +2.2 ps in sign-off, and +0.2 ps for both in flat timing.
- The report output's setup reads 0.77 ps (SS) and 0.68 ps (FF) above its worst slack in `make model-ports`, within the 5 ps bound but on the unsafe side, for a cause not traced.
- Every timing figure through the SRAMs, the macro power and the IR drop rest on the SRAMs' abstract, typical-only models and are estimates.
- An ECO at the top that keeps most wires and routes a few nets again does not end clean on this layout: it held at 547 to 560 router violations beside the clock root's nets with their non-default rule. The third ECO round therefore only swaps cells between flavors, and an edit that needs new wires must route every net again.

## Releases

| release | RTL | state |
|---|---|---|
| 1.1.1 | `9919f5d` | the report handshake repaired at resets (both resets may be one cycle of their own clock, and `report_clk` may run from 122.88 to 491.52 MHz; [doc/interface.rst](doc/interface.rst), Resets); the top rebuilt from its floorplan; both levels signed off with the release bars, the figures above |
| 1.1 | `0319b5f` | both levels signed off with the release bars at `4343501`, on the seventh pass's layouts (top setup +12.1 ps, hold +2.1 ps) |
| 1.0 | `0319b5f` | both levels `SIGNOFF PASS` in the sixth pass, at `f44ad97`; flat timing missed by 4.8 ps of setup and 0.7 ps of hold, one endpoint each |

Release 1.2, a new plan for the top's `core_clk` tree, was set aside at `1eddefe` when its second ECO round's detailed route held at 346 violations on clock nets; its scripts are outside the current flow. The runs of each release are recorded in [runs/nyssa_bmu_closure.rst](runs/nyssa_bmu_closure.rst).

## What you need

The flow runs on the installed tools and needs nothing from outside the repository:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off: every check of function, logic, timing, layout and decks |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | floorplan, placement, clock tree, routing, views; OpenSTA (`sta`) for flat timing and the model check |
| Tcl (`tclsh`) | the cases of the reference registers |
| Yosys with `read_slang` | synthesis |
| Verilator | the testbench |
| Icarus Verilog | the four-state check |
| KLayout | GDS and pictures |
| Python 3 with NumPy, and pytest | the reference model, the case generator and the scripts |

## Building and testing

The test command is `make ci`. It runs the model's self-tests and the grid demo, checks that the committed cases match the generator, runs the unit benches and the four-state check, the flat-timing join cases, the cases of the choice of sign-off's parasitics (`tests/flat/run_parasitics_choice.sh`), of the clock gate libraries for mode `shift` (`tests/flat/run_clock_gate_cases.sh`) and of the reference registers against sign-off's (`tests/flat/run_reference_cases.sh`), the cases of the stage stamps after a touch and after an edit made while make runs (`tests/flow/run_stamp_cases.sh`) and the global-route test case over a block (`tests/grt/run_crossing.sh`), runs `signoff` on the bench, coverage and mutants, synthesizes the top, and runs `signoff --early` on both levels. Beside these, in the background, it places the partition, checks it against its floorplan and runs `signoff --early` on it. It ends with a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make synth-band_slice`, `floorplan-band_slice`, `place-band_slice` | the partition through placement |
| `make cts-band_slice`, `route-band_slice`, `gds-band_slice`, `views-band_slice` | the partition's back end and its hand-off views |
| `make synth-nyssa_bmu`, `floorplan-nyssa_bmu`, `place-nyssa_bmu` | the top level |
| `make early-band_slice`, `early-nyssa_bmu` | `signoff run --early` on each level |
| `make activity`, `sram-enables`, `scan-shift` | the netlist simulations of [doc/power.rst](doc/power.rst) |
| `make timing-eco-band_slice`, `timing-eco-nyssa_bmu` | the timing ECO stage on each routed database (measure, repair only what is violated, route the changed nets, check that nothing got worse). At the top, up to three rounds run: the first two route every net again from its guides, and the third swaps cells between the L and R flavors and changes no wire. It runs inside `make signoff` between detailed routing and the final database ([runs/eco_trial.rst](runs/eco_trial.rst)) |
| `make early-views-band_slice` | timing views and abstract of the partition from its clock-tree database, for trying the top while the partition routes; nothing signed off reads them |
| `make handoff`, `integration-tables` | the hand-off views of both levels under `build/handoff/` ([doc/integration.rst](doc/integration.rst)) and the tables generated from them |
| `make ir-maps`, `power-tables` | the IR maps of both rails of both levels from the sign-off run, and the power tables of [doc/power.rst](doc/power.rst) |
| `make flat-timing`, `clock-report` | flat timing of both levels with their parasitics joined at the partition ports, in modes `func` and `shift` at SS and FF, with the port budgets counted from the register that sign-off chooses; and the clock arrivals through both levels |
| `make model-ports` | the top's hand-off timing models at chip level: two stream inputs and one report output between outside registers, compared at SS and FF with each port's worst slack in flat timing and with the paths that sign-off's report lists ([doc/integration.rst](doc/integration.rst)) |
| `make check-band_slice` | `scripts/check_floorplan.py` on the placed partition |
| `make signoff` | both levels to GDS with the partition's views between them, `signoff run` on the partition beside the top's flow and then on the top, then the project's own checks (`scripts/signoff.sh`): flat timing, the flat clock report, the four-state check, scan shift, utilization and channels (`scripts/check_channels.py`), clock gating, SRAM enables, the SLVT share, the three activity runs and the IR maps, and last the hand-off views and `make model-ports`. The seventh pass, the last run timed whole, took about five and a quarter hours here from an empty build folder to the hand-off views: the partition 56 minutes to its views; the top from synthesis through its second ECO round 2 hours 47 minutes, of which its detailed route took 55 minutes and the two ECO rounds 47 and 40; the top's finishing stage 6 minutes; the top's signoff run 51 minutes, with the netlist simulations beside it; flat timing 11 minutes, the flat clock report 7 and the other own checks under a minute each. In the release 1.1.1 build the top's detailed route took 38 minutes on 14 threads and its `signoff run` 53. Each stage is redone only when its inputs change, so a run that stops resumes where it stopped |

Each stage is redone only when the content of its inputs changes. Build results go to `build/`, which is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | the system testbench, its generated cases, unit benches and the four-state check |
| `model/` | the bit-exact reference model, the ramp tables and the grid demo |
| `constraints/` | the SDC of each level, with modes `func` and `shift` |
| `flow/` | the Tcl flow library: common settings, and the setup, floorplan, grid, clock and placement scripts of each level |
| `signoff/`, `designs/` | the sign-off configuration and design description of each level, and the locked limits |
| `scripts/` | the project's own checks |
| `doc/` | the specification, interface, model, verification and design review |
| `runs/` | the table of runs, run records and layout pictures |
