# Clock insertion delay and skew of cnr at the slow corner, over every sink of each clock.
# CNR_TREE_ODB names the database, CNR_TREE_SDC its constraints, CNR_TREE_SPEF may name parasitics.

set max_insertion 350.0
set max_skew 80.0
set max_port_loads 4
set worst_listed 8
set failures 0

proc verdict {name passed detail} {
  upvar #0 failures failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name $detail"
  if {!$passed} {
    incr failures
  }
}

set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7

# Slow corner Liberty, all three flavours, and the two macros. The kit's
# SIMPLE files give timing groups on output ports, which STA ignores.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    if {[llength $files] != 1} {
      error "expected one SS Liberty file for $group $vt, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(CNR_TREE_ODB)
read_sdc $::env(CNR_TREE_SDC)
set block [ord::get_db_block]

# The flow's SDC after the tree may leave the clocks ideal, as ORFS
# propagates them when it loads a stage. Whether a tree was built is judged
# from the netlist below.
foreach clock {clk ring_clk} {
  set sdc_mode($clock) [expr {[get_property [get_clocks $clock] is_propagated] ? {propagated} : {ideal}}]
}
set_propagated_clock [all_clocks]

# Insertion delay is judged without the OCV derates of the constraints
unset_timing_derate

# Parasitics: the flow's extraction, else our own extraction of the routed
# wires, else an estimate from placement
set spef [file rootname $::env(CNR_TREE_ODB)].spef
if {[info exists ::env(CNR_TREE_SPEF)]} {
  set spef $::env(CNR_TREE_SPEF)
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted here by OpenRCX from the routed wires, as no SPEF was found at $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement with the platform's wire RC, as the database has no routing and no SPEF was found at $spef"
}
puts "parasitics: $parasitics"
puts "corner: slow Liberty only, nominal (no OCV derate)"

# Sinks: every flop clock pin and every macro clock pin
set sinks {}
set macro_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [get_pins -quiet [$inst getName]/clk]
    if {[llength $pin] != 1} {
      error "macro [$inst getName] has no clk pin"
    }
    lappend sinks $pin
    lappend macro_sinks [get_full_name $pin]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend sinks [get_pins [$inst getName]/CLK]
  }
}

# Any register clock pin that STA knows and the list above misses is added too
set listed {}
foreach pin $sinks {
  dict set listed [get_full_name $pin] 1
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $listed [get_full_name $pin]]} {
    puts "note: register clock pin [get_full_name $pin] of [get_property [get_cells -of_objects $pin] ref_name] added"
    lappend sinks $pin
  }
}

# Late and early arrival of the rising clock edge at each sink, and the
# buffers and inverters on its way from the port. Skew is taken from the
# earliest early arrival to the latest late one, as report_clock_latency does.
report_checks -path_delay max -group_path_count 1 > /dev/null
set unreached {}
set arrivals [dict create]
set unbuffered [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set clocks [get_property $pin clocks]
  if {$path eq "NULL" || $early eq "NULL" || [llength $clocks] != 1} {
    lappend unreached "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  dict lappend arrivals $clock [list [sta::time_sta_ui [$path arrival]] [sta::time_sta_ui [$early arrival]] $name]
  set buffers 0
  foreach step [$path pins] {
    if {![$step is_top_level_port] && [get_property $step direction] eq "output"
        && [regexp {^(BUF|INV|HB)} [get_property [$step instance] ref_name]]} {
      incr buffers
    }
  }
  if {$buffers == 0} {
    dict lappend unbuffered $clock $name
  }
}
verdict sinks_reached [expr {[llength $unreached] == 0}] \
  "[expr {[llength $sinks] - [llength $unreached]}] of [llength $sinks] sinks reached by one clock [lrange $unreached 0 4]"

# Tree built: the clock port drives a root buffer rather than the sinks, and
# every sink has at least one buffer between itself and the port
foreach clock {clk ring_clk} {
  set port_loads 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    incr port_loads [$iterm isInputSignal]
  }
  set bare [expr {[dict exists $unbuffered $clock] ? [llength [dict get $unbuffered $clock]] : 0}]
  set built [expr {$port_loads <= $max_port_loads && $bare == 0}]
  set detail "port net drives $port_loads pins, $bare sinks without a buffer from the port, $sdc_mode($clock) in the SDC"
  if {$bare} {
    append detail " [lrange [dict get $unbuffered $clock] 0 2]"
  }
  if {$clock eq "clk"} {
    verdict clock_tree_built/$clock $built $detail
  } else {
    puts "INFO clock_tree_built/$clock [expr {$built ? {yes} : {no}}], $detail"
  }
}

# Insertion and skew
foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    verdict sinks/$clock 0 "no sink reached"
    continue
  }
  set by_late [lsort -real -decreasing -index 0 [dict get $arrivals $clock]]
  set by_early [lsort -real -index 1 [dict get $arrivals $clock]]
  set latest [lindex $by_late 0]
  set earliest [lindex $by_early 0]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 1]}]
  set figures [format "%d sinks, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
    [llength $by_late] $insertion [lindex $latest 2] [lindex $earliest 1] [lindex $earliest 2] $skew]
  if {$clock eq "clk"} {
    verdict insertion/$clock [expr {$insertion <= $max_insertion}] "$figures, limit $max_insertion ps"
    verdict skew/$clock [expr {$skew <= $max_skew}] [format "%.1f ps, limit %.1f ps" $skew $max_skew]
  } else {
    puts "INFO $clock $figures"
  }
  puts [format "FIGURE %s_insertion_ps %.1f" $clock $insertion]
  puts [format "FIGURE %s_skew_ps %.1f" $clock $skew]

  puts "latest sinks of $clock, late arrival:"
  foreach entry [lrange $by_late 0 [expr {$worst_listed - 1}]] {
    puts [format "  %7.1f ps  %s" [lindex $entry 0] [lindex $entry 2]]
  }
  puts "earliest sinks of $clock, early arrival:"
  foreach entry [lrange $by_early 0 [expr {$worst_listed - 1}]] {
    puts [format "  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 2]]
  }
}

# The six SRAM clock pins belong to clk's tree
set macro_clk 0
puts "SRAM clock pins:"
foreach entry [expr {[dict exists $arrivals clk] ? [dict get $arrivals clk] : {}}] {
  if {[lindex $entry 2] in $macro_sinks} {
    puts [format "  %7.1f ps late, %7.1f ps early  %s" {*}$entry]
    incr macro_clk
  }
}
verdict sram_clock_pins [expr {$macro_clk == 6 && [llength $macro_sinks] == 6}] "$macro_clk of [llength $macro_sinks] macro clock pins on clk, 6 expected"

puts "CLOCK TREE [expr {$failures ? {FAIL} : {PASS}}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
