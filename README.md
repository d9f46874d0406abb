# Nyssa-BMU

Nyssa-BMU is the wideband true-time-delay beam measurement unit of a sub-THz radio unit, built in ASAP7 at 1.2288 GHz. It captures one pilot symbol of a 16-chain array from a 256-bit AXI4-Stream, measures 64 beam hypotheses (16 steering angles by 4 path delays) across 2,048 subcarriers, and reports the best eight on a 64-bit AXI4-Stream at 491.52 MHz. The top level `nyssa_bmu` holds eight hardened partitions `band_slice` (`u_slice_0` to `u_slice_7`), each with four SRAM macros and eight steering lanes (`LANES` = 8).

![Top level placed](runs/nyssa_bmu_placed.png)

The picture shows the top level after placement, with the eight partitions, the notch for the FFT block at the top right, and the top's own cells in the hub and spine. It was placed on the routed partition's views, before the clock tree.

The design is **not signed off** as a whole. The partition `band_slice` passes its whole sign-off run (`SIGNOFF PASS`, 27 checks) on the layout built from commit `37e7091`, with the figures in [runs/band_slice_split.rst](runs/band_slice_split.rst) and its row of [runs/signoff.csv](runs/signoff.csv). The top level on that partition's views, at commit `0319b5f`, is placed, has its clock tree and is globally routed without overflow, within 10 ps of setup and hold ([runs/nyssa_bmu_route.rst](runs/nyssa_bmu_route.rst)). Its detailed routing, GDS and whole sign-off run are open. RTL freeze has not been declared, because the top has not been routed on the current RTL. What is closed and what is open is listed below.

## Targets and results

Each figure names the run that made it. The runs are listed in [runs/runs.csv](runs/runs.csv) with their commits, and the decisive ones have a record in `runs/`. Figures that rest on the SRAMs' abstract, typical-only models (timing through the macros, macro power and IR drop) are estimates.

| target | specification | measured | run | status |
|---|---|---|---|---|
| function | every bench run passes | 10 of 10 runs; bench, gate simulation, equivalence and RTL match pass | `signoff run signoff/band_slice.toml` at `37e7091` | closed |
| sweep | `sweep_cycles` x `LANES` <= 266,240 | 32,821 x 8 = 262,568 | bench `workload` | closed |
| coverage | 90% of lines and branches | 100% of lines (987 of 987), 99.4% of branches (532 of 535) | signoff coverage in `make ci` at `c5ed444` | closed |
| mutants | 26 of 30, 14 of 20 in control logic | partition 29 of 30 and 17 of 20 (cases of `6f6a6b8`); top 28 of 30 and 17 of 20 (`c5ed444`); survivors listed with reasons in [doc/verification.rst](doc/verification.rst) | signoff mutants | closed |
| cells, partition | about 28,000 (locked figure 56,000) | 36,212 synthesized at `LANES` = 8, 41,394 placed after routing | band_slice flow, signoff size | recorded |
| cells, top | about 13,000 (locked figure 26,000) | 37,967 placed with scan, the tree and 8,873 hold buffers after global routing (`0319b5f`) | `nyssa_bmu_grt_next` | recorded |
| setup and hold, partition | no negative slack in any mode or corner | setup +12.7 ps (SS), hold +1.9 ps (FF) | signoff slack, band_slice, `37e7091` | closed |
| setup and hold, top | no negative slack in any mode or corner | after global routing at `0319b5f`: setup -9.7 ps (SS, three endpoints), hold -9.7 ps (FF) | `nyssa_bmu_grt_next` | open |
| slice utilization | 53% after routing | 54.5% | signoff placement, band_slice | closed |
| routing, DRC, LVS | clean | partition: 0 router violations, DRC and LVS pass; top: global routing without overflow, detailed routing not finished (stopped after two hours at 2,425 violations on the previous RTL) | signoff, band_slice; `nyssa_bmu` flow | closed for the partition |
| IR drop | 0.4% a slice, 2.0% at the top | partition 0.195% on VDD with `macro_mw` (estimate); top not run | signoff ir, band_slice | closed for the partition |
| clock gating | 95% of flops behind a gate, flat | 99.6% flat (partition alone 51.2%, top alone 96.5%) on placed databases | `scripts/clock_gating.py` | open: final netlists |
| SLVT | at most 32% of cells | 0% (no SLVT cell is used) on placed databases | `scripts/vt_share.py` | open: final netlists |
| idle power | at most 15% of full load | 0.69% (routed partition of `5a4fd1e` under the top after its tree, TT) | `make activity`, [doc/power.rst](doc/power.rst) | open: routed levels of one commit |
| quarter-band power | at most 35% of full load | 25.38% (same netlists) | `make activity` | open: as above |
| SRAM enables | none in idle, only on access cycles | every macro enabled and clocked only on its scheduled accesses, none in idle; RTL assertions hold in every bench run | `make sram-enables`, bench | closed on the netlists of [doc/power.rst](doc/power.rst) |
| scan shift | every chain shifts | partition 4 of 4 chains; top 6 of 6 chains after its tree (`cda07e8`) | `make scan-shift` | open: routed top |
| top level | whole sign-off | not run; [signoff/pending](signoff/pending) lists it | | open |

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

The test command is `make ci`. It runs the model's self-tests and the grid demo, checks that the committed cases match the generator, runs the unit benches and the four-state check, runs `signoff` on the bench, coverage and mutants, places the partition and checks it against its floorplan, synthesizes the top, and runs `signoff --early` on both levels. It ends with a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make synth-band_slice`, `floorplan-band_slice`, `place-band_slice` | the partition through placement |
| `make cts-band_slice`, `route-band_slice`, `gds-band_slice`, `views-band_slice` | the partition's back end and its hand-off views |
| `make synth-nyssa_bmu`, `floorplan-nyssa_bmu`, `place-nyssa_bmu` | the top level |
| `make early-band_slice`, `early-nyssa_bmu` | `signoff run --early` on each level |
| `make activity`, `sram-enables`, `scan-shift` | the netlist simulations of [doc/power.rst](doc/power.rst) |
| `make check-band_slice` | `scripts/check_floorplan.py` on the placed partition |
| `make signoff` | both levels to GDS with the partition's views between them, `signoff run` on each level, then the project's own checks (`scripts/signoff.sh`): flat timing, the flat clock report, the four-state check, scan shift, utilization and channels (`scripts/check_channels.py`), clock gating, SRAM enables and the SLVT share; not yet run end to end, since the top has not reached GDS |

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
