# Timing view at one corner

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# Read the constraints against the built tree, so that port budgets count from its mean arrival
set propagated [expr {$::env(VIEW_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(VIEW_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Take wire loads from extraction once routed, else from placement
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

set design [[ord::get_db_block] getName]
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $design $::env(VIEW_OUT)
puts "write_timing_view: $::env(VIEW_OUT)"
