# Clock tree completion and repair

set block [ord::get_db_block]

# Name without the escapes of the flat netlist
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Driving pin of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Input nets of a one-input cell, empty for any other
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  expr {[llength $inputs] == 1 ? $inputs : {}}
}

# Clock the divider from the root net, ahead of the tree and the unit gates
lassign $::divider_clock divider original
set root_net [[$block findBTerm clk] getNet]
[$divider findITerm CLK] connect $root_net
puts "clock_tree: divider [plain_name $divider] on [$root_net getName]"

# Group the held macro clock pins by macro
set held {}
foreach entry $::macro_clocks {
  lassign $entry inst pin net_name
  dict lappend held $inst [list $pin $net_name]
}

# Net that a clock gate drives, found by walking up the tree from a net
proc branch_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "ICG*" [[[$driver getInst] getMaster] getName]]} break
    set inputs [single_input [$driver getInst]]
    if {![llength $inputs]} break
    set net [lindex $inputs 0]
  }
  return [$net getName]
}

# Clock each macro from a strong buffer beside its clock pins, fed by a small tap on a net of the
# register tree of its input flops, one level above their leaf net or higher. The tree then carries only
# the tap's input, and the long wire hangs on the tap. Hung on the tree directly, those wires and the
# strong buffers' inputs (2.3 fF each, up to 16 on one net) spread the flops' arrivals from 11 to 54 ps.
# Only flops on the macro's own branch count: the table bus flops of another unit also drive some
# macros, and the macro must keep its own gate.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set taps {}
set index 0
dict for {inst pins} $held {
  set own [lindex $pins 0 1]
  set leaves {}
  set flop_pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {[[$source getMaster] isSequential]} {
        set clock [[$source findITerm CLK] getNet]
        if {$clock ne "NULL" && [branch_root $clock] eq $own} {
          if {$clock ni $leaves} {
            lappend leaves $clock
          }
          lappend flop_pins "[plain_name $source]/CLK"
        }
        break
      }
      set inputs [single_input $source]
      if {![llength $inputs]} break
      set net [lindex $inputs 0]
    }
  }
  if {![llength $leaves]} {
    error "clock_tree: no flop on branch $own drives [plain_name $inst]"
  }

  # Find the leaf buffer nearest to the macro's clock pin
  lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] found pin_x pin_y
  set leaf ""
  set best 0
  foreach net $leaves {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "" || $distance < $best} {
      set leaf $net
      set best $distance
    }
  }

  # List the tree nets from that leaf up to the clock gate's output
  set chain [list $leaf]
  set net $leaf
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} break
    set net [lindex [single_input [$driver getInst]] 0]
    lappend chain $net
  }

  # Put the strong buffer just outside the macro's pin edge
  set box [$inst getBBox]
  set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set output [odb::dbNet_create $block "clknet_macro_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach item $pins {
    [$inst findITerm [lindex $item 0]] connect $output
  }
  $buffer setLocation [expr {$pin_x + $outward * 3 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED

  set tap [odb::dbInst_create $block $tap_master "clktap_macro_$index"]
  set feed [odb::dbNet_create $block "clknet_tap_$index"]
  $feed setSigType CLOCK
  [$tap findITerm Y] connect $feed
  [$buffer findITerm A] connect $feed
  set level [expr {min(2, [llength $chain] - 1)}]
  dict set taps $inst [list $tap $flop_pins $chain $level "[plain_name $inst]/[lindex $pins 0 0]"]
  incr index
}

# Connect a tap to a tree net and put it beside that net's pin nearest to the macro's buffer
proc hang_tap {tap net} {
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $tap} {
      lassign [$iterm getAvgXY] found target_x target_y
    }
  }
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  $input connect $net
  $tap setLocation [lindex $best 1] [lindex $best 2]
  $tap setPlacementStatus PLACED
}
dict for {inst tap} $taps {
  lassign $tap tap_inst flop_pins chain level
  hang_tap $tap_inst [lindex $chain $level]
}

# Try each level of every chain, all macros at once, and keep for each macro the level whose lead
# over its input flops comes nearest the aim, inside the skew budget and with a clock slew within the
# tree's 55 ps. Moving a tap up does not always make the macro earlier, because the tap then stands
# further away.
set lead_target $::env(MACRO_CLOCK_LEAD)
set ::slew_limit 55.0
set top_level 1
dict for {inst tap} $taps {
  set top_level [expr {max($top_level, [llength [lindex $tap 2]] - 1)}]
}
set trials {}
set flop_low 1e9
set flop_high -1e9
for {set level 1} {$level <= $top_level} {incr level} {
  dict for {inst tap} $taps {
    lassign $tap tap_inst flop_pins chain
    if {$level < [llength $chain]} {
      hang_tap $tap_inst [lindex $chain $level]
    }
  }
  estimate_parasitics -placement
  dict for {inst tap} $taps {
    lassign $tap tap_inst flop_pins chain first clock_pin
    if {$level >= [llength $chain]} continue
    set arrivals [lmap pin $flop_pins {get_property [get_pins $pin] arrival_max_rise}]
    set flop_low [expr {min($flop_low, [tcl::mathfunc::min {*}$arrivals])}]
    set flop_high [expr {max($flop_high, [tcl::mathfunc::max {*}$arrivals])}]
    set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
    set lead [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $arrival}]
    dict lappend trials $inst [list $level $lead [get_property [get_pins $clock_pin] slew_max] $arrival]
  }
}

# Keep every macro clock within the skew budget of all the flops that drive macros, 5 ps inside it
set skew_budget 55.0
set ::window_low [expr {$flop_high - $skew_budget}]
set ::window_high [expr {$flop_low + $skew_budget}]

# Price a macro's clock against the aim, the window and the slew limit
proc tap_cost {lead arrival slew} {
  set outside [expr {max(0.0, $::window_low - $arrival, $arrival - $::window_high)}]
  expr {abs($lead - $::env(MACRO_CLOCK_LEAD)) + 4.0 * $outside + ($slew > $::slew_limit ? 1000.0 + $slew : 0.0)}
}

# Measure a macro's clock as the taps stand: {cost lead}
proc tap_state {tap} {
  lassign $tap tap_inst flop_pins chain level clock_pin
  set arrivals [lmap pin $flop_pins {get_property [get_pins $pin] arrival_max_rise}]
  set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
  set lead [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $arrival}]
  list [tap_cost $lead $arrival [get_property [get_pins $clock_pin] slew_max]] $lead
}

dict for {inst tap} $taps {
  lassign $tap tap_inst flop_pins chain level clock_pin
  set best {}
  foreach trial [dict get $trials $inst] {
    lassign $trial level lead slew arrival
    set cost [tap_cost $lead $arrival $slew]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $level]
    }
  }
  hang_tap $tap_inst [lindex $chain [lindex $best 1]]
  dict set taps $inst [list $tap_inst $flop_pins $chain [lindex $best 1] $clock_pin]
}

# Taps on shared nets load each other, so move each macro that still misses one level towards its aim
# and keep the move only where the macro comes nearer
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set moves {}
  dict for {inst tap} $taps {
    lassign $tap tap_inst flop_pins chain level clock_pin
    lassign [tap_state $tap] cost lead
    if {$cost < 12.0} continue
    set step [expr {$lead < $::env(MACRO_CLOCK_LEAD) ? 1 : -1}]
    set next [expr {$level + $step}]
    if {$next < 1 || $next >= [llength $chain]} continue
    hang_tap $tap_inst [lindex $chain $next]
    dict set taps $inst [list $tap_inst $flop_pins $chain $next $clock_pin]
    dict set moves $inst [list $level $cost]
  }
  if {![dict size $moves]} break
  estimate_parasitics -placement
  set kept 0
  dict for {inst move} $moves {
    lassign $move level cost
    set tap [dict get $taps $inst]
    if {[lindex [tap_state $tap] 0] < $cost} {
      incr kept
      continue
    }
    lassign $tap tap_inst flop_pins chain next clock_pin
    hang_tap $tap_inst [lindex $chain $level]
    dict set taps $inst [list $tap_inst $flop_pins $chain $level $clock_pin]
  }
  puts "clock_tree: round $round moved $kept of [dict size $moves] taps"
}

estimate_parasitics -placement
set leads [lmap {inst tap} $taps {lindex [tap_state $tap] 1}]
puts [format "clock_tree: macro clocks lead their input flops by %.1f to %.1f ps, aim %s ps" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $lead_target]
global_connect
puts "clock_tree: [dict size $held] macros clocked from their own buffers and taps"

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
report_clock_skew -setup -digits 1

# Repair setup and hold at both corners, buffer the hold cells that break their slew limit, then legalize
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname $::env(POST_CTS_TCL)] hold_slew.tcl]
buffer_hold_slew $::env(REPORTS_DIR)/cts_hold_slew.rpt
source [file join [file dirname $::env(POST_CTS_TCL)] clock_rails.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
