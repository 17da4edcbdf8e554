# Timing model and timing summary of the func mode at one corner

set corner $::env(CNR_CORNER)
set views $::env(CNR_VIEWS)
set stem $::env(CNR_VIEWS_SOURCE)
set stage [string index $stem 0]
set tag [dict get {slow ss fast ff} $corner]
set commit [expr {[info exists ::env(CNR_COMMIT)] ? $::env(CNR_COMMIT) : "unknown"}]

# Only this corner's Liberty. With both corners loaded, the fast model took
# the slow corner's clock-to-output, which hides hold misses at the top.
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$stem.odb

# The flat func SDC without the driving cell on the clock ports. The model
# would count that cell into every arc, and the top drives the clock pin
# with its own tree.
set source [open $views/cnr_func.sdc]
set lines [split [read $source] \n]
close $source
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]} $line -> port]} {
    lappend clock_ports $port
  }
}
if {[llength $clock_ports] == 0} {
  error "no clock port in $views/cnr_func.sdc"
}
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
  error "found $dropped driving cells for the clock ports $clock_ports"
}
set model_sdc $views/cnr_func_model_$tag.sdc.tmp
set sdc [open $model_sdc w]
puts $sdc [join $kept \n]
close $sdc
read_sdc $model_sdc
file delete $model_sdc

# Parasitics after the constraints. A load set after the SPEF is timed
# wrongly until the SPEF is read again.
set spef $::env(RESULTS_DIR)/$stem.spef
if {$stage >= 6} {
  if {![file exists $spef]} {
    error "no parasitics: $spef is missing"
  }
  read_spef $spef
  set parasitics "extracted, $stem.spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement with the platform's wire RC"
}

# Summary
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

set summary {}
lappend summary "cnr timing at [string toupper $tag], func mode, $stem of commit $commit"
lappend summary "Parasitics $parasitics. Constraints cnr_func.sdc, clock ports [join $clock_ports {, }] without a driving cell."
lappend summary ""
lappend summary [format "%-6s %18s %14s %18s" check "worst slack (ps)" "TNS (ps)" "failing endpoints"]
lappend summary [format "%-6s %18.1f %14.1f %18d" setup $setup_slack $setup_tns $setup_failing]
lappend summary [format "%-6s %18.1f %14.1f %18d" hold $hold_slack $hold_tns $hold_failing]
lappend summary ""

# Clock insertion from the clock ports
set propagated {}
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    lappend propagated [get_name $clock]
  }
}
lappend summary "Clocks propagated: [expr {[llength $propagated] ? [join $propagated {, }] : {none}}]"
utl::teeStringBegin
report_clock_latency -digits 1
lappend summary [string trimright [utl::teeStringEnd]]

# Timing model
write_timing_model -library_name cnr_$tag -cell_name cnr $views/cnr_$tag.lib

set text [open $views/timing_$tag.txt w]
puts $text [join $summary \n]
close $text
