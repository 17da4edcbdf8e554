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
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "the ring reset pin, asserted and released through its two-flop synchronizer, so that every ring flop takes it on the same ring_clk edge"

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

# Registers that synthesis merged or removed, so that what they feed rests on
# the rtl check's random runs
[[retimed]]
registers = ["u_filter.g_lane[2].u_lane.weight_sum[0]", "u_filter.g_lane[2].u_lane.v_sum[0]", "u_filter.g_lane[4].u_lane.weight_sum[0]", "u_filter.g_lane[4].u_lane.v_sum[0]", "u_filter.g_lane[6].u_lane.weight_sum[0]", "u_filter.g_lane[6].u_lane.v_sum[0]", "u_filter.g_total[2].reduced[0]"]
reason = "bit 0 of a lane's weight, U and V products is the same AND of the lowest exp and spatial bits from the third cycle on, so Yosys merges the three registers, and the tree sums of those bits with them"

[[retimed]]
registers = ["u_scheduler.u_level0_sequencer.pass_edge_right[0]", "u_scheduler.u_level0_sequencer.pass_edge_right[1]", "u_scheduler.u_level0_sequencer.pass_edge_inner[1]"]
reason = "a level-0 pass has a multiple of four job columns, so the low bits of its edge columns load a constant, and Yosys drops them as constant registers"

[[retimed]]
registers = ["u_window.level0_window[0]", "u_window.level0_window[1]", "u_window.level0_window[2]", "u_window.level0_window[3]", "u_window.level0_window[4]", "u_window.level0_window[5]", "u_window.level0_window[6]", "u_window.level0_window[7]", "u_window.level0_window[8]", "u_window.level0_window[9]", "u_decimator.position_col[0]", "u_decimator.position_col[1]", "u_decimator.position_col[2]"]
reason = "no output depends on them, since the anchors never select row 0 of window column 0 and the decimator's row-end test ignores the low three column bits, so synthesis removes them"

# Hand-off views kept in views/, as make do-views writes them (make keep-views copies them)
[[rebuilt]]
committed = "views/cnr.lef"
built = "build/flow/views/cnr.lef"

[[rebuilt]]
committed = "views/cnr_ss.lib"
built = "build/flow/views/cnr_ss.lib"

[[rebuilt]]
committed = "views/cnr_ff.lib"
built = "build/flow/views/cnr_ff.lib"

[[rebuilt]]
committed = "views/cnr_ss_min.lib"
built = "build/flow/views/cnr_ss_min.lib"

[[rebuilt]]
committed = "views/cnr_ff_min.lib"
built = "build/flow/views/cnr_ff_min.lib"

[[rebuilt]]
committed = "views/cnr_timing.txt"
built = "build/flow/views/cnr_timing.txt"
