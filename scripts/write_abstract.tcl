# Abstract and parasitics of a saved stage

read_db $::env(VIEW_DB)

# Block every used layer over the die, so that the abstract shows pins and blockage alone
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "write_abstract: $::env(VIEW_LEF)"

# Write the straps of a stage before the final one, which has its own DEF
if {$::env(VIEW_DEF) ne ""} {
  write_def $::env(VIEW_DEF)
  puts "write_abstract: $::env(VIEW_DEF)"
}

# Extract the routed wires
if {$::env(VIEW_SPEF) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEW_SPEF)
  puts "write_abstract: $::env(VIEW_SPEF)"
}
