# Scan chains stitched by location after global placement

set block [ord::get_db_block]

# Clock port of a flop, traced back through clock gates and buffers
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc location {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain runs down the west half of its stripe and back up the east half,
# so both its ends lie near its pins on the north edge
proc stripe_order {flops} {
  set by_x [lsort -integer -command {apply {{a b} {expr {[location $a x] - [location $b x]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -command {apply {{a b} {expr {[location $a y] - [location $b y]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -command {apply {{a b} {expr {[location $a y] - [location $b y]}}}} [lrange $by_x $half end]]
  return [concat $down $up]
}

# Flops by clock domain
set domain [dict create]
set pixel_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set source [clock_source $inst]
  dict set domain $inst $source
  switch $source {
    clk { lappend pixel_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { utl::error FLW 920 "scan flop [$inst getName] is clocked from '$source'" }
  }
}

# A synchronizer's first stage takes its D from a flop of the other domain, through
# buffers at most. No chain may end on one, or the scan output would read a
# metastable stage.
proc first_stage {flop domain} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[dict exists $domain $driver]} {
        return [expr {[dict get $domain $driver] ne [dict get $domain $flop]}]
      }
      if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

proc end_clear {chain domain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $chain $index]
    if {![first_stage $flop $domain]} {
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  utl::error FLW 921 "every flop of a chain is a synchronizer's first stage"
}

# The net behind a port's buffer, if the flow buffered the port
proc inner_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getNet]
        }
      }
    }
  }
  return $net
}

# Drop cells left driving nothing, such as the tie that held a scan output low
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc stitch {chain index} {
  set block [ord::get_db_block]
  set previous [inner_net [$block findBTerm "scan_in\[$index\]"]]
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The scan output keeps its port buffer, now fed by the chain
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set feed $port
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          set feed $input
        }
      }
    }
  }
  set old_net [$feed getNet]
  $feed disconnect
  remove_unloaded $old_net
  $feed connect $previous
}

# Chains 0 to 7 take the clk flops in eight stripes of equal count, west to east,
# and chain 8 the ring_clk flops
set chains 8
set by_x [lsort -integer -command {apply {{a b} {expr {[location $a x] - [location $b x]}}}} $pixel_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  stitch [end_clear [stripe_order [lrange $by_x $first $last]] $domain] $chain
}
stitch [end_clear [stripe_order $ring_flops] $domain] $chains
utl::info FLW 922 "scan chains: $total clk flops in $chains chains, [llength $ring_flops] ring_clk flops in chain $chains"

# Ports that the flow left without a buffer of their own, the scan ports among
# them. A port buffer's net may also carry a repair buffer of the chain's last
# flop, so a buffer on the port's net is not yet a port buffer.
source [file join [file dirname [info script]] port_buffers.tcl]
set bare_ports [cnr_buffer_bare_ports BUFx4_ASAP7_75t_L]
utl::info FLW 923 "port buffers added: [llength $bare_ports] ([join $bare_ports {, }])"

