# Pin sides

source [file join [file dirname [info script]] port_bands.tcl]

# Put the streams on the pipe's ends, the AXI slave, clock and resets north and test south
set_io_pin_constraint -pin_names [ports_matching {rst_n}] -region top:*
set_io_pin_constraint -pin_names [ports_matching {scan_* test_mode}] -region bottom:*

# Hold each banded interface to the stretch of edge beside its register fence
foreach band [port_bands] {
  lassign $band label patterns edge middle
  set names [ports_matching $patterns]
  lassign [band_span $edge $middle [llength $names]] start end
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $start $end]
  puts [format "pins: %-6s %3d pins on the %s edge from %.1f to %.1f um" $label [llength $names] $edge $start $end]
}

# Bring the clock in at the middle of the north edge
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set_io_pin_constraint -pin_names {clk} -region [format "top:%.2f-%.2f" [expr {$middle - 2.0}] [expr {$middle + 2.0}]]
