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
registers = [
  "u_filter.g_lane[*].u_lane.factor_sum[0]", "u_filter.g_lane[*].u_lane.factor_sum[19]",
  "u_filter.g_lane[*].u_lane.spatial_factor[0]", "u_filter.g_lane[*].u_lane.spatial_factor[19]",
  "u_filter.g_lane[*].u_lane.weight_sum[0]", "u_filter.g_lane[*].u_lane.v_sum[0]",
  "u_filter.g_total[1].reduced[0]", "u_filter.g_total[2].reduced[0]"
]
reason = "bit 0 of a lane's spatial factors is bit 0 of its spatial weight, because 2 * chroma + 1 is odd, so Yosys merges them with spatial_delayed[0] and spatial_value[0]. Bit 0 of the weight, U and V products is then the same AND of the lowest exp and spatial bits, so u_sum[0] stands for all three and g_total[0].reduced[0] for their tree sums"

[[retimed]]
registers = ["u_scheduler.u_level0_sequencer.pass_edge_right[0]", "u_scheduler.u_level0_sequencer.pass_edge_right[1]", "u_scheduler.u_level0_sequencer.pass_edge_inner[1]"]
reason = "a level-0 pass has a multiple of four job columns, so the low bits of its edge columns load a constant, and Yosys drops them as constant registers"

[[retimed]]
registers = [
  "u_window.level0_window[0]", "u_window.level0_window[1]", "u_window.level0_window[2]",
  "u_window.level0_window[3]", "u_window.level0_window[4]", "u_window.level0_window[5]",
  "u_window.level0_window[6]", "u_window.level0_window[7]", "u_window.level0_window[8]",
  "u_window.level0_window[9]", "u_decimator.position_col[0]", "u_decimator.position_col[1]",
  "u_decimator.position_col[2]"
]
reason = "no output depends on them, since the anchors never select row 0 of window column 0 and the decimator's row-end test ignores the low three column bits, so synthesis removes them"

[[retimed]]
registers = ["u_filter.g_divider[1].u_divider.g_stage[*].g_forward.divisor_out[*]", "u_upsampler.g_divider[1].u_divider.g_stage[*].g_forward.divisor_out[*]"]
reason = "both dividers of the level filter, and both of the upsampler, take the same divisor, so Yosys keeps the divisor pipeline of g_divider[0] for the pair"

[[retimed]]
registers = [
  "u_filter.centre_chroma[0]", "u_filter.centre_chroma[1]", "u_filter.centre_chroma[2]",
  "u_filter.centre_chroma[3]", "u_filter.centre_chroma[4]", "u_filter.centre_chroma[5]",
  "u_filter.centre_chroma[6]", "u_filter.centre_chroma[7]", "u_filter.centre_chroma[8]",
  "u_filter.centre_chroma[9]", "u_filter.centre_chroma[10]", "u_filter.centre_chroma[11]",
  "u_filter.centre_chroma[12]", "u_filter.centre_chroma[13]", "u_filter.centre_chroma[14]",
  "u_filter.centre_chroma[15]", "u_filter.centre_chroma[16]", "u_filter.centre_chroma[17]",
  "u_filter.centre_chroma[18]", "u_filter.centre_chroma[19]"
]
reason = "hop 0 of the centre chroma loads the centre tap's chroma with job_valid, as every centre copy does, so Yosys merges it with bits 29:10 of centre_copy[2]"

[[retimed]]
registers = ["u_filter.g_lane[5].u_lane.spatial_weight[*]", "u_filter.g_lane[5].u_lane.spatial_delayed[*]", "u_filter.g_lane[5].u_lane.spatial_value[*]"]
reason = "lane 5 takes taps 5, 14 and 23, whose spatial classes are those of lane 1's taps 1, 10 and 19, so Yosys merges its spatial weight and both delayed copies with lane 1's"

[[retimed]]
registers = [
  "u_scheduler.u_level0_sequencer.pass_edge_right[2]",
  "u_scheduler.u_level0_sequencer.pass_edge_right[3]",
  "u_scheduler.u_level0_sequencer.pass_edge_right[4]",
  "u_scheduler.u_level0_sequencer.pass_edge_right[5]",
  "u_scheduler.u_level0_sequencer.pass_edge_right[6]",
  "u_scheduler.u_level0_sequencer.pass_edge_right[7]",
  "u_scheduler.u_level0_sequencer.pass_edge_right[8]"
]
reason = "a level-0 pass has a multiple of four job columns, so bits 2 to 8 of the right edge column (job columns minus 1) equal those of the inner one (minus 2), and Yosys keeps pass_edge_inner for both"

[[retimed]]
registers = ["coarse_request_next_quad[0]", "coarse_request_next_quad[1]", "coarse_request_next_quad[2]", "coarse_request_next_quad[3]"]
reason = "the coarse sequencer's coming_quad (the window's coarse_request_next_quad) takes bits 5:2 of the request index at either level, and coming_column, offset by 128 at level 2, holds the same bits, so Yosys keeps coming_column[5:2] for both"

[[retimed]]
registers = ["level0_pick[20]", "coarse_pick[20]"]
reason = "bits 16 and 20 of a stream's pick (choice 1 of output column 3 and choice 0 of column 4) are both set only for a job at the right edge, so Yosys keeps bit 16 for both"

[[retimed]]
registers = [
  "u_delay.last_luma_row[3]", "u_delay.last_luma_row[4]", "u_delay.last_luma_row[5]",
  "u_delay.last_luma_row[6]", "u_delay.last_luma_row[7]", "u_delay.last_luma_row[8]",
  "u_delay.last_luma_row[9]", "u_delay.last_luma_row[10]", "u_delay.last_luma_row[11]",
  "u_delay.last_luma_row[15]", "u_delay.last_luma_row[16]", "u_delay.last_luma_row[17]",
  "u_delay.last_luma_row[18]", "u_delay.last_luma_row[19]", "u_delay.last_luma_row[20]",
  "u_delay.last_luma_row[21]", "u_delay.last_luma_row[22]", "u_delay.last_luma_row[23]",
  "u_delay.end_column[3]", "u_delay.end_column[4]", "u_delay.end_column[5]",
  "u_delay.end_column[6]", "u_delay.end_column[7]", "u_delay.end_column[8]",
  "u_delay.end_column[12]", "u_delay.end_column[13]", "u_delay.end_column[14]",
  "u_delay.end_column[15]", "u_delay.end_column[16]", "u_delay.end_column[17]",
  "u_delay.last_column[2]", "u_delay.last_column[3]", "u_delay.last_column[4]",
  "u_delay.last_column[5]", "u_delay.last_column[6]", "u_delay.last_column[11]",
  "u_delay.last_column[12]", "u_delay.last_column[13]", "u_delay.last_column[14]",
  "u_delay.last_column[15]", "u_delay.last_site[8]", "u_delay.last_site[17]",
  "u_output.second_last_column[3]", "u_output.second_last_column[4]",
  "u_output.second_last_column[5]", "u_output.second_last_column[6]",
  "u_output.second_last_column[7]", "u_output.second_last_column[8]",
  "u_output.second_last_column[9]", "u_output.second_last_column[13]",
  "u_output.second_last_column[14]", "u_output.second_last_column[15]",
  "u_output.second_last_column[16]", "u_output.second_last_column[17]",
  "u_output.second_last_column[18]", "u_output.second_last_column[19]",
  "u_output.second_last_row[3]", "u_output.second_last_row[4]", "u_output.second_last_row[5]",
  "u_output.second_last_row[6]", "u_output.second_last_row[7]", "u_output.second_last_row[8]",
  "u_output.second_last_row[9]", "u_output.second_last_row[10]", "u_output.second_last_row[11]",
  "u_output.second_last_row[12]", "u_output.second_last_row[16]", "u_output.second_last_row[17]",
  "u_output.second_last_row[18]", "u_output.second_last_row[19]", "u_output.second_last_row[20]",
  "u_output.second_last_row[21]", "u_output.second_last_row[22]", "u_output.second_last_row[23]",
  "u_output.second_last_row[24]", "u_output.second_last_row[25]"
]
reason = "above their constant low bits, these frame limits of each table copy hold width_div8 minus 1 or height_div8 minus 1, so Yosys keeps one register per bit in u_delay.last_site, last_column and last_row"

[[retimed]]
registers = ["u_delay.u_anchor2_reader.last_column[8]"]
reason = "the level-2 anchor reader's last column is width_div8 minus 1 in nine bits, and width_div8 is below 128, so bits 8 and 7 are equal and Yosys keeps bit 7"

[[retimed]]
registers = ["u_delay.u_guide_reader.frame_words[*]", "u_delay.u_anchor1_reader.frame_words[*]", "u_delay.u_anchor2_reader.frame_words[*]"]
reason = "each luma reader loads frame_words and step_words (pair words times PAIR_STEP) from the same pair words in the same cycles, so Yosys keeps the step_words bits for both"

[[retimed]]
registers = ["u_upsampler.level_delay[*]"]
reason = "the coarse store drives the upsampler's tag bit 0 and its job level from the same inverted up_from_r0, so Yosys keeps tag_delay bit 0 for level_delay at every stage"

[[retimed]]
registers = ["u_upsampler.parity_delay[4]"]
reason = "parity_delay[4] loads parity_delay[3], as the eight kept lookup_parity copies do, so Yosys merges it with them"

[[retimed]]
registers = [
  "u_upsampler.spatial[4]", "u_upsampler.spatial[8]", "u_upsampler.spatial[12]",
  "u_upsampler.spatial[16]", "u_upsampler.spatial[17]", "u_upsampler.spatial[20]",
  "u_upsampler.spatial[21]", "u_upsampler.spatial[24]", "u_upsampler.spatial[25]",
  "u_upsampler.spatial[26]", "u_upsampler.spatial[27]", "u_upsampler.spatial[28]",
  "u_upsampler.spatial[29]", "u_upsampler.spatial[30]", "u_upsampler.spatial[31]"
]
reason = "bit 0 of every support's first-stage spatial weight is the inverse of row_odd, so Yosys keeps spatial[0] for bits 4, 8 and 12. Stage 3 of the spatial weights equals the kept weight copies of channel 0 (g_factor_channel[0].g_factor[*].weight), which stand in for it"

[[retimed]]
registers = [
  "u_upsampler.g_factor_channel[0].g_factor[*].low[0]", "u_upsampler.spatial_factor[0]",
  "u_upsampler.spatial_factor[15]", "u_upsampler.spatial_factor[30]",
  "u_upsampler.spatial_factor[45]"
]
reason = "bit 0 of 2 * chroma + 1 is 1, so bit 0 of channel 0's spatial factor is bit 0 of its spatial weight, and Yosys merges low[0] and spatial_factor bit 0 with bit 0 of that support's weight at stages 4 and 5"

[[retimed]]
registers = ["u_upsampler.beta[0]"]
reason = "bit 0 of 256 minus beta is bit 0 of beta, so Yosys merges beta[0] with beta_complement[0]"

[[retimed]]
registers = ["u_input.counted_parity"]
reason = "counted_parity and frame_parity both load next_parity every cycle, so Yosys keeps frame_parity for both"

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
