# Scan inputs that still miss hold after repair

# Repair stops short on some scan inputs between gate copies (RSZ-0064, down
# to -45 ps after the tree on the second pass). Those pins get a chain of
# buffers in front of the pin, one for every 12 ps missing (a BUFx2 at FF),
# which no functional path passes.
set ::hold_block [ord::get_db_block]
set ::hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ::hold_chained 0
proc chain_buffers {name count} {
  set slash [string last / $name]
  set inst [$::hold_block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr ::hold_chained
    set buffer [odb::dbInst_create $::hold_block $::hold_master "hold_chain_$::hold_chained"]
    set chain_net [odb::dbNet_create $::hold_block "hold_chain_net_$::hold_chained"]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $chain_net
    [$buffer findITerm Y] connect $chain_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $chain_net
  }
}

set scan_inputs {}
foreach path [find_timing_paths -path_delay min -slack_max 10 -group_path_count 20000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {[string match */SI $name]} {
    lappend scan_inputs $name [get_property $path slack]
  }
}
foreach {name slack} $scan_inputs {
  chain_buffers $name [expr {int(ceil((10.0 - $slack) / 12.0))}]
}
utl::info FLW 940 "hold: $::hold_chained buffers chained in front of [expr {[llength $scan_inputs] / 2}] scan inputs"
