# Timing of an ECO round's database, shared by the round (flow/eco.tcl) and
# by its figures after routing (flow/eco_after.tcl), which run in sessions of
# their own. The caller sets eco_database (the database in results/,
# without .odb) and eco_report_mode (w or a) before it sources this file.
# The round's notes and figures go to reports/.../CNR_ECO_OUT.rpt.

source $::env(SCRIPTS_DIR)/load.tcl

# Sign-off judges hold at TT as well, where a path can be short while SS
# and FF pass, so the ECO times all three corners
set ::env(CORNERS) {slow typical fast}
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]

set eco_out $::env(CNR_ECO_OUT)
load_design $eco_database.odb $eco_database.sdc

# The port budgets follow the built tree, as after the clock tree stage
set ::clock_tree_built 1
source $::env(CNR_FLOW_SDC)
set_propagated_clock [all_clocks]

# The database and the timing graph are read through the plain functions of
# their Tcl interfaces, not through the commands of each object. A method
# call on an instance crashed the session (signal 11 in the object command's
# dispatch) just after the hold repair, with three corners loaded.
set block [ord::get_db_block]
set eco_report [open $::env(REPORTS_DIR)/${eco_out}.rpt $eco_report_mode]

proc eco_note {text} {
  global eco_report
  puts $eco_report $text
  flush $eco_report
  puts "ECO: $text"
}

# Worst slack over the corners, in ps, and the count of slew and
# capacitance misses (the fanout count crashes this OpenSTA)
proc eco_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  eco_note [format "%-10s setup %7.1f ps  TNS %9.1f ps  hold %7.1f ps  slew %d  cap %d" \
    $label $setup $tns $hold $slew $cap]
}

# Parasitics of the detailed wires, extracted in a session of their own
# (flow/extract.tcl) with the platform's rules and read for every corner
# (the kit has one set of rules), then the figures under the given label
# and the reports reports/.../CNR_ECO_OUT_STEM_{setup,hold,electrical}.rpt.
# Port budgets count from the register whose clock arrival is nearest the
# mean at the port registers, and sign-off picks that register on the
# extracted wires. Picked before the parasitics were read, it was another
# register, and the ring inputs' hold read 11 ps better than sign-off's
# (sixth pass: +7.9 against -3.1 ps on ring_in_data[5]; picked again after
# the parasitics, -3.2 ps). So the port delays are set again here.
proc eco_timing {spef label stem} {
  global eco_out
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  uplevel #0 [list source $::env(CNR_FLOW_SDC)]
  set_propagated_clock [all_clocks]
  eco_figures $label
  report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/${eco_out}_${stem}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/${eco_out}_${stem}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/${eco_out}_${stem}_electrical.rpt
}
