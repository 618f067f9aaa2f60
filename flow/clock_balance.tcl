# Branch balancing on the routed clock tree

# The tree builder balances each gated branch on its own and hangs the clock gates at different
# depths of the root tree, and routing on the upper layers speeds the long trunks more than the
# estimate before routing assumed. The early branches are therefore delayed here, on extracted wires,
# by a chain of small buffers in front of the branch's first cell, where the chain drives a single
# pin and its delay is known. Each branch is delayed until its latest sink comes nearest the latest
# sink of the domain without passing it, so that insertion does not grow. Macro clocks that still
# lead the latest sink by more than the skew budget are then delayed the same way in front of their
# own buffer.

# Buffers from the fastest to the slowest, about 12 to 30 ps each at SS with one pin to drive
set balance_masters [lmap name {BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  BUFx2_ASAP7_75t_R} {[ord::get_db] findMaster $name}]
set balance_step_limit 8
set balance_skew_budget 50.0
set balance_count 0

# Read the clock-tree walk
source [file join [file dirname [file normalize [info script]]] clock_walk.tcl]

# Clock sinks below a net, optionally through the clock gates, as {flops macros gates}
proc clock_sinks {net {through_gates 0}} {
  set flops {}
  set macros {}
  set gates {}
  foreach iterm [clock_tree_sinks $net $through_gates] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [string map {\\ {}} [$iterm getName]]
    if {[string match "ICG*" [$master getName]]} {
      lappend gates $inst
    } elseif {[$master isBlock]} {
      lappend macros [get_pins $pin]
    } else {
      lappend flops [get_pins $pin]
    }
  }
  list $flops $macros $gates
}

# Mean, least and greatest late arrival at the slow corner over a list of pins
proc arrivals {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Put one buffer in front of an input pin, beside its cell, and return it
proc add_delay {iterm} {
  set block [ord::get_db_block]
  set feed [$iterm getNet]
  set buffer [odb::dbInst_create $block [lindex $::balance_masters 0] "clkbal_$::balance_count"]
  set output [odb::dbNet_create $block "clknet_bal_$::balance_count"]
  incr ::balance_count
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take such a buffer out again
proc remove_delay {buffer} {
  set input [$buffer findITerm A]
  set output [[$buffer findITerm Y] getNet]
  set feed [$input getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  $input disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $feed
  }
  incr ::balance_count -1
}

# Delay an input pin one buffer at a time, of the size that lowers the cost most, while the cost falls
proc delay_towards {iterm cost} {
  set current [{*}$cost]
  for {set step 1} {$step <= $::balance_step_limit && $current > 0.5} {incr step} {
    set buffer [add_delay $iterm]
    set best {}
    foreach master $::balance_masters {
      $buffer swapMaster $master
      set next [{*}$cost]
      if {![llength $best] || $next < [lindex $best 0]} {
        set best [list $next $master]
      }
    }
    if {[lindex $best 0] >= $current} {
      remove_delay $buffer
      break
    }
    $buffer swapMaster [lindex $best 1]
    set current [lindex $best 0]
    set iterm [$buffer findITerm A]
  }
}

# Find the branch roots: each clock gate's clock pin, and each root-tree buffer whose subtree holds
# flops or macros and no clock gate
set roots {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match "ICG*" [$master getName]]} {
        dict set roots $iterm [lrange [clock_sinks [[$inst findITerm GCLK] getNet]] 0 1]
      } elseif {[string match "BUF*" [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        lassign [clock_sinks $output] flops macros gates
        if {[llength $gates]} {
          lappend next $output
        } elseif {[llength $flops]} {
          dict set roots $iterm [list $flops $macros]
        }
      }
    }
  }
  set nets $next
}

# Bring each branch's latest sink up to the domain's latest sink, never past it, so that insertion
# does not grow
set latest -1e9
dict for {iterm sinks} $roots {
  set latest [expr {max($latest, [lindex [arrivals [concat {*}$sinks]] 2])}]
}
dict for {iterm sinks} $roots {
  set flops [lindex $sinks 0]
  lassign [arrivals $flops] before_mean before_first before_last
  delay_towards $iterm [list apply {{pins latest} {
    set gap [expr {$latest - [lindex [arrivals $pins] 2]}]
    expr {$gap < -0.5 ? 1e6 - $gap : max(0.0, $gap)}
  }} [concat {*}$sinks] $latest]
  lassign [arrivals $flops] mean first last
  puts [format "clock_balance: %-28s %5d flops  %6.1f to %6.1f -> %6.1f to %6.1f ps, latest sink %6.1f ps" \
    [string map {\\ {}} [[$iterm getInst] getName]] [llength $flops] $before_first $before_last \
    $first $last $latest]
}

# Core-domain sinks: everything below the root buffers, leaving out the divider on the clock net
proc core_sinks {} {
  set flops {}
  set macros {}
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match "BUF*" [[$inst getMaster] getName]]} continue
    lassign [clock_sinks [[$inst findITerm Y] getNet] 1] more_flops more_macros
    lappend flops {*}$more_flops
    lappend macros {*}$more_macros
  }
  list $flops $macros
}

# Bring each macro clock within the skew budget of the latest sink
lassign [core_sinks] all_flops all_macros
set latest [expr {max([lindex [arrivals $all_flops] 2], [lindex [arrivals $all_macros] 2])}]
set floor [expr {$latest - $balance_skew_budget}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match "clkbuf_macro_*" [$inst getName]]} continue
  set pins [lindex [clock_sinks [[$inst findITerm Y] getNet]] 1]
  if {[lindex [arrivals $pins] 1] >= $floor} continue
  delay_towards [$inst findITerm A] [list apply {{pins floor latest} {
    lassign [arrivals $pins] mean first last
    expr {max(0.0, $floor - $first) + max(0.0, $last - $latest)}
  }} $pins $floor $latest]
  incr moved
}
lassign [core_sinks] all_flops all_macros
lassign [arrivals $all_flops] mean first last
puts [format "clock_balance: flops %.1f to %.1f ps, macros from %.1f ps, %d early macros" \
  $first $last [lindex [arrivals $all_macros] 1] $moved]
puts "clock_balance: $balance_count buffers added"
