# CORE AND MASTERS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set grid_x 0.432
set grid_y 2.16

# West edges round up and east edges round down, so every macro stays in the core
proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc width_of { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match dcv_tile* $master] } {
    lappend tiles $inst
  } elseif { [string match fakeram* $master] } {
    lappend srams $inst
  }
}

# TILES
# Tile t sits in quadrant t / 4 (NW, NE, SW, SE). Within it, bit 1 of t picks
# the row (0 north) and bit 0 the column (0 inner).
set tile_gap $::env(DCV_TILE_GAP)
set tile_width [width_of [lindex $tiles 0]]
set tile_height [height_of [lindex $tiles 0]]
set tile_pitch [expr { floor(($core_y1 - $core_y0 - $tile_height) / 3.0 / $grid_y + 1e-6) * $grid_y }]

puts "Tile placement"
foreach inst $tiles {
  if { ![regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> tile] } {
    utl::error FLW 911 "Tile instance [$inst getName] has no g_tile index."
  }
  set quadrant [expr { $tile / 4 }]
  set row [expr { ($tile % 4) / 2 }]
  set outer [expr { $tile % 2 }]
  set row_from_south [expr { $quadrant < 2 ? 3 - $row : 1 - $row }]
  set y [expr { $core_y0 + $row_from_south * $tile_pitch }]
  if { $quadrant % 2 == 0 } {
    set orient MY
    set x [snap_up [expr { $core_x0 + ($outer ? 0 : $tile_width + $tile_gap) }] $grid_x]
  } else {
    set orient R0
    set x [snap_down [expr { $core_x1 - $tile_width - ($outer ? 0 : $tile_width + $tile_gap) }] $grid_x]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# SPINE MACROS
# Two columns stacked north to south: skip buffer, weights, strip pair 0,
# strip pair 1, weights, output reorder buffer. Strip macro m holds pair m / 2
# and channel half m % 2. The west column is mirrored so that both columns face
# their pins to the logic between them. Neighbours stand DCV_SRAM_GAP apart.
set spine_gap $::env(DCV_SPINE_GAP)
set sram_gap $::env(DCV_SRAM_GAP)
set side_width [expr { 2 * $tile_width + $tile_gap + $spine_gap }]
set columns [dict create]
foreach inst $srams {
  set name [$inst getName]
  if { [regexp {g_coarse\\?\[([0-3])\\?\]} $name -> macro] } {
    dict set columns [expr { $macro % 2 }] [expr { 2 + $macro / 2 }] $inst
  } elseif { [regexp {g_weight\\?\[([0-3])\\?\]} $name -> quadrant] } {
    dict set columns [expr { $quadrant % 2 }] [expr { $quadrant < 2 ? 1 : 4 }] $inst
  } elseif { [regexp {g_skip\\?\[([01])\\?\]} $name -> half] } {
    dict set columns $half 0 $inst
  } elseif { [regexp {g_output\\?\[([01])\\?\]} $name -> half] } {
    dict set columns $half 5 $inst
  } else {
    utl::error FLW 912 "SRAM $name has no place in the spine."
  }
}

puts "SRAM placement"
foreach column {0 1} {
  if { [dict size [dict get $columns $column]] != 6 } {
    utl::error FLW 913 "Spine column $column holds [dict size [dict get $columns $column]] of 6 SRAMs."
  }
  set column_height [expr { 5 * $sram_gap }]
  dict for {slot inst} [dict get $columns $column] {
    set column_height [expr { $column_height + [height_of $inst] }]
  }
  set y [expr { $core_y0 + [snap_down [expr { ($core_y1 - $core_y0 - $column_height) / 2.0 }] $grid_y] }]
  foreach slot {5 4 3 2 1 0} {
    set inst [dict get $columns $column $slot]
    if { $column == 0 } {
      set orient MY
      set x [snap_up [expr { $core_x0 + $side_width }] $grid_x]
    } else {
      set orient R0
      set x [snap_down [expr { $core_x1 - $side_width - [width_of $inst] }] $grid_x]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set y [expr { $y + [height_of $inst] + $sram_gap }]
  }
}

foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  puts [format "  %-32s %-18s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
