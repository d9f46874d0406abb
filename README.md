# Nyssa-BMU

Nyssa-BMU is the wideband true-time-delay beam measurement unit of a sub-THz radio unit, built in ASAP7 at 1.2288 GHz. It captures one pilot symbol of a 16-chain array from a 256-bit AXI4-Stream, measures 64 beam hypotheses (16 steering angles by 4 path delays) across 2,048 subcarriers, and reports the best eight on a 64-bit AXI4-Stream at 491.52 MHz. The top level `nyssa_bmu` holds eight hardened partitions `band_slice` (`u_slice_0` to `u_slice_7`), each with four SRAM macros and eight steering lanes (`LANES` = 8).

![Top level routed](runs/nyssa_bmu_routed.png)

The picture shows the routed top level of the fourth pass (`make signoff` at `ec80211`): the eight partitions, the notch for the FFT block at the top right, the top's own wiring in the hub, the spine and the channels, and the lower row's capture nets on M7 straight over `u_slice_4`.

The design is **not signed off**. The partition passes: its `signoff run` ended in `SIGNOFF PASS` (28 checks) again in the sixth pass (`make signoff` in an empty build folder at `5fa8620`). The top's latest sign-off is the fifth pass's (`make signoff` at `164030e`): `SIGNOFF FAIL`, with setup +13.1 ps, hold -4.6 ps at FF over four scan endpoints behind the ECO's split clock leaves in both modes, and one slew pin; DRC, LVS, routing, IR drop, clocks, port skew, mutants and the rest passed. The sixth pass adds a second ECO round on the first round's routed database ([runs/nyssa_bmu_closure.rst](runs/nyssa_bmu_closure.rst), Sixth pass). In a build that was cut off before sign-off, its extracted figures read setup +11.9 ps, hold +2.5 ps at FF and no slew or load violation (`nyssa_bmu_pass6_eco2`). The whole run at `5fa8620` reproduced the partition and the top's first round exactly, and was stopped during the second round's detailed route, so these figures have no sign-off yet. Flat timing misses on the fifth pass (setup -45.0 ps, hold -4.6 ps) and has not been run on the sixth. The misses stand in [signoff/pending](signoff/pending). RTL freeze is declared at commit `0319b5f` (doc/specification.rst, RTL freeze).

## Targets and results

Each figure names the run that made it. The runs are listed in [runs/runs.csv](runs/runs.csv) with their commits, and the decisive ones have a record in `runs/`. Figures that rest on the SRAMs' abstract, typical-only models (timing through the macros, macro power and IR drop) are estimates. Rows marked fifth pass come from `make signoff` at `164030e`, which redid the top from its ECO stage in the build folder of the fourth pass (`make signoff` in an empty folder at `ec80211`), with the top's sign-off restarted once by `scripts/signoff.sh` after a pending row was added; the partition's figures equal its earlier runs'. Rows marked fourth pass or first whole run describe those layouts. The RTL of both is that of `0319b5f`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| function | every bench run passes | 10 of 10 runs; bench, netlist simulation (20 of 20 at the top), equivalence and RTL match pass at both levels | `make signoff` | closed |
| sweep | `sweep_cycles` x `LANES` <= 266,240 | 32,821 x 8 = 262,568 | bench `workload` | closed |
| coverage | 90% of lines and branches | 100% of lines (987 of 987), 99.4% of branches (532 of 535) | signoff coverage in `make ci` at `c5ed444` | closed |
| mutants | 26 of 30, 14 of 20 in control logic | partition 29 of 30 and 17 of 20 (cases of `6f6a6b8`); top 28 of 30 and 17 of 20 (`c5ed444`); survivors listed with reasons in [doc/verification.rst](doc/verification.rst) | signoff mutants | closed |
| cells, partition | about 28,000 (locked figure 56,000) | 36,212 synthesized at `LANES` = 8, 41,394 placed after routing | signoff size, band_slice | recorded |
| cells, top | about 13,000 (locked figure 26,000) | 31,795 placed with scan, the tree and 2,887 hold buffers at the tree stage, and 1,174 more from the fifth pass's ECO (907 BUFx2, 22 clock split buffers) | `nyssa_bmu_pass4_grt`, `nyssa_bmu_pass5_eco` | recorded |
| setup and hold, partition | no negative slack in any mode or corner | setup +12.7 ps (SS), hold +1.9 ps (FF) | signoff slack, band_slice | closed |
| setup and hold, top | no negative slack in any mode or corner | setup +13.1 ps; hold -4.6 ps at FF over 4 scan endpoints in both modes (37 of 39 slack items pass); fourth pass: +9.3 and +0.5 ps; the sixth pass's second ECO round reads +11.9 and +2.5 ps on its extracted figures, not yet signed off | signoff slack, nyssa_bmu, fifth pass; `nyssa_bmu_pass6_eco2` | open |
| flat timing | no negative slack across the hierarchy | setup -45.0 ps (SS, 3 endpoints), hold -4.6 ps (FF, 27 endpoints), with the two levels' parasitics joined at the partition ports (fourth pass: -48.3 and -10.9 ps over 192; first whole run: -121.5 and -49.5 ps) | `make flat-timing`, fifth pass | open |
| slice utilization | 53% after routing | 52.0% after placement (`3_detailed_place` report) and 54.5% after routing (sign-off's figure), both of cells and macros over the core; every plain channel 11.88 um | signoff placement, `scripts/check_channels.py` | closed |
| routing, DRC, LVS | clean | no router violation, DRC and LVS pass at both levels; the top's DRC on the 493 of its 2,464 windows that sign-off draws (fourth pass) | signoff routing, drc, lvs | closed |
| IR drop | 0.4% a slice, 2.0% at the top | partition 0.195% on VDD; top VDD 1.27% (8.87 mV), VSS 1.12% (7.86 mV), from the bump points of `signoff/nyssa_bmu.bumps.toml` (estimates) | signoff ir, fifth pass | closed |
| clocks, top | sign-off's slew and port skew limits | clock slew and port skew pass (16 of 16 items; 187 ps over 35 pins in the fourth pass); the top's `core_clk` registers spread from 629.5 to 766.1 ps at SS (137 ps, plan 50 ps) | signoff clocks and `make clock-report`, fifth pass | closed |
| signal slew, top | sign-off's slew limit, 0.32 ns | 1 pin over at SS, `place7448/A` at 0.3214 ns; none at TT or FF (35 in the fourth pass); none on the sixth pass's second ECO round's extracted figures, not yet signed off | signoff electrical, fifth pass; `nyssa_bmu_pass6_eco2` | open |
| clock gating | 95% of flops behind a gate, flat | 99.6% flat (partition alone 48.1%, top alone 97.4%) on the final databases (the same in the fourth pass) | `scripts/clock_gating.py` | closed |
| SLVT | at most 32% of cells | 0.0% of 361,928 cells flat (no SLVT cell is used) on the final databases | `scripts/vt_share.py` | closed |
| idle power | at most 15% of full load | 2.67% on the final netlists of both levels (TT) | `make activity`, fifth pass, [doc/power.rst](doc/power.rst) | closed |
| quarter-band power | at most 35% of full load | 26.89% (same netlists) | `make activity`, fifth pass | closed |
| SRAM enables | none in idle, only on access cycles | every macro enabled and clocked only on its access cycles in the workload, quarter and idle runs (3 of 3) on the final netlists of both levels; RTL assertions hold in every bench run | `make sram-enables`, bench | closed |
| scan shift | every chain shifts | all six top chains and the four chains of every partition, on the routed netlists (again in the fourth pass) | `make scan-shift` | closed |
| top level | whole sign-off | fifth pass: `SIGNOFF FAIL`, 27 checks passed, failed on slack (the pending list lacked the shift-mode hold row), open on electrical; `runs/signoff.csv` recorded from this run (`--record`) | `make signoff` at `164030e` | open |

### Top level, fifth pass

The fifth pass changed only the top's ECO stage ([runs/nyssa_bmu_closure.rst](runs/nyssa_bmu_closure.rst), Fifth pass): a 20% slew margin, a split of clock leaves with pins over 55 ps at SS, and hold repaired at the partition edges against 20 ps of uncertainty. A sizing of partition input drivers was tried and is off, because that run's ECO route stalled at about 1,310 violations. Figures with extracted parasitics (`nyssa_bmu_pass5_eco`):

| figure | before the ECO | after the ECO | sign-off |
|---|---|---|---|
| setup, SS | -86.5 ps | +13.1 ps | +13.1 ps |
| hold, FF | -22.6 ps (365 endpoints) | -4.6 ps (4) | -4.6 ps (4, both modes) |
| signal slew pins | 157 | 1 | 1 (SS) |
| clock slew | 58 pins over 55 ps at SS | none | passes |

### Top level, fourth pass

The fourth pass is `make signoff` in an empty build folder. It kept the third pass's flow (M7 open over the partitions, the first pass's crossing bus) and added routing strips inside the notch's edges, nets renamed apart from instances, and port budgets set again in the ECO ([runs/nyssa_bmu_closure.rst](runs/nyssa_bmu_closure.rst)). Setup at SS and hold at FF:

| stage | figure | run |
|---|---|---|
| clock tree | setup +2.6 ps, hold +28.7 ps (SS) and +7.9 ps (FF), 2,887 hold buffers; the same as the third pass | `nyssa_bmu_pass4_grt` |
| global route | 580,115 um, no overflow; crossing nets 1.13 times Manhattan; setup -35.3 ps, hold -10.7 ps | `nyssa_bmu_pass4_grt` |
| detailed route, extracted | no violation (44 minutes on 14 threads); setup -86.5 ps (11 endpoints), hold -22.6 ps (365), 157 slew violations | `nyssa_bmu_pass4_route` |
| ECO, extracted | 689 cells; setup +9.3 ps, hold +1.8 ps, 35 slew violations; its route ended with no violation | `nyssa_bmu_pass4_eco2` |
| sign-off | setup +9.3 ps, hold +0.5 ps over all corners; signal slew and clock slew open | signoff, fourth pass |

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
| `make signoff` | both levels to GDS with the partition's views between them, `signoff run` on the partition beside the top's flow and then on the top, then the project's own checks (`scripts/signoff.sh`): flat timing, the flat clock report, the four-state check, scan shift, utilization and channels (`scripts/check_channels.py`), clock gating, SRAM enables, the SLVT share, the three activity runs and the IR maps, and last the hand-off views. From a clean checkout of an earlier flow it took five hours here (302 minutes, most of them in the two detailed routes and the top's sign-off run); in the fourth pass the partition took 55 minutes and the top about 105 minutes from synthesis through its first ECO |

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
