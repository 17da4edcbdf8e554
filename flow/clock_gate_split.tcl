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

# Groups by recursive bisection across the wider side of the sinks' box.
# Columns cut by count (second pass) gave some copies sinks 45 um apart in
# the channels between SRAMs, with 100 ps of wire delay on their nets.
proc split_sinks {sinks groups} {
  if {$groups < 2} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $sinks]
  set left_groups [expr {$groups / 2}]
  set cut [expr {int(round(double([llength $sinks]) * $left_groups / $groups))}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $left_groups] \
    [split_sinks [lrange $sorted $cut end] [expr {$groups - $left_groups}]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set added 0
set widest_group 0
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

  set parts [split_sinks $sinks $groups]
  foreach part $parts {
    set xs {}
    set ys {}
    foreach iterm $part {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set widest_group [expr {max($widest_group, $span)}]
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
utl::info FLW 935 "clock gates: widest group spans [format %.1f [expr {$widest_group / double([$block getDbUnitsPerMicron])}]] um (half perimeter)"
