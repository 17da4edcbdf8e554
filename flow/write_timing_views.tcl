# Timing summary of one mode at one corner, and in func mode the timing model

set mode $::env(CNR_MODE)
set corner $::env(CNR_CORNER)
set views $::env(CNR_VIEWS)
set stem $::env(CNR_VIEWS_SOURCE)
set origin $::env(CNR_VIEWS_ORIGIN)
set tag [dict get {slow ss fast ff} $corner]
set stage [string index $stem 0]

# Only this corner's Liberty. With both corners loaded, the fast model took
# the slow corner's clock-to-output, which hides hold misses at the top.
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$stem.odb

# Flat SDC of the mode: clocks, budgets and their reference registers,
# bounds on the asynchronous inputs, derates
set source [open $views/cnr_$mode.sdc]
set text [read $source]
close $source
set lines [split [string map [list "\\\n" ""] $text] \n]

set clock_ports {}
set reference_pins {}
set budgets {}
set bounds {}
set derates {}
set loads {}
foreach line $lines {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]} $line -> clock port]} {
    lappend clock_ports $port
  }
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]} \
         $line -> direction delay clock pin port]} {
    dict set budgets $port [list $clock $delay]
    if {[dict exists $reference_pins $clock] && [dict get $reference_pins $clock] ne $pin} {
      error "$clock has two reference pins in cnr_$mode.sdc"
    }
    dict set reference_pins $clock $pin
  }
  if {[regexp {^set_max_delay -ignore_clock_latency\s*-from (.*\[get_ports .*) (\S+)$} $line -> from delay]
      && ![string match {*-to *} $from]} {
    foreach {-> port} [regexp -all -inline {\[get_ports \{(\S+)\}\]} $from] {
      dict set bounds $port $delay
    }
  }
  if {[string match set_timing_derate* $line]} {
    lappend derates $line
  }
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
    dict set loads $port $load
  }
}
if {[llength $clock_ports] != 2 || [dict size $reference_pins] != 2 || [llength $derates] == 0} {
  error "cnr_$mode.sdc: expected clk and ring_clk with a reference pin each and the derates,\
    found ports {$clock_ports}, pins {$reference_pins}, [llength $derates] derates"
}

# The model counts a clock port's driving cell into every arc, and the top
# drives the clock pins from its own tree. So the clock ports' drivers are
# left out here and set again, as sign-off sets them, before the summary.
set kept {}
set clock_drivers {}
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]} $line -> port] && $port in $clock_ports} {
    lappend clock_drivers $line
    continue
  }
  lappend kept $line
}
if {[llength $clock_drivers] != [llength $clock_ports]} {
  error "found [llength $clock_drivers] driving cells for the clock ports $clock_ports"
}
set model_sdc $views/cnr_${mode}_$tag.sdc.tmp
set sdc [open $model_sdc w]
puts $sdc [join $kept \n]
close $sdc
read_sdc $model_sdc
file delete $model_sdc

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift mode. There the gates' SE pins
# are left free and scan_en is held at the flops' own SE pins.
set held_se 0
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  foreach pin [get_pins -hierarchical */SE] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $cell]} {
      set_case_analysis 1 $pin
      incr held_se
    }
  }
  if {$held_se == 0} {
    error "no scan flop SE pin found"
  }
}

# Parasitics after the constraints. A load set after the SPEF is timed
# wrongly until the SPEF is read again.
set spef $::env(RESULTS_DIR)/$stem.spef
if {$stage >= 6} {
  if {![file exists $spef]} {
    error "no parasitics: $spef is missing"
  }
  read_spef $spef
  set parasitics "extracted ($stem.spef)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement with the platform's wire RC"
}

# Port groups, each with one budget or bound
set groups {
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
set unlisted {}
foreach port [get_ports *] {
  dict set unlisted [get_full_name $port] 1
}
foreach port [concat $clock_ports {scan_en scan_mode VDD VSS}] {
  dict unset unlisted $port
}
set limits {}
foreach {group patterns} $groups {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    dict unset unlisted $name
    if {[dict exists $budgets $name]} {
      set limit [dict get $budgets $name]
    } elseif {[dict exists $bounds $name]} {
      set limit [list async [dict get $bounds $name]]
    } else {
      error "$name has neither a budget nor a bound in cnr_$mode.sdc"
    }
    if {[dict exists $limits $group] && [dict get $limits $group] ne $limit} {
      error "$group has more than one budget: [dict get $limits $group] and $limit at $name"
    }
    dict set limits $group $limit
  }
}
if {[dict size $unlisted]} {
  error "ports in no group: [dict keys $unlisted]"
}

# Worst slack of the paths from an input or to an output. The port's own
# slack property read -696 ps on an unread input, which has no path.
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

# {group {setup hold setup_timed hold_timed}}, once with the derates off and once on
proc group_slacks {groups} {
  set found {}
  foreach {group patterns} $groups {
    set worst {setup "" hold ""}
    set timed {setup 0 hold 0}
    foreach port [get_ports $patterns] {
      set direction [get_property $port direction]
      foreach {check side} {setup max hold min} {
        set slack [port_slack $port $direction $side]
        if {$slack eq "INF"} {
          continue
        }
        dict incr timed $check
        if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} {
          dict set worst $check $slack
        }
      }
    }
    set figures {}
    foreach check {setup hold} {
      lappend figures [expr {[dict get $worst $check] eq "" ? "none" : [format %.1f [dict get $worst $check]]}]
    }
    dict set found $group [concat $figures [dict get $timed setup] [dict get $timed hold]]
  }
  return $found
}

# The model's view: nominal delays, since write_timing_model leaves the OCV
# derates out, and the clock ports undriven
unset_timing_derate
sta::worst_slack_cmd max
set references {}
foreach clock [lsort [dict keys $reference_pins]] {
  set pin [get_pins [dict get $reference_pins $clock]]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend references [format "reference %-8s %s late %.1f early %.1f" $clock [get_full_name $pin] \
    [sta::time_sta_ui [$late arrival]] [sta::time_sta_ui [$early arrival]]]
}
set nominal [group_slacks $groups]

# Clock-to-output tables moved to the block's arrivals. write_timing_model
# takes each table from the port's latest arrival, which already holds the
# SDC's load on the port, and adds the driver's delay at the table's load less
# its delay at the port wire alone, so the load counts twice (12 ps late on
# m_axis_tdata[0] at SS). Each table is moved so that it reads the block's own
# arrival at the SDC's load and the model's pin capacitance, the latest in the
# max model and the earliest in the min model, and keeps the driver's slope.
proc anchored_model {model library arrivals loads} {
  set written {}
  set shifts {}
  set pin ""
  set capacitance 0
  set related ""
  set kind ""
  set table ""
  foreach line [split $model \n] {
    if {[regexp {^library \(\S+\) \{$} $line]} {
      set line "library ($library) \{"
    }
    if {[regexp {^\s+pin\("([^"]+)"\) \{$} $line -> pin]} {
      set capacitance 0
      set related ""
      set kind ""
    }
    regexp {^\s+capacitance : (\S+);$} $line -> capacitance
    regexp {^\s+related_pin : "([^"]+)";$} $line -> related
    regexp {^\s+timing_type : (\S+);$} $line -> kind
    regexp {^\s+(\w+)\(\S*\) \{$} $line -> table
    regexp {^\s+index_1\("([^"]+)"\);$} $line -> index
    if {$kind eq "rising_edge" && $table in {cell_rise cell_fall}
        && [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head values tail]} {
      set rf [string range $table 5 end]
      if {![dict exists $arrivals $pin $rf]} {
        error "$library: $pin has a $table table but no $rf arrival in the block"
      }
      lassign [dict get $arrivals $pin $rf] clock arrival
      if {$clock ne $related} {
        error "$library: $pin $rf comes from $clock in the block and from $related in the model"
      }
      set load $capacitance
      if {[dict exists $loads $pin]} {
        set load [expr {$load + [dict get $loads $pin]}]
      }

      # Straight line through the two points around the load, as STA reads a table
      set axis [lmap value [split $index ,] {string trim $value}]
      set values [split $values ,]
      set i 0
      while {$i < [llength $axis] - 2 && $load > [lindex $axis $i+1]} {
        incr i
      }
      lassign [lrange $axis $i $i+1] x0 x1
      lassign [lrange $values $i $i+1] y0 y1
      set shift [expr {$arrival - ($y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0))}]
      set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
      dict set shifts $pin $rf $shift
    }
    lappend written $line
  }
  dict for {pin edges} $arrivals {
    foreach rf [dict keys $edges] {
      if {![dict exists $shifts $pin $rf]} {
        error "$library: $pin has a $rf arrival in the block but no cell_$rf table"
      }
    }
  }
  return [list [join $written \n] $shifts]
}

if {$mode eq "func"} {
  # Latest and earliest arrival at each output, with the clock port that
  # each path starts from. They are read before write_timing_model, which
  # leaves the arrivals to be found again.
  sta::worst_slack_cmd max
  set arrivals {max {} min {}}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
        if {$path ne "NULL"} {
          dict set arrivals $side $name $rf [list [get_full_name [lindex [$path pins] end]] [sta::time_sta_ui [$path arrival]]]
        }
      }
    }
  }

  set scratch $views/cnr_$tag.lib.tmp
  write_timing_model -library_name cnr_$tag -cell_name cnr $scratch
  set source [open $scratch]
  set model [read $source]
  close $source
  file delete $scratch

  foreach {side file} [list max cnr_$tag min cnr_${tag}_min] {
    lassign [anchored_model $model $file [dict get $arrivals $side] $loads] text shifts
    set moved [concat {*}[lmap edges [dict values $shifts] {dict values $edges}]]
    set moved [lsort -real $moved]
    puts [format "%s.lib: %d clock-to-output tables moved by %.1f to %.1f ps" $file [llength $moved] \
      [lindex $moved 0] [lindex $moved end]]
    set lib [open $views/$file.lib w]
    puts $lib "/* Generated by make do-views (flow/write_timing_views.tcl) from $origin. Do not edit. */"
    puts -nonewline $lib $text
    close $lib
  }
}

# Sign-off's view: derates on, every port driven
foreach line [concat $derates $clock_drivers] {
  eval $line
}

set summary {}
lappend summary "$mode mode at [string toupper $tag], parasitics $parasitics"
if {$held_se} {
  lappend summary "scan_en held at the SE pins of $held_se scan flops, the clock gates' SE pins free"
}
lappend summary ""
lappend summary [format "%-6s %10s %10s %8s  %s" Check "Slack" "TNS" Failing "Worst endpoint"]
foreach {check side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]

  # A path end is read at once, since the next timing update frees it
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $check path"
  }
  set endpoint [get_full_name [[lindex $ends 0] pin]]
  lappend summary [format "%-6s %10.1f %10.1f %8d  %s" $check $slack $tns $failing $endpoint]
}
lappend summary ""

set signoff [group_slacks $groups]
lappend summary [format "%-14s %-9s %5s %-8s %8s %8s %8s %8s %8s %6s" Group Direction Ports Clock Budget \
  Setup Hold "Setup n" "Hold n" Timed]
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  lassign [dict get $limits $group] clock budget
  lassign [dict get $signoff $group] setup hold setup_timed hold_timed
  lassign [dict get $nominal $group] setup_nominal hold_nominal
  lappend summary [format "%-14s %-9s %5d %-8s %8.1f %8s %8s %8s %8s %6s" $group \
    [get_property [lindex $ports 0] direction] [llength $ports] $clock $budget \
    $setup $hold $setup_nominal $hold_nominal $setup_timed/$hold_timed]
}
lappend summary ""
lappend summary {*}$references
lappend summary ""

# Insertion delay and skew over every register and macro clock pin, without
# the OCV derates, as the specification's clock tree limits are measured
unset_timing_derate
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [get_cells -hierarchical *] {
  if {[string match fakeram* [get_property $inst ref_name]]} {
    set pin [$inst find_pin clk]
    dict set sinks [get_full_name $pin] $pin
  }
}
sta::worst_slack_cmd max
set arrivals {}
set unclocked 0
foreach pin [dict values $sinks] {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set clocks [get_property $pin clocks]
  if {$late eq "NULL" || $early eq "NULL" || [llength $clocks] != 1} {
    incr unclocked
    continue
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] \
    [list [sta::time_sta_ui [$late arrival]] [sta::time_sta_ui [$early arrival]] [get_full_name $pin]]
}
lappend summary [format "%-8s %6s %10s %10s %10s  %s" Clock Sinks Insertion Earliest Skew "Latest sink"]
foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    error "no sink of $clock has a clock arrival"
  }
  set latest [lindex [lsort -real -decreasing -index 0 [dict get $arrivals $clock]] 0]
  set earliest [lindex [lsort -real -index 1 [dict get $arrivals $clock]] 0]
  lappend summary [format "%-8s %6d %10.1f %10.1f %10.1f  %s" $clock [llength [dict get $arrivals $clock]] \
    [lindex $latest 0] [lindex $earliest 1] [expr {[lindex $latest 0] - [lindex $earliest 1]}] [lindex $latest 2]]
}
if {$unclocked} {
  error "$unclocked register or macro clock pins have no single clock arrival"
}

set part [open $views/timing_${mode}_$tag.txt w]
puts $part [join $summary \n]
close $part
