# Post-route timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_2_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set out $::env(STAGE_OUT)

# Extract the routed wires and hand them to the timer at every corner
proc read_extraction {file} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

# Print worst and total slack, setup at the slow corner and hold at the fast one
proc print_slack {tag} {
  foreach {corner kind} {slow max fast min} {
    puts [format "route_repair: %-6s %-5s %-4s WNS %8.1f ps  TNS %10.1f ps" $tag $corner $kind \
      [worst_slack -$kind -corner $corner] [total_negative_slack -$kind -corner $corner]]
  }
}

define_process_corner -ext_model_index 0 X
read_extraction $out/routed.spef
print_slack routed

# Note each cell's master and place and each net's pins, to find what the repair touches
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Hold the placed cells where they stand, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Balance the gated branches, delay the scan hops between domains, then repair setup and hold, on
# the extracted wires
global_route -start_incremental
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
source [file join [file dirname [file normalize [info script]]] scan_hold.tcl]
print_slack balanced
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source [file join [file dirname [file normalize [info script]]] hold_slew.tcl]
buffer_hold_slew $out/hold_slew.rpt
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed, moved or were resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_repair: [dict size $touched] nets to route again"

# Route the touched nets, globally and then in detail
global_route -end_incremental -congestion_report_file $out/congestion.rpt
if {[dict size $touched]} {
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  read_extraction $out/repaired.spef
}
print_slack repaired

write_db $::env(RESULTS_DIR)/5_2_repair.odb
