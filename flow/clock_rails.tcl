# Clock buffers near the rail stacks

# The rails reach the M7 straps through a via stack at every crossing, so inside a row a cell draws
# from stacks on both sides, at most 3.24 um away. Where a macro cuts a row short, the stub beyond
# the last stack is fed from one side only, and a clock buffer at its end (28 uW, ten times a flop)
# gave the worst VSS drop of run r13. Each clock buffer is therefore moved to within 1.62 um of the
# last stack of a stub, which matches the worst case inside a row.

set rail_block [ord::get_db_block]
set rail_dbu [$rail_block getDbUnitsPerMicron]
set stub_reach [expr {round(1.62 * $rail_dbu)}]
set site_step [[lindex [$rail_block getRows] 0] getSpacing]

# Collect rails and strap centres by supply
set rails {}
set straps {}
foreach net_name {VDD VSS} {
  set net [$rail_block findNet $net_name]
  dict set rails $net_name {}
  dict set straps $net_name {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend rails $net_name [list $y [$box xMin] [$box xMax]]
      } elseif {$layer eq "M7"} {
        dict lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  dict set straps $net_name [lsort -integer -unique [dict get $straps $net_name]]
}

# Range of centres that a supply allows on a cell's rail: between the first and last stack of the
# rail, plus the stub reach past each end
proc rail_range {rails straps net_name center_x edge_ys reach} {
  foreach rail [dict get $rails $net_name] {
    lassign $rail y low high
    if {[lsearch -exact $edge_ys $y] < 0 || $center_x < $low || $center_x > $high} continue
    set stacks [lmap x [dict get $straps $net_name] {expr {$x >= $low && $x <= $high ? $x : [continue]}}]
    if {![llength $stacks]} {
      return {}
    }
    return [list [expr {max($low, [lindex $stacks 0] - $reach)}] [expr {min($high, [lindex $stacks end] + $reach)}]]
  }
  return {}
}

# Move each clock buffer into the range that both supplies allow
set moved 0
set checked 0
foreach inst [$rail_block getInsts] {
  set master [$inst getMaster]
  if {![string match "BUF*" [$master getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  incr checked
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set edge_ys [list [$box yMin] [$box yMax]]
  set low -1
  set high -1
  foreach net_name {VDD VSS} {
    set range [rail_range $rails $straps $net_name $center_x $edge_ys $stub_reach]
    if {![llength $range]} continue
    lassign $range range_low range_high
    set low [expr {$low < 0 ? $range_low : max($low, $range_low)}]
    set high [expr {$high < 0 ? $range_high : min($high, $range_high)}]
  }
  if {$low < 0 || $low > $high || ($center_x >= $low && $center_x <= $high)} continue
  set target [expr {$center_x < $low ? $low : $high}]
  set shift [expr {$target - $center_x}]
  set shift [expr {$site_step * round(double($shift) / $site_step)}]
  if {$shift == 0} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  puts [format "clock_rails: %s moved %.3f um towards its rail stack" [$inst getName] [expr {double($shift) / $rail_dbu}]]
  incr moved
}
puts "clock_rails: $moved of $checked clock buffers moved"
