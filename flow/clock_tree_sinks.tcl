# Clock gates and SRAMs on the register tree of clk, after the tree builder.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The tree builder takes each clock gate as a register sink, so the gate's
# own delay would come on top for its flops. The gate moves up to the net that
# feeds its leaf buffer and so takes that buffer's place.
set lifted 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  set leaf_net [$pin getNet]
  set leaf [driver_of $leaf_net]
  if {$leaf eq "NULL" || ![string match clkbuf_leaf_* [$leaf getName]]} {
    continue
  }
  $pin disconnect
  $pin connect [[$leaf findITerm A] getNet]
  incr lifted
  set loads 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
}
utl::info FLW 935 "$lifted clock gates moved up to the input of their leaf buffer"

# SRAM clock pins take the net of the nearest leaf buffer of clk, or with an
# early SRAM clock the net that feeds that buffer
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_clk(_regs)?$} [$inst getName]]} {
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
