# Pin sides

# List the ports whose names match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Put the streams on the pipe's ends, the AXI slave, clock and resets north and test south
set_io_pin_constraint -pin_names [ports_matching {coef_*}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {resid_*}] -region right:*
set_io_pin_constraint -pin_names [ports_matching {s_axi_* rst_n axi_phase}] -region top:*
set_io_pin_constraint -pin_names [ports_matching {scan_* test_mode}] -region bottom:*

# Bring the clock in at the middle of the north edge
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set_io_pin_constraint -pin_names {clk} -region [format "top:%.2f-%.2f" [expr {$middle - 2.0}] [expr {$middle + 2.0}]]
