# Hand-off constraints of one mode

# Load every corner, so that each clock's reference pin is the one nearest its mean arrival at all of them
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEW_DB)

# Take wire loads from extraction once routed, else from placement
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Read the constraints on the extracted tree, so that port budgets count from its mean arrival
set propagated [expr {$::env(VIEW_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(VIEW_CONSTRAINTS)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

write_sdc -digits 4 $::env(VIEW_SDC_OUT)
puts "write_mode_sdc: $::env(VIEW_SDC_OUT)"

# Record each clock's reference pin with its early and late arrival, and the mean over the port registers
set table [open $::env(VIEW_REFERENCE_OUT) w]
puts $table "clock\tcorner\treference_pin\tearly_ps\tlate_ps\tmean_ps"
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set options [at_mean_arrival $clock]
  set at [lsearch $options -reference_pin]
  if {$at < 0} {
    puts "write_mode_sdc: $clock has no reference pin (no clock tree)"
    continue
  }
  set pin [lindex $options $at+1]
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "write_mode_sdc: no rising arrival of $clock at [get_full_name $pin] in $corner"
    }
    set mean [format %.3f [mean_clock_arrival $clock $corner]]
    puts $table "$clock\t$corner\t[get_full_name $pin]\t$early\t$late\t$mean"
    puts "write_mode_sdc: $clock $corner [get_full_name $pin] $early $late, mean $mean"
  }
}
close $table

# Record the endpoint clock pin of each port bound without clock latency, since a timing model
# holds that pin's insertion inside its check and a top has to take it off the bound
set file [open $::env(VIEW_SDC_OUT)]
set written [string map [list "\\\n" " "] [read $file]]
close $file
set table [open $::env(VIEW_REFERENCE_OUT) a]
foreach line [split $written "\n"] {
  if {![string match "set_max_delay*-ignore_clock_latency*" $line]} {
    continue
  }
  foreach {-> port} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
    foreach corner $corners {
      set worst ""
      foreach path [find_timing_paths -from [get_ports $port] -path_delay max -scenes $corner -group_path_count 4] {
        set pin [get_property $path endpoint_clock_pin]
        if {$pin eq ""} {
          continue
        }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $pin]
        }
      }
      if {$worst eq ""} {
        error "write_mode_sdc: no clocked endpoint behind $port in $corner"
      }
      set pin [lindex $worst 1]
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "write_mode_sdc: no rising arrival at [get_full_name $pin] in $corner"
      }
      set mean [format %.3f [expr {($early + $late) / 2}]]
      puts $table "bound:$port\t$corner\t[get_full_name $pin]\t$early\t$late\t$mean"
      puts "write_mode_sdc: $port bound ends at [get_full_name $pin] in $corner, $early $late"
    }
  }
}
close $table
