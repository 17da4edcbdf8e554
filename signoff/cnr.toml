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

# Crossings between the pixel and ring domains, as the specification's table set and ring node describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_request", "u_table_set.commit_ack", "u_table_set.mismatch_count_gray", "u_table_set.reset_values"]
reason = "commit handshake levels, the Gray-coded mismatch count and the reset-values flag, each through a two-flop cnr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow_tables", "u_ring_node.width_div8", "u_ring_node.height_div8"]
to = ["u_table_set.tables_even", "u_table_set.tables_odd"]
reason = "the ring node holds the shadow still while its commit request is high, and the table set loads a copy only when the synchronized request is high"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "the pixel reset pin, asserted and released through its two-flop synchronizer, so that the stream ports it gates change only after a clk edge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "the ring reset pin, asserted asynchronously and released through its two-flop synchronizer"

# Beat bits 31:30 are zero in both streams
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "the specification packs zeros in bits 31:30 of an input beat, and the block ignores them"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "the specification packs zeros in bits 31:30 of an output beat"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
