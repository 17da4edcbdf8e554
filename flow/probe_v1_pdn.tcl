# Router memory probe, second kind (make route-memory-probe-v1): the global
# route's database with the via arrays between the M1 and M2 rails of the
# grid rebuilt at the cut pitch CNR_PROBE_V1_PITCH (um), to set the router's
# memory beside the route stage's. CNR_PROBE_V1_STEP is grid (rebuild the
# grid and write the database, printing its shapes by layer before and
# after) or drop (the flow's estimate of the static drop of the database
# that RESULTS_DIR holds, the flow's or the probe's).
#
# The first probe of this kind took the grid of the release run, whose M1 to
# M2 connection filled the whole overlap of each pair of rails with cuts at
# their least spacing (5.2 million V1 shapes in the router's region query,
# DRT-0033), and rebuilt it with one cut every 0.54 um, which the flow's
# grid now has (flow/pdn.tcl). The probe's pitch replaces the flow's.
#
# Nothing of the flow reads the probe's database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set pitch $::env(CNR_PROBE_V1_PITCH)
set flow_dir [file dirname [info script]]

proc probe_count_shapes { label } {
  set block [ord::get_db_block]
  set count [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via ne "NULL" && [$via hasParams] } {
            set params [$via getViaParams]
            set layer [[$params getCutLayer] getName]
            set cuts [expr { [$params getNumCutRows] * [$params getNumCutCols] }]
          } else {
            set layer via
            set cuts 1
          }
        } else {
          set layer [[$box getTechLayer] getName]
          set cuts 1
        }
        dict incr count $layer $cuts
      }
    }
  }
  foreach layer [lsort [dict keys $count]] {
    puts "probe-v1 $label: $layer [dict get $count $layer]"
  }
}

proc probe_drop { label } {
  foreach {name volts} [list VDD [lindex $::env(PWR_NETS_VOLTAGES) 1] VSS 0.0] {
    set_pdnsim_net_voltage -net $name -voltage $volts
    analyze_power_grid -net $name
  }
  puts "probe-v1 drop of $label: lines above"
}

if { $::env(CNR_PROBE_V1_STEP) eq "drop" } {
  probe_drop $::env(RESULTS_DIR)
} else {
  probe_count_shapes "flow's grid"

  # Take the grid out as the flow defined it, then build it again with the
  # probe's cut pitch on the M1 to M2 connection only.
  source [file join $flow_dir pdn.tcl]
  pdngen -ripup
  pdngen -reset
  rename ::add_pdn_connect ::cnr_probe_add_pdn_connect
  proc ::add_pdn_connect { args } {
    set at [lsearch -exact $args -layers]
    if { $at >= 0 && [lindex $args [expr { $at + 1 }]] eq {M1 M2} } {
      set given [lsearch -exact $args -cut_pitch]
      if { $given >= 0 } {
        set args [lreplace $args $given [expr { $given + 1 }]]
      }
      lappend args -cut_pitch $::pitch
    }
    ::cnr_probe_add_pdn_connect {*}$args
  }
  source [file join $flow_dir pdn.tcl]
  pdngen

  probe_count_shapes "cut pitch $pitch um"
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  puts "probe-v1: grid rebuilt and written"
}
