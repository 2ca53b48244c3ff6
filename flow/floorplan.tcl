# Outline: a 2:1 rectangle whose core gives the starting utilization, counted as
# synthesized standard cells plus macros over the core area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(SRSC_UTILIZATION)}]

# Die W = 2H with a margin m all round the core, so (2H - 2m)(H - 2m) = core area.
# The margin is eight rows, which is also a whole number of sites.
set row_height 0.270
set site_width 0.054
set margin [expr {8 * $row_height}]
set height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
set core_height [expr {round(($height - 2 * $margin) / $row_height) * $row_height}]
set height [expr {$core_height + 2 * $margin}]
set width [expr {2 * $height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

set core_width [expr {$width - 2 * $margin}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.1f x %.1f um (%.1f um2, %.1f%%), die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $width $height]
