# Pass regions (trial)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(1.08 * $dbu)}]

# Give the outlines of a unit's macros, or of every macro
proc macro_boxes {block {unit *}} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match "$unit/*" [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    error "pass_regions: no macro under $unit"
  }
  return $boxes
}

# Give the west or east edge, or the middle, of a unit's macros
proc macro_x {block unit where} {
  set boxes [macro_boxes $block $unit]
  set west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  return [switch $where {west {set west} east {set east} middle {expr {($west + $east) / 2}}}]
}

# Give the strips south and north of the macros between two x
proc strips {block west east halo} {
  set core [$block getCoreArea]
  set low [$core yMax]
  set high [$core yMin]
  foreach box [macro_boxes $block] {
    lassign $box x_low y_low x_high y_high
    if {$x_high <= $west || $x_low >= $east} continue
    set low [expr {min($low, $y_low - $halo)}]
    set high [expr {max($high, $y_high + $halo)}]
  }
  return [list [list $west [$core yMin] $east $low] [list $west $high $east [$core yMax]]]
}

# Give the strip north or south of each macro column between two x, one box a column
proc column_strips {block west east halo side} {
  set core [$block getCoreArea]
  set spans {}
  foreach box [lsort -integer -index 0 [macro_boxes $block]] {
    lassign $box x_low y_low x_high y_high
    if {$x_low < $west || $x_high > $east} continue
    if {[llength $spans] && $x_low <= [lindex $spans end 2]} {
      lassign [lindex $spans end] span_low bottom span_high top
      lset spans end [list $span_low [expr {min($bottom, $y_low)}] [expr {max($span_high, $x_high)}] [expr {max($top, $y_high)}]]
    } else {
      lappend spans $box
    }
  }
  set boxes {}
  foreach span $spans {
    lassign $span x_low bottom x_high top
    if {$side eq "north"} {
      lappend boxes [list $x_low [expr {$top + $halo}] $x_high [$core yMax]]
    } else {
      lappend boxes [list $x_low [$core yMin] $x_high [expr {$bottom - $halo}]]
    }
  }
  return $boxes
}

# Pick the boxes of each pass. full: from the LFNST column or the middle of the transpose to the
# middle of the transpose or the pass-2 column, over the core's height. sides: the pin channel and
# the strips on the pass's side of the middle of the transpose. strips: the pin channel and the strip
# north (pass 1) or south (pass 2) of every column from the LFNST kernels to the pass-2 matrices.
set middle [macro_x $block u_transpose middle]
set channel1 [list [macro_x $block u_pass1 east] [$core yMin] [macro_x $block u_transpose west] [$core yMax]]
set channel2 [list [macro_x $block u_transpose east] [$core yMin] [macro_x $block u_pass2 west] [$core yMax]]
set west [macro_x $block u_lfnst west]
set east [macro_x $block u_pass2 east]
switch $::env(PASS_REGIONS) {
  full {
    set regions [list [list u_pass1 [list $west [$core yMin] $middle [$core yMax]]] \
      [list u_pass2 [list $middle [$core yMin] $east [$core yMax]]]]
  }
  sides {
    set regions [list [list u_pass1 $channel1 {*}[strips $block $west $middle $halo]] \
      [list u_pass2 $channel2 {*}[strips $block $middle $east $halo]]]
  }
  strips {
    set regions [list [list u_pass1 $channel1 {*}[column_strips $block $west $east $halo north]] \
      [list u_pass2 $channel2 {*}[column_strips $block $west $east $halo south]]]
  }
}

# Make each region and put the pass's cells in its group
foreach entry $regions {
  set unit [lindex $entry 0]
  set region [odb::dbRegion_create $block ${unit}_region]
  $region setRegionType $::env(PASS_REGION_TYPE)
  set area 0.0
  foreach box [lrange $entry 1 end] {
    odb::dbBox_create $region {*}$box
    lassign $box x_low y_low x_high y_high
    set area [expr {$area + double($x_high - $x_low) * ($y_high - $y_low) / $dbu / $dbu}]
  }
  set group [odb::dbGroup_create $region ${unit}_region]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match "$unit/*" [string map {\\ {}} [$inst getName]]]} continue
    $group addInst $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "pass_regions: %s %s, %d boxes, %.0f um2 of cells in %.0f um2" $unit [$region getRegionType] \
    [expr {[llength $entry] - 1}] $cell_area $area]
}
