# Nyssa-BMU top-level sign-off
include = ["signoff/nyssa_bmu.limits.toml", "signoff/nyssa_bmu.bumps.toml"]
design = "designs/nyssa_bmu.json"
patience = 4

[files]
synth = "build/nyssa_bmu/results/asap7/nyssa_bmu/base/1_2_yosys.v"
odb = "build/nyssa_bmu/results/asap7/nyssa_bmu/base/6_final.odb"
gds = "build/nyssa_bmu/results/asap7/nyssa_bmu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nyssa_bmu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nyssa_bmu.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "band_slice"
lef = "build/band_slice/views/band_slice.lef"
gds = "build/band_slice/results/asap7/band_slice/base/6_final.gds"
lib = { slow = "build/band_slice/views/band_slice_slow.lib", fast = "build/band_slice/views/band_slice_fast.lib", typical = "build/band_slice/views/band_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "report_rst_n"]
modes = ["func"]
reason = "the two outside resets are asserted asynchronously and released through reset synchronizers"

# Report handover between core_clk and report_clk (doc/interface.rst)
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "core_alive", "report_alive"]
gated_by = ["u_report_stream.core_alive_synced", "u_report_handover.report_alive_synced"]
modes = ["func"]
reason = "the request and acknowledge toggles and each side's alive flag pass two-stage synchronizers; after a reset of its own domain each side holds its toggle until the other side has seen its alive flag low, clears the toggle, and raises the flag only after that, so the other side never sees a toggle change from a reset before the flag falls or after it rises"

[[crossing]]
scheme = "qualified"
from = ["report_power", "report_hypothesis", "report_flags", "report_number"]
to = ["u_report_stream.held_power", "u_report_stream.held_hypothesis", "u_report_stream.held_flags", "u_report_stream.held_number"]
modes = ["func"]
reason = "the core holds the report still from its request toggle until the acknowledge returns, and the report side loads it only when its synchronized request differs from its acknowledge"

# Scan ports in function: scan_en holds the chains off, so the budgets only
# keep the ports constrained.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0813]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0813]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
