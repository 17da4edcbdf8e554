# Clock gates with many sinks are split by location before the tree is built.
# A gate that drives a thousand table flops needs a subtree of its own, whose
# delay the tree builder can only match by delaying every other register, so
# each copy of the gate takes a compact group of at most this many sinks.
set sinks_per_gate $::env(CNR_GATE_SINKS)
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set block [ord::get_db_block]

proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set location [[$iterm getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set count [llength $iterms]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set added 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  # The RTL's gate is the smallest, and every gate drives its sinks directly
  $gate swapMaster $gate_master
  set groups [expr {([llength $sinks] + $sinks_per_gate - 1) / $sinks_per_gate}]
  if {$groups < 2} {
    continue
  }

  # Columns of sinks by x, each cut into groups by y
  set columns [expr {max(1, int(round(sqrt($groups))))}]
  set per_column [expr {([llength $sinks] + $columns - 1) / $columns}]
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $sinks]
  set parts {}
  for {set start 0} {$start < [llength $by_x]} {incr start $per_column} {
    set column [lrange $by_x $start [expr {$start + $per_column - 1}]]
    set by_y [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
    }}} $column]
    for {set first 0} {$first < [llength $by_y]} {incr first $sinks_per_gate} {
      lappend parts [lrange $by_y $first [expr {$first + $sinks_per_gate - 1}]]
    }
  }

  # The first group stays on the original gate
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  place_at_centre $gate [lindex $parts 0]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set name "[$gate getName]_split$index"
    set copy [odb::dbInst_create $block $gate_master $name]
    [$copy findITerm CLK] connect $clock_net
    [$copy findITerm ENA] connect $enable_net
    [$copy findITerm SE] connect $test_net
    set net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $copy $part
    incr added
  }
}
utl::info FLW 933 "clock gates: $added copies added for groups of at most $sinks_per_gate sinks"
