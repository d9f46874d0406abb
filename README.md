# Nyssa-BMU

Nyssa-BMU is the wideband true-time-delay beam measurement unit of a sub-THz radio unit, built in ASAP7 at 1.2288 GHz. It captures one pilot symbol of a 16-chain array from a 256-bit AXI4-Stream, measures 64 beam hypotheses (16 steering angles by 4 path delays) across 2,048 subcarriers, and reports the best eight on a 64-bit AXI4-Stream at 491.52 MHz. The top level `nyssa_bmu` holds eight hardened partitions `band_slice` (`u_slice_0` to `u_slice_7`), each with four SRAM macros and eight steering lanes (`LANES` = 8).

![Top level routed](runs/nyssa_bmu_routed.png)

The picture shows the routed top level of the sixth pass: the eight partitions, the notch for the FFT block at the top right, the top's own wiring in the hub, the spine and the channels, and the lower row's capture nets on M7 straight over `u_slice_4`.

## Targets and results

Every figure below comes from the sixth pass, `make signoff SIGNOFF_RECORD=1` in an empty build folder at `5fa8620`, unless its row names another run. That run was stopped once, in the top's finishing stage, and resumed in the same build folder at `6f09eac`, which changes only `README.md`, `runs/` and `signoff/pending`, so no stage's inputs changed. The runs are listed in [runs/runs.csv](runs/runs.csv) with their commits, and the decisive ones have a record in `runs/` ([runs/nyssa_bmu_closure.rst](runs/nyssa_bmu_closure.rst), Sixth pass). Figures that rest on the SRAMs' abstract, typical-only models (timing through the macros, macro power and IR drop) are estimates. The RTL is that of `0319b5f`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| function | every bench run passes | bench 14 of 14 items and netlist simulation 20 of 20 at the top; bench, netlist simulation, equivalence and RTL match pass at both levels | signoff bench, gatesim, equiv, rtl | closed |
| sweep | `sweep_cycles` x `LANES` <= 266,240 | 32,821 x 8 = 262,568 | signoff goals | closed |
| coverage | 90% of lines and branches | top 100% of lines (987 of 987) and 99.4% of branches (532 of 535); partition 100% (571 of 571) and 99.5% (371 of 373) | signoff coverage | closed |
| mutants | 26 of 30, 14 of 20 in control logic | partition 29 of 30 and 17 of 20; top 28 of 30 and 17 of 20; survivors listed with reasons in [doc/verification.rst](doc/verification.rst) | signoff mutants | closed |
| cells, partition | about 28,000 (locked figure 56,000) | 36,212 synthesized at `LANES` = 8, 41,394 placed after routing | signoff size, placement, band_slice | recorded |
| cells, top | about 13,000 (locked figure 26,000) | 16,935 synthesized, 25,923 placed after routing (sign-off's counts); the two ECO rounds added 1,174 and 146 cells | signoff size, placement; `nyssa_bmu_pass6_eco1`, `nyssa_bmu_pass6_eco2_whole` | recorded |
| setup and hold, partition | no negative slack in any mode or corner | setup +12.7 ps (SS), hold +1.9 ps (FF) | signoff slack, band_slice | closed |
| setup and hold, top | no negative slack in any mode or corner | setup +11.9 ps (SS); hold +2.5 ps at FF in mode `func` and +0.7 ps at FF in mode `shift`; 39 of 39 slack items | signoff slack, nyssa_bmu | closed |
| flat timing | no negative slack across the hierarchy | setup -4.8 ps (SS) and hold -0.7 ps (FF), one endpoint each, with the two levels' sign-off parasitics joined at the partition ports (fifth pass: -45.0 and -4.6 ps over 3 and 27 endpoints) | `make flat-timing` | open |
| slice utilization | 53% after routing | 52.0% after placement (`3_5_place_dp` log) and 54.5% after routing (sign-off's figure), both of cells and macros over the core; every plain channel 11.88 um | flow, signoff placement, `scripts/check_channels.py` | closed |
| routing, DRC, LVS | clean | no router violation, DRC and LVS pass at both levels; the top's DRC on 493 of its 2,464 windows, which sign-off draws | signoff routing, drc, lvs | closed |
| IR drop | 0.4% a slice, 2.0% at the top | partition 0.195% on VDD; top VDD 1.27% (8.87 mV) and VSS 1.12% (7.86 mV), from the bump points of `signoff/nyssa_bmu.bumps.toml` (estimates) | signoff ir | closed |
| clocks, top | sign-off's slew and port skew limits | clock slew 46.9 ps (limit 60), port skew 24.8 ps on `core_clk` (limit 40.7) and 17.2 ps on `report_clk` at SS; 16 of 16 items | signoff clocks | closed |
| signal slew and load | sign-off's limits, 0.32 ns | no pin over at either level; the top's worst 0.2925 ns at SS | signoff electrical | closed |
| clock gating | 95% of flops behind a gate, flat | 99.6% flat (38,260 of 38,412 flops; partition alone 48.1%, top alone 97.4%) on the final databases | `scripts/clock_gating.py` | closed |
| SLVT | at most 32% of cells | 0.0% of 357,075 cells flat (no SLVT cell is used) on the final databases | `scripts/vt_share.py` | closed |
| idle power | at most 15% of full load | 2.67% on the final netlists of both levels (TT); the SRAMs' power is an estimate | `make activity`, [doc/power.rst](doc/power.rst) | closed |
| quarter-band power | at most 35% of full load | 26.89% (same netlists) | `make activity` | closed |
| SRAM enables | none in idle, only on access cycles | every macro enabled and clocked only on its access cycles in the workload, quarter and idle runs (3 of 3) on the final netlists of both levels; RTL assertions hold in every bench run | `make sram-enables`, bench | closed |
| scan shift | every chain shifts | all six top chains and the four chains of every partition, on the routed netlists | `make scan-shift` | closed |
| partition | whole sign-off | `SIGNOFF PASS band_slice`, 28 checks | signoff, band_slice | closed |
| top level | whole sign-off | `SIGNOFF PASS nyssa_bmu`, 29 checks; `runs/signoff.csv` recorded from this run (`--record`) | signoff, nyssa_bmu | closed |

## What is closed and what is open

The design is not signed off as a whole, because flat timing, one of the project's own checks, still misses by 4.8 ps of setup and 0.7 ps of hold, on one endpoint each. Each level on its own is signed off: `signoff run` ended in `SIGNOFF PASS` for `band_slice` and for `nyssa_bmu` in the sixth pass, and every other own check passes. The miss stands in [signoff/pending](signoff/pending) with its causes:

- The setup miss is an input port path, `s_axis_tdata[140]` into `u_stream_ingress.control_target`. Flat timing in `sta` sees no hardened block, so its port budget refers to the register nearest the mean latency of all registers, the partitions' included (747.9 ps at SS). The top's sign-off refers to its own registers (723.9 ps) and reads the same path at +19.2 ps.
- The hold miss is `u_slice_3/ctl_abort`, which the top reads at +7.1 ps through the partition's view. The second ECO round listed it first under its 20 ps edge uncertainty and reported all endpoints met, yet no buffer stands on that net; the cause was not found.

Flat timing has missed in four whole runs, each after a different fix ([runs/nyssa_bmu_closure.rst](runs/nyssa_bmu_closure.rst)). Fixing either miss changes the top's constraints or its ECO stage, and so reruns the top from synthesis or from its ECO. RTL freeze is declared at commit `0319b5f` (doc/specification.rst, RTL freeze).

## Release 1.0

Release 1.0 is tagged `v1.0`. Its figures are those of the sixth pass, `make signoff SIGNOFF_RECORD=1` in an empty build folder at `5fa8620`, resumed at `6f09eac`. The tagged commit differs from `5fa8620` only in `README.md`, `doc/`, `runs/`, `signoff/pending` and `scripts/integration_tables.py`, which writes a table of `doc/integration.rst`, so no stage of the flow changed; `git diff --stat 5fa8620 v1.0` shows it.

| item | result |
|---|---|
| `band_slice` | `SIGNOFF PASS`, 28 checks; `signoff run --release` `SIGNOFF PASS`, 29 checks |
| `nyssa_bmu` | `SIGNOFF PASS`, 29 checks; `signoff run --release` `SIGNOFF PASS`, 30 checks |
| hand-off views | `make handoff`, run by `make signoff`: GDS, LEF, Liberty at the slow, fast and typical corners, the final netlist, SPEF per corner and the SDC of each mode for both levels, under `build/handoff/` ([doc/integration.rst](doc/integration.rst)) |
| release runs | `signoff run --release` on the same layouts, each with its own `--out`, beside the project's own checks; the record check compared every figure with `runs/signoff.csv` |
| standing miss | flat timing, setup -4.8 ps at SS and hold -0.7 ps at FF, one endpoint each; causes above and in [signoff/pending](signoff/pending) |

### Top level, sixth pass

The sixth pass adds a second ECO round on the first round's routed and extracted database ([runs/nyssa_bmu_closure.rst](runs/nyssa_bmu_closure.rst), Sixth pass). Figures of the top, setup at SS and hold at FF:

| stage | figure | run |
|---|---|---|
| global route | 580,115 um, no overflow | `nyssa_bmu_pass6_eco1` |
| detailed route, extracted | no violation; setup -86.5 ps, hold -22.6 ps (365 endpoints), 157 slew violations | `nyssa_bmu_pass6_eco1` |
| first ECO round, extracted | 1,174 cells, 3,996 nets routed again (93 minutes on 14 threads), no router violation; setup +13.1 ps, hold -4.6 ps (4 endpoints), 1 slew violation | `nyssa_bmu_pass6_eco1` |
| second ECO round, extracted | 146 cells, 561 nets routed again (68 minutes), no router violation; setup +11.9 ps, hold +2.5 ps, no slew or load violation | `nyssa_bmu_pass6_eco2_whole` |
| sign-off | setup +11.9 ps, hold +2.5 ps (`func`) and +0.7 ps (`shift`), every check passed | signoff, nyssa_bmu |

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
| `make signoff` | both levels to GDS with the partition's views between them, `signoff run` on the partition beside the top's flow and then on the top, then the project's own checks (`scripts/signoff.sh`): flat timing, the flat clock report, the four-state check, scan shift, utilization and channels (`scripts/check_channels.py`), clock gating, SRAM enables, the SLVT share, the three activity runs and the IR maps, and last the hand-off views. The sixth pass took about ten hours of machine time here, in two sittings: the partition 75 minutes; the top from synthesis through its second ECO round 5 hours, of which the two ECO routes took 93 and 68 minutes on 14 threads; the top's finishing stage 39 minutes; the top's sign-off run 82 minutes, 81 of them in DRC; the project's own checks about 100 minutes, 61 of them in the SRAM enable runs; then the hand-off views. The partition's sign-off run goes beside the top's flow. A whole run does not fit one eight-hour session on this machine, so start it early and let it resume: each stage is redone only when its inputs change |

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
