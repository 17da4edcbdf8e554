# The LEF and one corner's max and min Liberty models of cnr read back as a top level reads them, against the timing summary.
# CNR_VIEW_LEF, CNR_VIEW_LIB (max), CNR_VIEW_MIN_LIB and CNR_VIEW_SUMMARY name the views, CNR_VIEW_CORNER is SS or FF,
# CNR_TOP_NETLIST the top.

set corner $::env(CNR_VIEW_CORNER)
set tolerance 1.0
set failures 0

proc verdict {name passed detail} {
  upvar #0 failures failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name $detail"
  if {!$passed} {
    incr failures
  }
}

# Func section of the summary at this corner: port groups and reference arrivals
set source [open $::env(CNR_VIEW_SUMMARY)]
set lines [split [read $source] \n]
close $source
set section 0
set groups {}
set references {}
foreach line $lines {
  if {[regexp {^(\S+) mode at (\S+),} $line -> mode at]} {
    set section [expr {$mode eq "func" && $at eq $corner}]
    continue
  }
  if {!$section} {
    continue
  }
  if {[regexp {^(\S+)\s+(input|output)\s+(\d+)\s+(\S+)\s+(\S+)\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+(\d+)/(\d+)$} $line \
         -> group direction ports clock budget setup hold setup_timed hold_timed]} {
    dict set groups $group [dict create direction $direction ports $ports clock $clock budget $budget \
      setup $setup hold $hold setup_timed $setup_timed hold_timed $hold_timed]
  } elseif {[regexp {^reference (\S+)\s+(\S+) late (\S+) early (\S+)$} $line -> clock pin late early]} {
    dict set references $clock [list $late $early]
  }
}
if {[dict size $groups] == 0 || [dict size $references] != 2} {
  error "$::env(CNR_VIEW_SUMMARY) has no func section at $corner with port groups and two reference lines"
}

# Views as the top reads them
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(CNR_VIEW_LEF)
read_liberty -max $::env(CNR_VIEW_LIB)
read_liberty -min $::env(CNR_VIEW_MIN_LIB)
read_verilog $::env(CNR_TOP_NETLIST)
link_design cnr_top

# Abstract: a block whose signal pins are the model's, power on M9 alone
set master [[ord::get_db] findMaster cnr]
set signal_pins {}
set power_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set power_layers [[$box getTechLayer] getName] 1
      }
    }
  } else {
    lappend signal_pins [$mterm getName]
  }
}
set source [open $::env(CNR_VIEW_LIB)]
set model_pins {}
foreach {-> name} [regexp -all -inline {pin\("([^"]+)"\)} [read $source]] {
  if {$name ni {VDD VSS}} {
    lappend model_pins $name
  }
}
close $source
set only_lef [lmap pin $signal_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
set only_model [lmap pin $model_pins {expr {$pin in $signal_pins ? [continue] : $pin}}]
verdict lef/block [expr {[$master getType] eq "BLOCK"}] \
  "[$master getName] [$master getType], [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
verdict lef/pins [expr {[llength $only_lef] == 0 && [llength $only_model] == 0}] \
  "[llength $signal_pins] signal pins, LEF alone [lrange $only_lef 0 4], model alone [lrange $only_model 0 4]"
verdict lef/power [expr {[dict keys $power_layers] eq "M9"}] "power pin layers [dict keys $power_layers]"
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
verdict lef/obstructions [expr {![dict exists $obstructed M9] && [dict exists $obstructed M1] && [dict exists $obstructed M8]}] \
  "on [lsort [dict keys $obstructed]]"

# The min model is the max model with only its clock-to-output values moved
proc model_outline {file} {
  set source [open $file]
  set text [read $source]
  close $source
  set kept {}
  set kind ""
  set table ""
  set tables 0
  foreach line [split $text \n] {
    if {[regexp {^(/\*|library \()} $line]} {
      continue
    }
    regexp {^\s+timing_type : (\S+);$} $line -> kind
    regexp {^\s+(\w+)\(\S*\) \{$} $line -> table
    if {$kind eq "rising_edge" && $table in {cell_rise cell_fall} && [regexp {^\s+values\(} $line]} {
      set line "$table values"
      incr tables
    }
    lappend kept $line
  }
  return [list $kept $tables]
}
lassign [model_outline $::env(CNR_VIEW_LIB)] max_outline max_tables
lassign [model_outline $::env(CNR_VIEW_MIN_LIB)] min_outline min_tables
set differing [llength [lmap max_line $max_outline min_line $min_outline {expr {$max_line eq $min_line ? [continue] : 1}}]]
verdict model/min_pairing [expr {$differing == 0 && $max_tables == $min_tables && $max_tables > 0}] \
  "[llength $min_outline] lines against [llength $max_outline], $differing differ outside $min_tables and $max_tables clock-to-output tables"

# Arcs of the models, by the block pin they end at. A clock-to-output arc
# reads the max model for the late delays and the min model for the early ones.
set inst [get_cells u_cnr]
set arcs {}
set edges [concat {*}[get_timing_edges -of_objects $inst]]
foreach edge $edges {
  set role [$edge role]
  set kind [dict get {setup setup hold hold {Reg Clk to Q} output} $role]
  set name [get_property [$edge to_pin] lib_pin_name]
  set from [get_full_name [$edge from_pin]]
  dict lappend arcs $name [list $kind $from [get_property $edge delay_max_rise]]
  if {$kind eq "output"} {
    dict lappend arcs $name [list output_min $from [get_property $edge delay_min_rise]]
    dict lappend arcs $name [list output_order $from [expr {[get_property $edge delay_max_rise] - [get_property $edge delay_min_rise]}] \
      [expr {[get_property $edge delay_max_fall] - [get_property $edge delay_min_fall]}]]
  }
}
puts "model arcs: [dict size $arcs] pins, [llength $edges] arcs"

# Top constraints. Each budget counts from the clock arrival at its reference
# register, which the model leaves inside, so the top adds it to the budget.
# Like OpenSTA with a reference pin, a setup check takes the late arrival and
# a hold check the early one. Both are nominal, as the model is.
# The clocks are propagated, as at a top with its tree built. With ideal
# clocks OpenSTA takes the model's clock tree path (the block's insertion)
# out of every arc.
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_load 4 [all_outputs]

set patterns {
  s_axis_in      {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}
  s_axis_tready  {s_axis_tready}
  m_axis_out     {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}
  m_axis_tready  {m_axis_tready}
  ring_in        {ring_in_valid ring_in_data[*]}
  ring_out       {ring_out_valid ring_out_data[*]}
  scan_in_clk    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
  scan_in_ring   {scan_in[8]}
  scan_out_clk   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  scan_out_ring  {scan_out[8]}
  rst_n          {rst_n}
  ring_rst_n     {ring_rst_n}
}
foreach {group names} $patterns {
  if {![dict exists $groups $group]} {
    verdict $group/summary 0 "no line for $group in the summary"
    continue
  }
  set clock [dict get $groups $group clock]
  set budget [dict get $groups $group budget]
  set ports [get_ports $names]
  if {$clock eq "async"} {
    continue
  }
  lassign [dict get $references $clock] late early
  if {[dict get $groups $group direction] eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
    set_input_delay -clock $clock -min $early $ports
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
    set_output_delay -clock $clock -min [expr {-$early}] $ports
  }
}

# Worst slack of the paths from an input or to an output, as the summary takes it
proc port_slack {port direction side} {
  set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $side -group_path_count 1]
  set worst INF
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each group: arcs against the ports the block times, slack against the block's
foreach {group names} $patterns {
  if {![dict exists $groups $group]} {
    continue
  }
  set expected [dict get $groups $group]
  set ports [get_ports $names]
  set direction [dict get $expected direction]
  verdict $group/ports [expr {[llength $ports] == [dict get $expected ports]}] \
    "[llength $ports] ports at the top, [dict get $expected ports] in the summary"

  set values {setup {} hold {} output {} output_min {} output_order {}}
  set setup_worst ""
  set hold_worst ""
  foreach port $ports {
    set name [get_full_name $port]
    if {[dict exists $arcs $name]} {
      foreach arc [dict get $arcs $name] {
        dict lappend values [lindex $arc 0] {*}[lrange $arc 2 end]
      }
    }
    set setup [port_slack $port $direction max]
    set hold [port_slack $port $direction min]
    if {$setup ne "INF" && ($setup_worst eq "" || $setup < $setup_worst)} {
      set setup_worst $setup
    }
    if {$hold ne "INF" && ($hold_worst eq "" || $hold < $hold_worst)} {
      set hold_worst $hold
    }
  }
  if {$direction eq "input"} {
    set kinds {setup setup_timed hold hold_timed}
  } else {
    set kinds {output setup_timed}
  }
  foreach {kind timed} $kinds {
    set found [lsort -real [dict get $values $kind]]
    set range [expr {[llength $found] ? [format ", %.1f to %.1f ps" [lindex $found 0] [lindex $found end]] : ""}]
    verdict $group/${kind}_arcs [expr {[llength $found] == [dict get $expected $timed]}] \
      "[llength $found] $kind arcs$range, [dict get $expected $timed] ports timed in the block"
  }
  # OpenSTA takes the max model's arc where the min model has none (STA-1111),
  # so the min arcs are counted by model/min_pairing
  if {$direction eq "output"} {
    set early [lsort -real [dict get $values output_min]]
    set gaps [lsort -real [dict get $values output_order]]
    set range none
    if {[llength $gaps]} {
      set range [format "%.1f to %.1f ps, min arcs %.1f to %.1f ps" [lindex $gaps 0] [lindex $gaps end] [lindex $early 0] [lindex $early end]]
    }
    verdict $group/output_order [expr {[llength $gaps] > 0 && [lindex $gaps 0] >= 0}] \
      "max less min arc, rise and fall, $range"
  }

  # The model turns an asynchronous bound into an ordinary setup arc, so only its arcs are compared
  if {[dict get $expected clock] eq "async"} {
    continue
  }
  foreach {check worst} [list setup $setup_worst hold $hold_worst] {
    set block [dict get $expected $check]
    if {$block eq "none" && $worst eq ""} {
      verdict $group/${check}_slack 1 "untimed at the top and in the block"
      continue
    }
    if {$block eq "none" || $worst eq ""} {
      verdict $group/${check}_slack 0 "top [expr {$worst eq {} ? {untimed} : $worst}], block $block"
      continue
    }
    set difference [expr {$worst - $block}]
    verdict $group/${check}_slack [expr {abs($difference) <= $tolerance}] \
      [format "top %.1f ps, block %.1f ps nominal, difference %+.1f ps (at most %.1f)" $worst $block $difference $tolerance]
  }
}

# A port-to-register check through the model for the first port of each group
foreach {group names} $patterns {
  set port [lindex [get_ports $names] 0]
  puts "port-to-register check of [get_full_name $port]:"
  report_checks -through [get_pins u_cnr/[get_full_name $port]] -path_delay min_max -format end
}

puts "VIEWS READ BACK [expr {$failures ? {FAIL} : {PASS}}] at $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
