# SRAMs on the register tree of clk, after the tree builder
set block [ord::get_db_block]

# SRAM clock pins take the net of the nearest leaf buffer of clk's register
# tree (not of the gates' tree, which runs ahead), or with an early SRAM clock
# the net that feeds that buffer
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_clk_regs$} [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 934 "no leaf buffer of the clk tree"
}

foreach sram $::cnr_sram_instances {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest "NULL"
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$::cnr_sram_clock_early} {
    set net [[$nearest findITerm A] getNet]
  } else {
    set net [[$nearest findITerm Y] getNet]
  }
  $pin connect $net
  set microns [expr {$best / double([$block getDbUnitsPerMicron])}]
  utl::info FLW 932 "[$sram getName] clocked from [$net getName], [format %.1f $microns] um from its leaf buffer"
}
