# Band slice sign-off
include = "signoff/band_slice.limits.toml"
design = "designs/band_slice.json"

[files]
synth = "build/band_slice/results/asap7/band_slice/base/1_2_yosys.v"
odb = "build/band_slice/results/asap7/band_slice/base/6_final.odb"
gds = "build/band_slice/results/asap7/band_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/band_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/band_slice.sdc"]

# Port budgets: half of the core period on each side of a path between the
# top and a slice, and the specification's 2 ns in shift.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# SRAM power for the drop
# Liberty charges each macro 1.345 pJ an edge (3.3 mW clocked every cycle), and the wrappers gate the
# clock, so a capture macro read in half the sweep's cycles counts 1.65 mW. Each master gets the rest of
# the specification's full-access figure scaled to its busiest instance: a capture macro at 50% of 7 mW
# is 3.5 mW, and the accumulator at 8 accesses in 512 cycles is 1.6% of 4 mW.
[power]
macro_mw.fakeram_256x128 = 1.85
macro_mw.fakeram_256x64 = 0.01
