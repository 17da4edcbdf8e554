# SRAMs on the south edge in two groups, each pin edge facing a channel of its own

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set site_width 0.054

# Staging registers and hold buffers sit in the channel
set channel_width 12.0
if {[info exists ::env(CNR_CHANNEL_WIDTH)]} {
  set channel_width $::env(CNR_CHANNEL_WIDTH)
}

# The macro whose instance path holds a wrapper's name
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "expected one macro under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_to_site {x site_width} {
  return [expr {round($x / $site_width) * $site_width}]
}

proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# West group from the west edge, pins east. Fakeram pins are on the master's left
# edge, so MY turns them to face east. Both window memories then open towards the
# level filter, which has the full height in the centre.
set x $core_left
foreach wrapper {u_luma_delay_a u_luma_delay_b u_chroma_buffer u_coarse_window} {
  set inst [find_macro $wrapper]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  place_one $inst [snap_to_site $x $site_width] $core_bottom MY
  set x [expr {$x + $width + $channel_width}]
}
set west_end $x

# East group from the east edge, pins west in R0
set x $core_right
foreach wrapper {u_coarse_rows u_level0_window} {
  set inst [find_macro $wrapper]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {$x - $width}]
  place_one $inst [snap_to_site $x $site_width] $core_bottom R0
  set x [expr {$x - $channel_width}]
}
set east_end $x

set centre_width [expr {$east_end - $west_end}]
if {$centre_width < 20.0} {
  utl::error FLW 903 "only $centre_width um remain between the macro groups"
}
utl::info FLW 904 "macro groups leave $centre_width um at full height in the centre"

# Every macro is placed here, none by the macro placer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 905 "macro [$inst getName] was not placed"
  }
}
