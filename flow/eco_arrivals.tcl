# Arrival times of the base layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_spef -corner slow $::env(ECO_BASE_SPEF)

# Write the latest arrival at the slow corner of every net that a cell drives, in ps
set out [open $::env(ECO_ARRIVALS) w]
puts $out "# net\tarrival_ps"
set count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} continue
  set net [get_property $pin net]
  if {$net eq "NULL" || $net eq ""} continue
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} continue
  puts $out "[get_full_name $net]\t[format %.1f [expr {max($rise, $fall)}]]"
  incr count
}
close $out
puts "eco: arrivals of $count nets written"
