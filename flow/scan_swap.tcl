# Scan swap: each plain flop becomes its scan twin under the same name

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # The reset synchronizers stay unscanned. The ring one has an asynchronous
  # reset, which no scan flop has, and the pixel one is found by name.
  if {[string match DFFASR* $master_name] || [regexp {^u_(ring_)?reset_sync\.stage} [$inst getName]]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_output"]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm QN] connect $output_net
  [$scan_flop findITerm SE] connect $scan_enable

  # The scan input loops to the flop's own output until the chains are stitched
  [$scan_flop findITerm SI] connect $output_net
  incr swapped
}
utl::info FLW 911 "scan swap: $swapped flops swapped, $kept reset synchronizer stages kept"
