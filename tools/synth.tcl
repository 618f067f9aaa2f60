# Synthesis of the block

set out_dir $::env(SYNTH_DIR)
set top $::env(DESIGN_TOP)
file mkdir $out_dir

# Read the libraries, the macros' last
read_liberty -cache $out_dir/liberty_cache {*}$::env(SYNTH_LIBS)

# Keep flops low-Vt, bar the cells that have no scan twin or that the flow inserts itself
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers by name, so that the register record and the scan chains follow the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name flattened cells by their full instance path, as the layout scripts query them
set_flatten_separator /

# Build each unit in place, so that every cell carries its unit's path
set_keep_hierarchy -in_place {*}$::env(SYNTH_UNITS)

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)
synthesize -effort $::env(SYNTH_EFFORT)

# Write the netlist and its reports
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_results
