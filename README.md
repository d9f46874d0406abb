# Nyssa-BMU

Nyssa-BMU is the wideband true-time-delay beam measurement unit of a sub-THz radio unit, built in ASAP7 at 1.2288 GHz. It captures one pilot symbol of a 16-chain array from a 256-bit AXI4-Stream, measures 64 beam hypotheses (16 steering angles by 4 path delays) across 2,048 subcarriers, and reports the best eight on a 64-bit AXI4-Stream at 491.52 MHz. The top level `nyssa_bmu` holds eight hardened partitions `band_slice` (`u_slice_0` to `u_slice_7`), each with four SRAM macros and eight steering lanes (`LANES` = 8).

![Top level routed](runs/nyssa_bmu_routed.png)

The picture shows the routed top level of the first whole run: the eight partitions, the notch for the FFT block at the top right, and the top's own wiring in the hub, the spine and the channels. The global router of the flow routes no net over a partition, so every top net runs in the hub, the spine, the column channels, the row channel or the edge strips.

The design is **not signed off**. The partition passes: rebuilt from synthesis on this machine at `4f07cd0`, its `signoff run` ended in `SIGNOFF PASS` (28 checks) with the same figures as before, and its row of [runs/signoff.csv](runs/signoff.csv) is unchanged. The top is open. Its last whole run, at `d473f32` ([runs/nyssa_bmu_signoff.rst](runs/nyssa_bmu_signoff.rst)), ended `SIGNOFF OPEN` with the misses in [signoff/pending](signoff/pending), and the top's rows of the table below come from that run. Its flow has since changed at the causes of those misses (the clock tree, the crossing of the middle row, the hub's VSS rail, the scan port buffers and an ECO stage), and the second pass built on those changes has not yet reached sign-off; its figures so far are in [Top level, second pass](#top-level-second-pass) and [runs/nyssa_bmu_closure.rst](runs/nyssa_bmu_closure.rst). RTL freeze is declared at commit `0319b5f` (doc/specification.rst, RTL freeze).

## Targets and results

Each figure names the run that made it. The runs are listed in [runs/runs.csv](runs/runs.csv) with their commits, and the decisive ones have a record in `runs/`. Figures that rest on the SRAMs' abstract, typical-only models (timing through the macros, macro power and IR drop) are estimates. The layout figures of the top and the flat figures come from `make signoff` in a clean checkout of `b7daf87`, resumed at `d473f32` after the final report's fix for the notched outline, the first whole run; they describe that layout, not the second pass. The partition's figures hold for both: rebuilt at `4f07cd0`, its sign-off figures were the same. The RTL of both is that of `0319b5f`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| function | every bench run passes | 10 of 10 runs; bench, netlist simulation (20 of 20 at the top), equivalence and RTL match pass at both levels | `make signoff` | closed |
| sweep | `sweep_cycles` x `LANES` <= 266,240 | 32,821 x 8 = 262,568 | bench `workload` | closed |
| coverage | 90% of lines and branches | 100% of lines (987 of 987), 99.4% of branches (532 of 535) | signoff coverage in `make ci` at `c5ed444` | closed |
| mutants | 26 of 30, 14 of 20 in control logic | partition 29 of 30 and 17 of 20 (cases of `6f6a6b8`); top 28 of 30 and 17 of 20 (`c5ed444`); survivors listed with reasons in [doc/verification.rst](doc/verification.rst) | signoff mutants | closed |
| cells, partition | about 28,000 (locked figure 56,000) | 36,212 synthesized at `LANES` = 8, 41,394 placed after routing | signoff size, band_slice | recorded |
| cells, top | about 13,000 (locked figure 26,000) | 37,967 placed with scan, the tree and 8,873 hold buffers | `nyssa_bmu_grt_next` | recorded |
| setup and hold, partition | no negative slack in any mode or corner | setup +12.7 ps (SS), hold +1.9 ps (FF) | signoff slack, band_slice | closed |
| setup and hold, top | no negative slack in any mode or corner | setup -74.3 ps (SS, 47 endpoints), hold -49.5 ps (FF, 133 endpoints) and -21.1 ps (TT, 6) | signoff slack, nyssa_bmu | open |
| flat timing | no negative slack across the hierarchy | setup -121.5 ps (SS, 132 endpoints), hold -49.5 ps (FF, 196 endpoints), with the two levels' parasitics joined at the partition ports (before the join: -136.5 and -91.5 ps, and 2,540 drivers with parasitics on one side) | `flat_timing_joined` | open |
| slice utilization | 53% after routing | 52.0% after placement (`3_detailed_place` report) and 54.5% after routing (sign-off's figure), both of cells and macros over the core; every plain channel 11.88 um | signoff placement, `scripts/check_channels.py` | closed |
| routing, DRC, LVS | clean | no router violation, DRC and LVS pass at both levels (the top's DRC on the 493 of its 2,464 windows that sign-off draws) | signoff routing, drc, lvs | closed |
| IR drop | 0.4% a slice, 2.0% at the top | partition 0.195% on VDD; top VDD 1.27%, VSS 7.73% along the hub's lowest row (estimates) | signoff ir | open at the top |
| clocks, top | sign-off's slew and port skew limits | clock slew 214 ps against 60 ps (TT, 37 pins); core_clk port skew 141 ps against 41 ps (SS) | signoff clocks, nyssa_bmu | open |
| clock gating | 95% of flops behind a gate, flat | 99.6% flat (partition alone 48.1%, top alone 97.4%) on the final databases | `scripts/clock_gating.py` | closed |
| SLVT | at most 32% of cells | 0.0% of 361,928 cells flat (no SLVT cell is used) on the final databases | `scripts/vt_share.py` | closed |
| idle power | at most 15% of full load | 0.69% on the final netlists of both levels (TT) | `make activity`, [doc/power.rst](doc/power.rst) | closed |
| quarter-band power | at most 35% of full load | 25.38% (same netlists) | `make activity` | closed |
| SRAM enables | none in idle, only on access cycles | every macro enabled and clocked only on its access cycles in the workload, quarter and idle runs (3 of 3) on the final netlists of both levels; RTL assertions hold in every bench run | `make sram-enables`, bench | closed |
| scan shift | every chain shifts | all six top chains and the four chains of every partition, on the routed netlists | `make scan-shift` | closed |
| top level | whole sign-off | `SIGNOFF OPEN`, 24 checks pass; misses in [signoff/pending](signoff/pending) | `make signoff` | open |

### Top level, second pass

The second pass rebuilt the top from synthesis on the partition's final views. Its figures so far, each from the stage named (setup at SS, hold at FF):

| stage | figure | run |
|---|---|---|
| clock tree | top `core_clk` registers 616.2 to 739.3 ps at SS, a spread of 123 ps against the plan's 50 ps (first pass 477 to 983 ps at sign-off); slice clock pins 424.0 to 440.2 ps; gate enables 397.6 ps against a midpoint of 398.0 ps | `nyssa_bmu_channelfeeds`, `4_cts_clock.rpt` |
| clock tree | setup -0.4 ps (TNS -0.6 ps), hold +25.9 ps at SS and +7.4 ps at FF after repair, with placement parasitics; 3,388 hold buffers (first pass 8,873; goal about 1,500) | `nyssa_bmu_channelfeeds` |
| global route | 784,456 um of wire; 30 rounds left 27 tracks short in 24 gcells of the row channel beside the channel junctions | `nyssa_bmu_channelfeeds` |
| global route | 60 rounds ended 143 tracks short (129 on M6) in 19 gcells at the same junctions, 769,230 um (`GRT-0116`); detailed routing not started | `nyssa_bmu_channelfeeds_grt60` |
| global route, measured | with congestion allowed and global-route parasitics: setup -1,722 ps at SS (541 endpoints), hold -338.9 ps at FF (831), 903 slew violations; the 226 crossing nets run 2.56 times their Manhattan length | `nyssa_bmu_channelfeeds_measure` |

None of this pass's three crossing layouts did better at global routing than the first pass's bus. The cause of the detours was then found: the global router closed M7 over the partitions. With M8 as its closed top layer, a third pass on the first pass's bus read, at `f6f9fb5` ([runs/nyssa_bmu_closure.rst](runs/nyssa_bmu_closure.rst)):

| stage | figure | run |
|---|---|---|
| global route | crossing nets 1.20 times Manhattan (2.08 with M7 closed); setup -81.9 ps at SS, hold -9.0 ps at FF; no overflow | `nyssa_bmu_pass3_m7` |
| detailed route, extracted | setup -163.3 ps at SS (29 endpoints), hold -17.3 ps at FF (431), 188 slew violations; one router violation at the notch's corner | `nyssa_bmu_pass3_route` |
| ECO | 767 cells added; its route stopped on one violation after 117 minutes, so this pass has no final database or sign-off | `nyssa_bmu_pass3_eco` |

The first whole run stays the top's only signed-off layout.

## What you need

The flow runs on the installed tools and needs nothing from outside the repository:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off: every check of function, logic, timing, layout and decks |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform | floorplan, placement, clock tree, routing, views |
| Yosys with `read_slang` | synthesis |
| Verilator | the testbench |
| Icarus Verilog | the four-state check |
| KLayout | GDS and pictures |
| Python 3 with NumPy, and pytest | the reference model, the case generator and the scripts |

## Building and testing

The test command is `make ci`. It runs the model's self-tests and the grid demo, checks that the committed cases match the generator, runs the unit benches and the four-state check, the flat-timing join cases and the global-route test case over a block (`tests/grt/run_crossing.sh`), runs `signoff` on the bench, coverage and mutants, synthesizes the top, and runs `signoff --early` on both levels. Beside these, in the background, it places the partition, checks it against its floorplan and runs `signoff --early` on it. It ends with a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make synth-band_slice`, `floorplan-band_slice`, `place-band_slice` | the partition through placement |
| `make cts-band_slice`, `route-band_slice`, `gds-band_slice`, `views-band_slice` | the partition's back end and its hand-off views |
| `make synth-nyssa_bmu`, `floorplan-nyssa_bmu`, `place-nyssa_bmu` | the top level |
| `make early-band_slice`, `early-nyssa_bmu` | `signoff run --early` on each level |
| `make activity`, `sram-enables`, `scan-shift` | the netlist simulations of [doc/power.rst](doc/power.rst) |
| `make timing-eco-band_slice`, `timing-eco-nyssa_bmu` | the timing ECO stage on each routed database (measure, repair only what is violated, route the changed nets, check that nothing got worse); it runs inside `make signoff` between detailed routing and the final database ([runs/eco_trial.rst](runs/eco_trial.rst)) |
| `make early-views-band_slice` | timing views and abstract of the partition from its clock-tree database, for trying the top while the partition routes; nothing signed off reads them |
| `make handoff`, `integration-tables` | the hand-off views of both levels under `build/handoff/` ([doc/integration.rst](doc/integration.rst)) and the tables generated from them |
| `make ir-maps`, `power-tables` | the IR maps of both rails of both levels from the sign-off run, and the power tables of [doc/power.rst](doc/power.rst) |
| `make flat-timing`, `clock-report` | flat timing of both levels with their parasitics joined at the partition ports, and the clock arrivals through both levels |
| `make check-band_slice` | `scripts/check_floorplan.py` on the placed partition |
| `make signoff` | both levels to GDS with the partition's views between them, `signoff run` on each level, then the project's own checks (`scripts/signoff.sh`): flat timing, the flat clock report, the four-state check, scan shift, utilization and channels (`scripts/check_channels.py`), clock gating, SRAM enables, the SLVT share, the three activity runs and the IR maps, and last the hand-off views. From a clean checkout it took five hours here (302 minutes, most of them in the two detailed routes and the top's sign-off run) |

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
