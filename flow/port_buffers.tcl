# Port buffers: a buffer of its own at every signal port
# The sign-off's electrical check wants one at each port. An unread input and a
# tied output never switch, so we leave them bare, and the clock ports belong to
# the tree. The port keeps its net, so that the netlist's port and net names
# agree, and the logic moves behind the new buffer.

proc cnr_port_state {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk}} {
    return skip
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    utl::warn FLW 930 "port [$bterm getName] meets no cell"
    return skip
  }
  set loads 0
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return skip
    }
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set lone_buffer 0
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set lone_buffer [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {$loads == 0} {
      return skip
    }
    return [expr {$lone_buffer && $loads == 1 ? "buffered" : "bare"}]
  }
  return [expr {$lone_buffer && $loads == 0 ? "buffered" : "bare"}]
}

proc cnr_buffer_bare_ports {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set done {}
  foreach bterm [$block getBTerms] {
    if {[cnr_port_state $bterm] ne "bare"} {
      continue
    }
    set net [$bterm getNet]
    set name [regsub -all {\W} [$bterm getName] _]
    set buffer_name "port_buffer_$name"
    set net_name "port_net_$name"
    while {[$block findInst $buffer_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
      append buffer_name _1
      append net_name _1
    }
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set inner [odb::dbNet_create $block $net_name]
    set box [$bterm getBBox]
    $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}] \
      [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    lappend done [$bterm getName]
  }
  global_connect
  return $done
}
