# Hold cell slew

# Buffer the output of each hold cell that breaks its slew limit. Hold repair can hang the weakest
# delay cell on a long net: one on the table write bus drove an LFNST and a pass-1 macro pin 50 um apart
# at 610 ps of slew, against 320 ps (run r22). A buffer after it keeps the cell's delay for hold.
proc buffer_hold_slew {report} {
  report_check_types -max_slew -violators > $report
  set block [ord::get_db_block]
  set buffered 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(hold\S*)/Y\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    insert_buffer -net [$net getName] -buffer_cell $::env(HOLD_SLEW_BUFFER) -buffer_name holdslew -net_name holdslew
    incr buffered
  }
  close $file
  puts "hold_slew: $buffered hold cells over their slew limit buffered"
  return $buffered
}
