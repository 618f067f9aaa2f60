# Netlist of a saved stage

read_db $::env(STAGE_DB)

# Leave out the cells without signal pins (taps, filler, decap), which carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins [lsearch -all -inline -not -regexp \
      [lmap mterm [$master getMTerms] { $mterm getSigType }] {^(POWER|GROUND)$}]
    if {![llength $signal_pins]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "stage_netlist: [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical-only masters left out"
