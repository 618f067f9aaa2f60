# Port paths of the block, from its views or from its netlist

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}
puts "views_check: $::env(CHECK_TOP) from $::env(CHECK_NETLIST), constraints $::env(CHECK_SDC)"

# Worst slack of the paths that start or end at a port
proc port_slack {port side} {
  if {[get_property $port direction] eq "output"} {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

proc write_slacks {file_name} {
  set out [open $file_name w]
  set count 0
  foreach port [lsort -dictionary [lmap item [concat [all_inputs] [all_outputs]] { get_full_name $item }]] {
    set object [get_ports $port]
    puts $out "$port\t[port_slack $object max]\t[port_slack $object min]"
    incr count
  }
  close $out
  puts "views_check: $count ports, $file_name"
}

write_slacks $::env(CHECK_OUT)

# Time the block again without reconvergence pessimism removal, which a model cannot have
if {[info exists ::env(CHECK_NO_CRPR_OUT)] && $::env(CHECK_NO_CRPR_OUT) ne ""} {
  set sta_crpr_enabled 0
  write_slacks $::env(CHECK_NO_CRPR_OUT)
}

# Show the worst path of each side
report_checks -path_delay max -format full_clock -digits 2
report_checks -path_delay min -format full_clock -digits 2
