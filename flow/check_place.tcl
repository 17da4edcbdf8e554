# CI checks of the placed database in the mode CNR_MODE, reported under CNR_CHECKS.
# CNR_SDC may name another SDC in place of the mode's.

set mode $::env(CNR_MODE)
set report_dir $::env(CNR_CHECKS)
file mkdir $report_dir
set verdicts [open $report_dir/place_$mode.txt w]
set failures 0

proc verdict {name passed detail} {
  upvar verdicts verdicts failures failures
  puts $verdicts "[expr {$passed ? {PASS} : {FAIL}}] $name $detail"
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name $detail"
  if {!$passed} {
    incr failures
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CNR_PLACED)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Constraints, with every warning kept
set sdc constraints/cnr_$mode.sdc
if {[info exists ::env(CNR_SDC)]} {
  set sdc $::env(CNR_SDC)
}
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
verdict sdc_matches [expr {[llength $unmatched] == 0}] "[llength $unmatched] constraints match nothing [join $unmatched {; }]"

# Endpoints held constant by case analysis, such as the scan enables in
# functional mode, are not timed and need no constraint
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set listed [utl::teeStringEnd]
set unconstrained {}
foreach line [split $listed \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::get_port_pin [sta::find_port $name]]
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  # A synchronizer's first stage behind an asynchronous input is timed by the
  # input's set_max_delay alone, which check_setup does not count
  if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in
# shift mode the registers behind the gates are untimed here. Sign-off times them,
# and its early run judges that mode.
if {$mode eq "func"} {
  verdict unconstrained_endpoints [expr {[llength $unconstrained] == 0}] \
    "[llength $unconstrained] endpoints [lrange $unconstrained 0 9]"
} else {
  puts $verdicts "NOTE unconstrained_endpoints [llength $unconstrained] behind clock gates held open, left to sign-off"
}

utl::teeStringBegin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set problems [string trim [utl::teeStringEnd]]
verdict clocks_and_loops [expr {$problems eq ""}] [lindex [split $problems \n] 0]

# The database checks below are the same in both modes, and the grid check
# takes minutes, so only the functional session runs them
if {$mode ne "func"} {
  puts $verdicts "DONE $failures failed"
  close $verdicts
  return
}

# Macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend bad "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend bad "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$box xMax] > [$near xMin]
        && [$box yMin] < [$near yMax] && [$box yMax] > [$near yMin]} {
      lappend bad "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $macros] == 6 && [llength $bad] == 0}] "[llength $macros] macros [join $bad {; }]"

utl::teeStringBegin
set illegal [catch {check_placement -verbose} message]
set placement [utl::teeStringEnd]
verdict placement [expr {!$illegal}] [lindex [split [string trim "$message $placement"] \n] 0]

# Supplies: every supply pin on its net, and each net one grid
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supply_pins [expr {[llength $loose] == 0}] "[llength $loose] unconnected [lrange $loose 0 4]"
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net} message]
  verdict grid_$net [expr {!$broken}] $message
}

# Slack at placement, slow corner for setup and fast for hold
estimate_parasitics -placement
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/setup_$mode.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end \
  > $report_dir/setup_endpoints_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_$mode.rpt
puts $verdicts [format "FIGURE wns_ps %.1f" $setup_slack]
puts $verdicts [format "FIGURE tns_ps %.1f" $setup_tns]
puts $verdicts [format "FIGURE hold_ps %.1f" $hold_slack]
puts [format "worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $setup_slack $setup_tns $hold_slack]

puts $verdicts "DONE $failures failed"
close $verdicts
