# Macro row: the eight SRAMs in one row across the middle of the core, banks 0
# to 3 from west to east. In each pair, set A (MY, pins east) and set B (R0,
# pins west) face one channel, and the pairs stand back to back.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set channel 10.0
set pair_gap 4.0

# Macros by bank and set
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_set_([ab])\.} [$inst getName] -> bank set]} {
    utl::error FLW 901 "Macro [$inst getName] is not an SRAM of the corner turn"
  }
  set macros($bank,$set) $inst
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set macro_area [expr {$macro_area + $macro_width * $macro_height}]
}
if {[array size macros] != 8} {
  utl::error FLW 902 "Found [array size macros] corner-turn SRAMs, expected 8"
}

# The front end (input framer and spatial DFT) gets its share of the free area
# west of the row, and the back end the rest: east of the row and the strips
# above and below it. The share is the front end's fraction of the cell area in
# the hierarchical synthesis of flow/unit_cells.tcl (4 lanes: 4,202 of 14,893
# um2).
set front_share 0.28
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {4 * $pair_width + 3 * $pair_gap}]
set free_area [expr {$core_width * $core_height - $macro_area}]
set west_width [expr {$front_share * $free_area / $core_height}]
set site_width 0.054
set row_x [expr {$core_lx + round($west_width / $site_width) * $site_width}]

# Vertically centred, on a 2.16 um grid, where rows (0.27) and M4 tracks (0.048)
# meet, so that the macro pins fall on tracks
set grid 2.16
set row_y [expr {round(($core_ly + ($core_height - $macro_height) / 2) / $grid) * $grid}]

for {set bank 0} {$bank < 4} {incr bank} {
  set pair_x [expr {$row_x + $bank * ($pair_width + $pair_gap)}]
  set a_x $pair_x
  set b_x [expr {$pair_x + $macro_width + $channel}]
  place_macro -macro_name [$macros($bank,a) getName] -location [list $a_x $row_y] -orientation MY
  place_macro -macro_name [$macros($bank,b) getName] -location [list $b_x $row_y] -orientation R0
}

foreach key [lsort [array names macros]] {
  set inst $macros($key)
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-40s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts [format "Macro row: x %.3f to %.3f, y %.3f to %.3f (core x %.3f to %.3f)" $row_x [expr {$row_x + $row_width}] \
  $row_y [expr {$row_y + $macro_height}] $core_lx [expr {$core_lx + $core_width}]]
