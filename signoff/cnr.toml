# Sign-off of cnr: the locked limits, this implementation's files, modes and scan

include = "signoff/cnr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/cnr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cnr/base/6_final.odb"
gds = "build/flow/results/asap7/cnr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cnr_shift.sdc"]

# Scan ports have no budget of their own: 40% of their clock's period lies outside
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_pct = [0, 40]

# Shift mode keeps the functional budgets as written
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Every port, clocks included, is driven and loaded alike
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
