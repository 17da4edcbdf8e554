# Clock tree, after the tree builder

# Each SRAM takes the leaf clock net of a flop that drives its address, found
# breadth first through the address logic, so the SRAM and its staging flops
# share one tree buffer and hold at the SRAM inputs only has to cover the
# SRAM's own hold time.
proc driving_flop {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[$driver findITerm CLK] ne "NULL"} {
          return $driver
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return "NULL"
}

foreach sram $::cnr_sram_instances {
  set flop [driving_flop [[$sram findITerm {addr_in[0]}] getNet]]
  if {$flop eq "NULL"} {
    utl::error FLW 931 "no flop drives the address of [$sram getName]"
  }
  set leaf [[$flop findITerm CLK] getNet]
  [$sram findITerm clk] connect $leaf
  utl::info FLW 932 "[$sram getName] clocked from [$leaf getName] with [$flop getName]"
}

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(CNR_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
