# Core outline

# Bar the cells that the floorplan's timing repair must not choose, as later stages do
set_dont_use $::env(DONT_USE_CELLS)

# Sum the macro area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Size the core from the cell area and the macros at the target utilization
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
if {$site eq "NULL"} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($::env(CORE_CELL_AREA) + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]
set core_height [expr {$row_height * round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]

# Keep the die a whole number of rows and sites around the core
set margin $::env(CORE_DIE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um (%.0f um2) at %s%%" \
  $macro_area $::env(CORE_CELL_AREA) $core_width $core_height [expr {$core_width * $core_height}] $::env(CORE_UTILIZATION_TARGET)]
