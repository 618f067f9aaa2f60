# Setup repair after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Print worst and total setup slack at the slow corner
proc print_slack {tag} {
  puts [format "place_repair: %-6s WNS %8.1f ps  TNS %10.1f ps" $tag \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
}

estimate_parasitics -placement
print_slack placed

# Repair setup only. The clocks are still ideal here, so hold is left to the repair after the tree,
# which sees the real arrivals.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
print_slack repair
write_db $::env(RESULTS_DIR)/3_place_repair.odb
