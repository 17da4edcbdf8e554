# Clock tree, after the tree builder

# Each SRAM takes the leaf clock net of the flop that drives its address, so
# the SRAM and its staging flops share one tree buffer and hold at the SRAM
# inputs only has to cover the SRAM's own hold time.
proc driving_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[$driver findITerm CLK] ne "NULL"} {
        return $driver
      }
      if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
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
