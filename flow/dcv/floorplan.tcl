# MASTERS
proc masters_of { pattern } {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [string match $pattern [$master getName]] } {
      dict incr masters [$master getName]
    }
  }
  return $masters
}

set tile_masters [masters_of dcv_tile*]
set sram_masters [masters_of fakeram*]
if { [dict size $tile_masters] != 1 || [lindex [dict values $tile_masters] 0] != 16 } {
  utl::error FLW 901 "Expected 16 instances of one tile master, found $tile_masters."
}
set tile_master [[ord::get_db] findMaster [lindex [dict keys $tile_masters] 0]]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

set sram_count 0
set sram_width 0
set column_height 0
dict for {name count} $sram_masters {
  set master [[ord::get_db] findMaster $name]
  incr sram_count $count
  set sram_width [expr { max($sram_width, [ord::dbu_to_microns [$master getWidth]]) }]
  set column_height [expr { $column_height + $count * [ord::dbu_to_microns [$master getHeight]] / 2.0 }]
}
if { $sram_count != 12 } {
  utl::error FLW 902 "Expected 12 SRAM macros, found $sram_masters."
}
# Six macros a column with a gap between neighbours (see DCV_SRAM_GAP)
set column_height [expr { $column_height + 5 * $::env(DCV_SRAM_GAP) }]

# PLAN
# Macro and tile edges sit on a 2.16 um grid in y (rows of 0.27 um and M4
# tracks of 0.048 um) and a 0.432 um grid in x (sites and M5 tracks).
set grid_x 0.432
set grid_y 2.16
set margin $::env(DCV_CORE_MARGIN)
set tile_gap $::env(DCV_TILE_GAP)
set spine_gap $::env(DCV_SPINE_GAP)
set spine_end $::env(DCV_SPINE_END)
set channel_max 12.0
set logic_min $::env(DCV_LOGIC_MIN)
set aspect 1.2

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

set spine_height [expr { $column_height + 2 * $spine_end }]
set channel [expr { ($spine_height - 4 * $tile_height) / 3.0 }]
set channel [expr { max($channel, $tile_gap) }]
set tile_pitch [snap_up [expr { $tile_height + $channel }] $grid_y]
set channel [expr { $tile_pitch - $tile_height }]
set core_height [snap_up [expr { 3 * $tile_pitch + $tile_height }] 0.27]
set spine_end [expr { ($core_height - $column_height) / 2.0 }]

set side_width [expr { 2 * $tile_width + $tile_gap + $spine_gap + $sram_width }]
set logic_width [expr { $core_height / $aspect - 2 * $side_width }]
set logic_width [snap_up [expr { max($logic_width, $logic_min) }] [expr { 2 * $grid_x }]]
set core_width [snap_up [expr { 2 * $side_width + $logic_width }] $grid_x]

puts "Floorplan derivation"
puts [format "  tile %s: %.3f x %.3f um, SRAM column %.3f um of %d macros %.3f um wide" \
  [$tile_master getName] $tile_width $tile_height $column_height $sram_count $sram_width]
puts [format "  spine height = column %.3f + 2 x end %.3f = %.3f um" \
  $column_height $::env(DCV_SPINE_END) $spine_height]
puts [format "  tile channel = (spine %.3f - 4 x tile %.3f) / 3, at least %.3f, pitch on %.2f um grid: %.3f um" \
  $spine_height $tile_height $tile_gap $grid_y $channel]
puts [format "  core height = 3 x pitch %.3f + tile %.3f = %.3f um, spine ends %.3f um" \
  $tile_pitch $tile_height $core_height $spine_end]
puts [format "  side = 2 x tile %.3f + gap %.3f + spine gap %.3f + SRAM %.3f = %.3f um" \
  $tile_width $tile_gap $spine_gap $sram_width $side_width]
puts [format "  logic strip = height / %.2f - 2 x side, at least %.3f: %.3f um" \
  $aspect $logic_min $logic_width]
puts [format "  core %.3f x %.3f um (height / width %.3f), die margin %.3f um" \
  $core_width $core_height [expr { $core_height / $core_width }] $margin]

if { $channel > $channel_max + 1e-6 } {
  utl::error FLW 903 [format "Tile channel %.3f um exceeds %.1f um: the tiles are shorter than the spine, so the SRAMs need three or four columns." \
    $channel $channel_max]
}

# OUTLINE
# This hook runs ahead of initialize_floorplan, which reads the two areas from
# the environment.
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
puts "  DIE_AREA $::env(DIE_AREA)"
puts "  CORE_AREA $::env(CORE_AREA)"
