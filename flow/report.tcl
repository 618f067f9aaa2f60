# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_NAME).odb $::env(STAGE_NAME).sdc

set out $::env(STAGE_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $out/summary.rpt w]

# Name without the escapes of the flat netlist
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Count cells and area by unit
set cell_area 0.0
set macro_area 0.0
set unit_cells {}
set unit_area {}
set placed 1
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match "DECAP*" [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match "hold*" [plain_name $inst]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {![$inst isPlaced]} {
    set placed 0
  }
  set unit [lindex [split [plain_name $inst] /] 0]
  if {![string match "u_*" $unit] || [llength [split [plain_name $inst] /]] == 1} {
    set unit "(top)"
  }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "core            %.2f x %.2f um, %.0f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts $summary [format "cells           %d, %.0f um2" [tcl::mathop::+ {*}[dict values $unit_cells]] $cell_area]
puts $summary [format "macros          %.0f um2" $macro_area]
puts $summary [format "utilization     %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "hold cells      %d, %.1f um2, %.2f%% of cell area" $hold_cells $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
foreach unit [lsort [dict keys $unit_cells]] {
  puts $summary [format "  %-20s %7d cells %9.1f um2" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}

# Take parasitics from the stage's wires
set parasitics [expr {[info exists ::env(STAGE_PARASITICS)] ? $::env(STAGE_PARASITICS) : "placement"}]
if {$parasitics eq "extraction"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # Hand the extraction to the timer through a SPEF, one read per corner, since the timer sees no
  # extracted wires until the file is read
  write_spef $out/iqit.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/iqit.spef
  }
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {$placed} {
  estimate_parasitics -placement
}

# Time the slow corner for setup and the fast one for hold
foreach {corner kind} {slow max fast min} {
  puts $summary [format "%-5s %-4s WNS %9.1f ps  TNS %11.1f ps" $corner $kind \
    [worst_slack -$kind -corner $corner] [total_negative_slack -$kind -corner $corner]]
}
close $summary

report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $out/setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_setup -verbose > $out/check_setup.rpt

# Check the supply nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_def $out/iqit.def
