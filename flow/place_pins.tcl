# Pin placement by interface: stream in west, stream out east, the rest north

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set horizontal_layer [$tech findLayer M4]
set vertical_layer [$tech findLayer M5]
set pin_length 0.2

# Ports by exact name or by a pattern with *, in bus order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern || ([string first * $pattern] >= 0 && [string match $pattern $name])} {
        lappend found $name
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Track nearest to a coordinate, on a layer's own grid
proc on_track {layer coordinate} {
  set pitch [ord::dbu_to_microns [$layer getPitch]]
  set offset [ord::dbu_to_microns [$layer getOffset]]
  return [expr {$offset + round(($coordinate - $offset) / $pitch) * $pitch}]
}

proc place_side {names layer side first last pin_length die_width die_height} {
  set count [llength $names]
  set step [expr {($last - $first) / max($count, 1)}]
  set index 0
  foreach name $names {
    set along [on_track $layer [expr {$first + ($index + 0.5) * $step}]]
    switch $side {
      west  { place_pin -pin_name $name -layer [$layer getName] -location [list [expr {$pin_length / 2}] $along] -pin_size [list $pin_length 0.024] }
      east  { place_pin -pin_name $name -layer [$layer getName] -location [list [expr {$die_width - $pin_length / 2}] $along] -pin_size [list $pin_length 0.024] }
      north { place_pin -pin_name $name -layer [$layer getName] -location [list $along [expr {$die_height - $pin_length / 2}]] -pin_size [list 0.024 $pin_length] }
    }
    incr index
  }
}

# Stream pins sit above the macro row, by the logic they feed
set macro_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_height [expr {max($macro_height, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
  }
}
set core [$block getCoreArea]
set stream_bottom [expr {[ord::dbu_to_microns [$core yMin]] + $macro_height + 4.0}]
set stream_top [expr {$die_height - 4.0}]
place_side [ports_matching {s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast s_axis_tdata*}] \
  $horizontal_layer west $stream_bottom $stream_top $pin_length $die_width $die_height
place_side [ports_matching {m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast m_axis_tdata*}] \
  $horizontal_layer east $stream_bottom $stream_top $pin_length $die_width $die_height

# Clocks, resets, ring and the ring-clock scan chain in the centre of the north edge,
# over the ring node and tables, with clk in the middle
set centre_names [concat \
  [ports_matching {ring_in_valid ring_in_data* scan_in[8] scan_mode ring_rst_n ring_clk}] \
  [ports_matching {clk}] \
  [ports_matching {rst_n scan_en ring_out_valid ring_out_data* scan_out[8]}]]
set centre_pitch 0.288
set clk_index [lsearch -exact $centre_names clk]
set centre_first [expr {$die_width / 2 - ($clk_index + 0.5) * $centre_pitch}]
set centre_last [expr {$centre_first + [llength $centre_names] * $centre_pitch}]
place_side $centre_names $vertical_layer north $centre_first $centre_last $pin_length $die_width $die_height

# Pixel scan chains: chain i starts and ends over the i-th eighth of the die
for {set chain 0} {$chain < 8} {incr chain} {
  set middle [expr {($chain + 0.5) * $die_width / 8}]
  if {$middle > $centre_first - 2.0 && $middle < $centre_last + 2.0} {
    set middle [expr {$middle < $die_width / 2 ? $centre_first - 2.0 : $centre_last + 2.0}]
  }
  place_side [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $vertical_layer north \
    [expr {$middle - 0.5}] [expr {$middle + 0.5}] $pin_length $die_width $die_height
}

# Every port must have been placed here
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "port [$bterm getName] has no place on the edge"
  }
}
