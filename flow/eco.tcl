# ECO on the routed database: the slew, capacitance, setup and hold misses
# that extraction of the detailed wires shows, repaired in place, then
# incremental global routing and detailed routing of the nets that changed.
#
# A round reads CNR_ECO_IN.odb (5_route.odb, detailed routing with fill, in
# the first round) and its extraction CNR_ECO_OUT_before.spef, and writes
# CNR_ECO_OUT.odb and .sdc (5_4_eco, 5_5_eco2 and 5_6_eco3 in the three
# rounds; the finish stage takes the third as its filled database). The
# figures before the edits and the round's notes go to
# reports/.../CNR_ECO_OUT.rpt, and flow/eco_after.tcl adds the figures after
# routing in a session of its own.

set eco_database $::env(CNR_ECO_IN)
set eco_report_mode w
source [file join [file dirname [info script]] eco_timing.tcl]
eco_timing $::env(RESULTS_DIR)/${eco_out}_before.spef "routed" before

# Every placed cell before the edits: name, master and origin
set before [dict create]
foreach inst [odb::dbBlock_getInsts $block] {
  lassign [odb::dbInst_getOrigin $inst] x y
  dict set before [odb::dbInst_getName $inst] [list [odb::dbMaster_getName [odb::dbInst_getMaster $inst]] $x $y]
}

remove_fillers
set before_fill [dict create]
foreach inst [odb::dbBlock_getInsts $block] {
  dict set before_fill [odb::dbInst_getName $inst] 1
}

# Nets that the edits touch are routed again globally. Unchanged nets keep
# their SPEF parasitics and changed ones get the placement estimate, since
# a database read after detailed routing has no global routes to estimate from
global_route -start_incremental
est::set_parasitics_src placement

# Clock pins whose edge comes in slower than 55 ps at TT, the corner at which
# sign-off bounds clock pin slew (60 ps), get a clock buffer that drives
# those pins alone. They are the far ends of leaf nets up to 40 um long, so
# the buffer goes halfway along the wire, as the repeaters below do. Beside
# the pins it would leave the whole wire, and its slew, on its own input, and
# delay the pins by far more than the estimate of its new nets shows.
set typical_corner(-corner) typical
set typical_scenes [sta::parse_scenes_or_all typical_corner]
proc eco_typical_slew {pin} {
  global typical_scenes
  set slew 0.0
  foreach vertex [sta::Pin_vertices $pin] {
    foreach edge {rise fall} {
      set value [sta::Vertex_slew_scenes_string $vertex $edge $typical_scenes max 0 3]
      if {![string is double -strict $value]} {
        error "ECO: no slew at TT for [get_full_name $pin] ($value)"
      }
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}
set clock_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[eco_typical_slew $pin] > 55.0} {
    dict lappend clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
# Centre of the cells of the given pins, in microns
proc eco_centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [odb::dbInst_getOrigin [odb::dbITerm_getInst [sta::sta_to_db_pin $pin]]] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}
# Halfway between the driver of the loads' net and their centre, in microns,
# or nothing if the net has no single driver pin
proc eco_halfway {pins} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
  if {[llength $driver] != 1} {
    return {}
  }
  lassign [eco_centre $driver] driver_x driver_y
  lassign [eco_centre $pins] loads_x loads_y
  return [list [expr {($driver_x + $loads_x) / 2.0}] [expr {($driver_y + $loads_y) / 2.0}]]
}
set clock_buffers 0
dict for {net_name pins} $clock_pins {
  set location [eco_halfway $pins]
  if {$location eq {}} {
    error "ECO: clock net $net_name has no single driver"
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins -location $location \
    -buffer_name eco_clock_buffer_$clock_buffers -net_name eco_clock_net_$clock_buffers
  eco_note "clock buffer eco_clock_buffer_$clock_buffers at $location on $net_name for [llength $pins] pins: [join [lmap pin $pins {get_full_name $pin}] {, }]"
  incr clock_buffers
}

# Signal loads whose extracted slew is over the Liberty limit of 320 ps less
# the ECO's 10% margin get a repeater halfway between their driver and their
# centre, which drives them alone; repair_design left such loads as they were
# (sixth pass: the 14 select loads of u_delay.u_anchor1_reader's
# capture_select[15], at the end of 40 fF of wire from a BUFx16f, at 339 ps).
# A buffer beside the loads would leave the wire, and its slew, on its input.
set slow_loads [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > 288.0
      && [dict size [dict filter $clock_pins key [get_full_name [get_nets -of_objects $pin]]]] == 0
      && ![get_property $pin is_clock]} {
    dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set repeaters 0
dict for {net_name pins} $slow_loads {
  set location [eco_halfway $pins]
  if {$location eq {}} {
    eco_note "slow loads on $net_name left: no single driver cell"
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
    -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
  eco_note "repeater eco_repeater_$repeaters at $location on $net_name for [llength $pins] loads: [join [lmap pin $pins {get_full_name $pin}] {, }]"
  incr repeaters
}

# A port left without a buffer of its own gets one, which the repairs below
# then size like any other
source [file join [file dirname [info script]] port_buffers.tcl]
set bare_ports [cnr_buffer_bare_ports BUFx4_ASAP7_75t_L]
eco_note "ports buffered: [llength $bare_ports] ([join $bare_ports {, }])"

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Margins of its own. The flow's (slew 30%, capacitance 20%, setup 10 ps,
# hold 20 ps) stand for the gap between placement estimates and routed
# wires. This extraction read the same figures as sign-off on the first full
# pass (setup -22.9 ps, TNS -305.2 ps, hold -12.5 ps), so the ECO keeps only
# 10% on slew and capacitance for the changed nets, which are estimated from
# placement, 3 ps on setup, and 6 ps on hold, since a top that times the
# block flat reads hold a few ps worse than the block alone.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
set ::env(SETUP_SLACK_MARGIN) 3
set ::env(HOLD_SLACK_MARGIN) 6
eco_note "margins: slew $::env(SLEW_MARGIN)%, capacitance $::env(CAP_MARGIN)%, setup $::env(SETUP_SLACK_MARGIN) ps, hold $::env(HOLD_SLACK_MARGIN) ps"
# Repair passes over nets that case analysis holds constant, which left the
# reset bypass nets behind scan_mode at 1.5 ns in the tree and global-route
# hooks, so scan_mode is free for this step and held again for timing, as
# there.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells move: the rest are held where they are
set held {}
foreach inst [odb::dbBlock_getInsts $block] {
  set name [odb::dbInst_getName $inst]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master x y
  if {$master eq [odb::dbMaster_getName [odb::dbInst_getMaster $inst]] && [odb::dbInst_getPlacementStatus $inst] eq "PLACED"} {
    odb::dbInst_setPlacementStatus $inst LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  odb::dbInst_setPlacementStatus $inst PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell are taken out, so that
# detailed routing draws them again from the new guides
set changed_cells 0
set nets [dict create]
foreach inst [odb::dbBlock_getInsts $block] {
  if {[odb::dbMaster_isFiller [odb::dbInst_getMaster $inst]]} {
    continue
  }
  set name [odb::dbInst_getName $inst]
  lassign [odb::dbInst_getOrigin $inst] x y
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x0 y0
    if {$master eq [odb::dbMaster_getName [odb::dbInst_getMaster $inst]] && $x == $x0 && $y == $y0} {
      continue
    }
  }
  incr changed_cells
  foreach iterm [odb::dbInst_getITerms $inst] {
    set net [odb::dbITerm_getNet $iterm]
    if {$net ne "NULL" && [odb::dbNet_getSigType $net] ni {POWER GROUND}} {
      dict set nets [odb::dbNet_getName $net] $net
    }
  }
}
set removed [expr {[dict size $before_fill] - ([llength [odb::dbBlock_getInsts $block]] - $changed_cells)}]
set rewired 0
dict for {name net} $nets {
  set wire [odb::dbNet_getWire $net]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
# The repair commands take out the wires of the nets that they split
# themselves (second round of the sixth pass: every net of its 16 hold
# buffers had none left), so the count here is only of the rest
set unrouted 0
dict for {name net} $nets {
  if {[odb::dbNet_getWire $net] eq "NULL"} {
    incr unrouted
  }
}
eco_note "new, resized or moved cells: $changed_cells; their nets: [dict size $nets], wires taken out here: $rewired, nets now without wires: $unrouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The tree builder gives its clock nets a double-spacing rule. Routed from
# guides, they came out clean, but the router on the routed database rips
# them up in its windows and could not lay them again beside the M1 and M2
# rails: of the 2,016 violations after its second iteration on the fourth
# pass's database, 1,686 were such spacing between a clock net and a rail
# (fifth pass), and an incremental step left 3,050 (sixth pass). The
# ECO's router therefore routes without the rule. The wider spacing is the
# tree builder's default, not a limit of the specification or of sign-off;
# the clock nets keep the wires they have wherever the router leaves them.
set ndr_nets 0
foreach net [odb::dbBlock_getNets $block] {
  if {[odb::dbNet_getNonDefaultRule $net] ne "NULL"} {
    odb::dbNet_setNonDefaultRule $net NULL
    incr ndr_nets
  }
}
eco_note "clock nets routed without the tree's spacing rule: $ndr_nets"

# The edited database before detailed routing, so that what the router meets
# can be looked at without another ECO
write_db $::env(RESULTS_DIR)/${eco_out}_placed.odb

# Detailed routing with the flow's settings
set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_out}_drc.rpt -drc_report_iter_step 1 -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# The router's full iterations rip up and route every net of the die again:
# on the fourth pass's routed database each took 40 to 46 minutes and 45 GB,
# and three of them left about 2,000 violations where the route had none
# (fifth pass). So the ECO steps the router itself: one incremental step
# (rip-up mode 3 of its single-step interface), which routes the nets whose
# wires were taken out around the wires that stand, then steps that rip up
# only at violations, until none is left.
set route_args [concat $route_args -single_step_dr]
set route_steps {{7 0 3 8 32 8 0.95 3 1}}
foreach offset {0 -2 -5 0 -1 -3 -4 -6} {
  lappend route_steps [list 7 $offset 8 8 32 8 0.95 0 1]
}
# A violation that these leave gets steps with higher costs, the last two
# free to leave the guides
foreach offset {0 -3 -6} {
  lappend route_steps [list 7 $offset 8 16 64 16 0.95 0 1]
}
foreach offset {-1 -4} {
  lappend route_steps [list 7 $offset 8 32 128 32 0.95 0 0]
}
proc eco_route {route_args route_steps} {
  detailed_route {*}$route_args
  set step 0
  foreach args $route_steps {
    set start [clock seconds]
    drt::detailed_route_step_drt {*}$args
    set violations [drt::detailed_route_num_drvs]
    eco_note "router step $step (rip-up mode [lindex $args 7], offset [lindex $args 1]): $violations violations, [expr {[clock seconds] - $start}] s"
    incr step
    if {$violations == 0} {
      break
    }
  }
  drt::step_end
  return $violations
}
# Detailed routing can stop with DRT-1231 on a pin next to a new cell, on a
# net that was not touched (first trial: a table flop's SE pin, 27 minutes
# in; fifth pass: a guide reader slot's SE pin in the third iteration). The
# wires of each such pin's net are taken out and routing runs again. The
# router prints the instance name escaped, as the database holds it.
# Nets that the router's last violation report names, without the supplies
proc eco_violation_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [odb::dbBlock_findNet $block $name]
    if {$net eq "NULL"} {
      set net [odb::dbBlock_findNet $block [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "ECO: the router's report names net $name, which is not in the database"
    }
    if {[odb::dbNet_getSigType $net] ni {POWER GROUND}} {
      dict set nets [odb::dbNet_getName $net] $net
    }
  }
  return [dict values $nets]
}
# A few violations can outlast every step, such as a short to VDD on M3 in a
# row packed with hold buffers. The wires of their nets are then taken out
# and routing runs again, at most twice.
set attempts 0
set reroutes 0
while 1 {
  utl::teeStringBegin
  set failed [catch {eco_route $route_args $route_steps} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    if {$message == 0} {
      break
    }
    set violation_nets [eco_violation_nets $::env(REPORTS_DIR)/${eco_out}_drc.rpt]
    if {[incr reroutes] > 2 || [llength $violation_nets] == 0 || [llength $violation_nets] > 50} {
      write_db $::env(RESULTS_DIR)/${eco_out}_unclean.odb
      error "ECO: detailed routing left $message violations (${eco_out}_unclean.odb)"
    }
    foreach net $violation_nets {
      set wire [odb::dbNet_getWire $net]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    eco_note "$message violations left: wires of [join [lmap net $violation_nets {odb::dbNet_getName $net}] {, }] taken out, routing again"
    continue
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} "$route_log\n$message"]
  if {[incr attempts] > 2 || [llength $pins] == 0} {
    error "ECO: detailed routing stopped: $message"
  }
  foreach {line pin} $pins {
    set name $pin
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [odb::dbBlock_findInst $block $inst_name]
    if {$inst eq "NULL"} {
      set inst [odb::dbBlock_findInst $block [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: DRT-1231 names $name, which is not in the database"
    }
    set net [odb::dbITerm_getNet [odb::dbInst_findITerm $inst [string range $name [expr {$slash + 1}] end]]]
    set wire [odb::dbNet_getWire $net]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    eco_note "DRT-1231 at $name: wires of [odb::dbNet_getName $net] taken out, routing again"
  }
}
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/${eco_out}_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/${eco_out}.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/${eco_out}.sdc

# The Makefile reads this last line to tell a session that wrote both files
# from one that stopped before or while writing them
eco_note "written: ${eco_out}.odb and ${eco_out}.sdc"
close $eco_report
