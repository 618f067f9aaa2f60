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

# Read the clock-tree walk
source [file join [file dirname [file dirname [file normalize [info script]]]] flow clock_walk.tcl]

# Late arrival at the slow corner and slew of a sink's clock pin
proc sink_timing {iterm} {
  set pin [get_pins [string map {\\ {}} [$iterm getName]]]
  list [get_property $pin arrival_max_rise] [get_property $pin slew_max]
}

# Measure a group of sinks: counts, insertion and skew of all sinks and of the flops alone
proc measure {sinks} {
  set all {}
  set flops {}
  set macros 0
  set untimed 0
  set slew 0.0
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    }
    lassign [sink_timing $iterm] arrival pin_slew
    if {![string is double -strict $arrival]} {
      incr untimed
      continue
    }
    lappend all $arrival
    set slew [expr {max($slew, $pin_slew)}]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend flops $arrival
    }
  }
  set figures [dict create sinks [llength $sinks] flops [expr {[llength $sinks] - $macros}] macros $macros \
    untimed $untimed]
  if {[llength $all]} {
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    dict set figures min $low
    dict set figures mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict set figures max $high
    dict set figures skew [expr {$high - $low}]
    dict set figures flop_skew [expr {[llength $flops] ? \
      [tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops] : 0.0}]
    dict set figures slew $slew
  }
  return $figures
}

# Format the table row of a measured group
proc row {name figures} {
  if {![dict exists $figures max]} {
    return [format "%-20s %6d %6d %7d  none timed" $name [dict get $figures flops] [dict get $figures macros] \
      [dict get $figures untimed]]
  }
  format "%-20s %6d %6d %7d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" $name [dict get $figures flops] \
    [dict get $figures macros] [dict get $figures untimed] [dict get $figures min] [dict get $figures mean] \
    [dict get $figures max] [dict get $figures skew] [dict get $figures flop_skew] [dict get $figures slew]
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
set report_file $out/clock.rpt
file delete $report_file
set report [open $report_file w]
puts $report "Clock tree at the slow corner ($parasitics parasitics, the SDC's derates), late arrival in ps"
puts $report [format "%-20s %6s %6s %7s %6s %6s %6s %6s %6s %6s" branch flops SRAM untimed min mean max skew \
  "flops" slew]
puts $report [format "%-20s %6s %6s %7s %6s %6s %6s %6s %6s %6s" "" "" pins "" "" "" "" "" skew ""]
set core {}
foreach gate [lsort -index 0 $gates] {
  lassign $gate unit inst
  set sinks [clock_tree_sinks [[$inst findITerm GCLK] getNet]]
  lappend core {*}$sinks
  puts $report [row $unit [measure $sinks]]
}
set ungated {}
foreach iterm [clock_tree_sinks $root_net] {
  set master [[$iterm getInst] getMaster]
  if {[string match "ICG*" [$master getName]] || $iterm eq $divider_pin} continue
  lappend ungated $iterm
}
lappend core {*}$ungated
puts $report [row "(ungated)" [measure $ungated]]
set core_figures [measure $core]
puts $report [row "clk core domain" $core_figures]
set axi_sinks {}
set axi_figures [dict create]
if {$axi_net ne "NULL"} {
  set axi_sinks [clock_tree_sinks $axi_net]
  set axi_figures [measure $axi_sinks]
  puts $report [row "clk_axi" $axi_figures]
}
if {$divider_pin ne "NULL"} {
  puts $report [row "divider" [measure [list $divider_pin]]]
}

# Count the flops and SRAM clock pins that the walks above did not reach
set reached [dict create]
foreach iterm [concat $core $axi_sinks [list $divider_pin]] {
  if {$iterm ne "NULL"} {
    dict set reached [$iterm getInst] 1
    dict set reached $iterm 1
  }
}
set missed_flops 0
set missed_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach pin {clk wclk rclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && ![dict exists $reached $iterm]} {
        incr missed_pins
      }
    }
  } elseif {[$master isSequential] && ![string match "ICG*" [$master getName]] && ![dict exists $reached $inst]} {
    incr missed_flops
  }
}
puts $report "sinks outside the clock trees: $missed_flops flops, $missed_pins SRAM clock pins"

# Give the insertion at the clk pin that the top's tree balances to
if {[dict exists $core_figures mean]} {
  puts $report [format "clk pin insertion for the top's tree: mean %.1f ps over the core domain (%.1f to %.1f)" \
    [dict get $core_figures mean] [dict get $core_figures min] [dict get $core_figures max]]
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

# Judge the targets only where asked, so that a stage build reports its tree without stopping on a miss
if {![info exists ::env(CLOCK_CHECK)] || $::env(CLOCK_CHECK) ne "1"} {
  puts $report "targets not judged in this run"
  close $report
  puts "clock_report: written to $report_file"
  exit 0
}

# Compare one figure with its bound, failing where either is missing
proc judge {name figures key bound_name text} {
  set bound [expr {[info exists ::env($bound_name)] ? $::env($bound_name) : ""}]
  if {![string is double -strict $bound]} {
    return [list 0 [format "  %-18s FAIL  no bound in %s" $name $bound_name]]
  }
  if {![dict exists $figures $key] || [dict get $figures untimed]} {
    set why [expr {[dict exists $figures untimed] ? "[dict get $figures untimed] sinks untimed" : "no sinks found"}]
    return [list 0 [format "  %-18s FAIL  not measured (%s), at most %.1f ps" $name $why $bound]]
  }
  set value [dict get $figures $key]
  set passed [expr {$value <= $bound}]
  list $passed [format "  %-18s %s  %.1f ps %s, at most %.1f ps" $name [expr {$passed ? "pass" : "FAIL"}] \
    $value $text $bound]
}

set results {}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {$parasitics ne "extraction"} {
  lappend results [list 0 [format "  %-18s FAIL  %s estimates, the targets hold on extracted wires" \
    parasitics $parasitics]]
}
if {[lsearch -exact $corners slow] < 0} {
  lappend results [list 0 [format "  %-18s FAIL  no slow corner among '%s'" corners $corners]]
}
if {$missed_flops || $missed_pins} {
  lappend results [list 0 [format "  %-18s FAIL  %d flops and %d SRAM clock pins outside the clock trees" \
    "clock sinks" $missed_flops $missed_pins]]
}
lappend results [judge "clk skew" $core_figures skew CLOCK_MAX_SKEW \
  "over [dict get $core_figures flops] core-domain flops and [dict get $core_figures macros] SRAM clock pins"]
lappend results [judge "clk insertion" $core_figures max CLOCK_MAX_INSERTION "at the latest core-domain sink"]
lappend results [judge "clk_axi insertion" $axi_figures max CLOCK_MAX_INSERTION_AXI "at the latest clk_axi flop"]

# Write the verdict to the report and the log
set failed 0
puts $report "Targets at the slow corner"
foreach result $results {
  lassign $result passed line
  incr failed [expr {!$passed}]
  puts $report $line
  puts "clock_report: [string trim $line]"
}
set verdict [expr {$failed ? "CLOCK CHECKS FAIL $failed of [llength $results]" : "CLOCK CHECKS PASS"}]
puts $report $verdict
close $report
puts "clock_report: written to $report_file"
puts $verdict
exit [expr {$failed ? 1 : 0}]
