# Port register fences

source [file join [file dirname [info script]] port_bands.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round($::env(PORT_FENCE_DEPTH) * $dbu)}]

# Fence each banded interface's port registers in a strip along its stretch of edge. The pins are
# placed against a first placement that has no timing aim, and the placement after it starts again
# from the middle, so without the fence the registers drift towards their loads and away from the pins.
foreach band [port_bands] {
  lassign $band label patterns edge middle
  set names [ports_matching $patterns]
  lassign [band_span $edge $middle [llength $names]] start end
  set start [expr {round($start * $dbu)}]
  set end [expr {round($end * $dbu)}]
  switch $edge {
    left   {set box [list [$core xMin] [expr {max($start, [$core yMin])}] [expr {[$core xMin] + $depth}] [expr {min($end, [$core yMax])}]]}
    right  {set box [list [expr {[$core xMax] - $depth}] [expr {max($start, [$core yMin])}] [$core xMax] [expr {min($end, [$core yMax])}]]}
    top    {set box [list [expr {max($start, [$core xMin])}] [expr {[$core yMax] - $depth}] [expr {min($end, [$core xMax])}] [$core yMax]]}
    bottom {set box [list [expr {max($start, [$core xMin])}] [$core yMin] [expr {min($end, [$core xMax])}] [expr {[$core yMin] + $depth}]]}
  }

  # Collect the registers and the cells between them and their pins
  set cells {}
  foreach name $names {
    lappend cells {*}[port_cells [$block findBTerm $name]]
  }
  set cells [lsort -unique $cells]

  set region [odb::dbRegion_create $block ${label}_ports]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${label}_ports]
  set area 0.0
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign $box x_low y_low x_high y_high
  set box_area [expr {double($x_high - $x_low) * ($y_high - $y_low) / $dbu / $dbu}]
  puts [format "port_fences: %-6s %3d ports, %3d cells (%.1f um2) in %.2f x %.2f um at (%.2f, %.2f), %.0f%% full" \
    $label [llength $names] [llength $cells] $area [expr {double($x_high - $x_low) / $dbu}] \
    [expr {double($y_high - $y_low) / $dbu}] [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] \
    [expr {100.0 * $area / $box_area}]]
}
