# Clock report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_NAME).odb $::env(STAGE_NAME).sdc

set block [ord::get_db_block]
set out $::env(STAGE_OUT)

# Take parasitics from the stage's wires
set parasitics [expr {[info exists ::env(STAGE_PARASITICS)] ? $::env(STAGE_PARASITICS) : "placement"}]
if {$parasitics eq "extraction"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Pass the extraction to the timer through a SPEF, one read per corner
  set spef $::env(STAGE_OUT)/clock_report.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Name without the escapes of the flat netlist
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Clock sinks below a net, through the tree's buffers, stopping at clock gates
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          lappend sinks $iterm
          continue
        }
        set outputs {}
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend outputs [$pin getNet]
          }
        }
        if {[string match "BUF*" [$master getName]] || [string match "INV*" [$master getName]]} {
          lappend next {*}$outputs
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Late arrival at the slow corner and slew of a sink's clock pin
proc sink_timing {iterm} {
  set pin [get_pins [string map {\\ {}} [$iterm getName]]]
  list [get_property $pin arrival_max_rise] [get_property $pin slew_max]
}

# Summarize a group of sinks: counts, insertion and skew of all sinks and of the flops alone
proc summarize {name sinks} {
  set all {}
  set flops {}
  set macros 0
  set slew 0.0
  foreach iterm $sinks {
    lassign [sink_timing $iterm] arrival pin_slew
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend all $arrival
    set slew [expr {max($slew, $pin_slew)}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    } else {
      lappend flops $arrival
    }
  }
  if {![llength $all]} {
    return [format "%-20s %6d sinks, none timed" $name [llength $sinks]]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set flop_skew [expr {[llength $flops] ? [tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops] : 0.0}]
  format "%-20s %6d %6d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" $name [llength $flops] $macros \
    $low $mean $high [expr {$high - $low}] $flop_skew $slew
}

# Find the clock gates, the divider and the test clock mux
set gates {}
set divider_pin NULL
set axi_net NULL
set root_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend gates [list [lindex [split $name /] 0] $inst]
  } elseif {$name eq "u_clk_rst/u_clk_mux/u_mux"} {
    set axi_net [[$inst findITerm Y] getNet]
  }
}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential] && ![string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
    set divider_pin $iterm
  }
}

# Report each gated branch, the ungated branch, the whole core domain and clk_axi
set report [open $out/clock.rpt w]
puts $report "Clock tree at the slow corner ($parasitics parasitics), late arrival in ps"
puts $report [format "%-20s %6s %6s %6s %6s %6s %6s %6s %6s" branch flops macros min mean max skew \
  "flops" slew]
puts $report [format "%-20s %6s %6s %6s %6s %6s %6s %6s %6s" "" "" "" "" "" "" "" skew ""]
set core {}
foreach gate [lsort -index 0 $gates] {
  lassign $gate unit inst
  set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
  lappend core {*}$sinks
  puts $report [summarize $unit $sinks]
}
set ungated {}
foreach iterm [tree_sinks $root_net] {
  set master [[$iterm getInst] getMaster]
  if {[string match "ICG*" [$master getName]] || $iterm eq $divider_pin} continue
  lappend ungated $iterm
}
lappend core {*}$ungated
puts $report [summarize "(ungated)" $ungated]
puts $report [summarize "clk core domain" $core]
if {$axi_net ne "NULL"} {
  puts $report [summarize "clk_axi" [tree_sinks $axi_net]]
}
if {$divider_pin ne "NULL"} {
  puts $report [summarize "divider" [list $divider_pin]]
}

# Flop behind a net, through at most three buffers or inverters, or NULL
proc input_flop {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      return $source
    }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} break
    set net [[$source findITerm A] getNet]
  }
  return NULL
}

# Compare each macro's clock with the flops that drive its inputs
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock NULL
  foreach pin {clk wclk} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set clock [$inst findITerm $pin]
    }
  }
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $clock} continue
    set source [input_flop [$iterm getNet]]
    if {$source ne "NULL"} {
      lappend arrivals [lindex [sink_timing [$source findITerm CLK]] 0]
    }
  }
  if {[llength $arrivals] && $clock ne "NULL"} {
    set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend leads [expr {$flop_mean - [lindex [sink_timing $clock] 0]}]
  }
}
if {[llength $leads]} {
  puts $report [format "macro clock ahead of its input flops: min %.1f, mean %.1f, max %.1f ps over %d macros" \
    [tcl::mathfunc::min {*}$leads] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
    [tcl::mathfunc::max {*}$leads] [llength $leads]]
}
close $report
puts "clock_report: written to $out/clock.rpt"
