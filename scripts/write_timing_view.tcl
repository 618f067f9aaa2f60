# Timing view at one corner

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# Read the constraints against the built tree, so that port budgets count from its mean arrival
set propagated [expr {$::env(VIEW_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(VIEW_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Take wire loads from extraction once routed, else from placement
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# Read the endpoint of each bound without clock latency from the arrival table
set bounds {}
set rows 0
set table [open $::env(VIEW_REFERENCE)]
foreach line [lrange [split [string trim [read $table]] "\n"] 1 end] {
  lassign [split $line "\t"] name corner pin
  if {$corner ne $::env(VIEW_SCENE)} {
    continue
  }
  incr rows
  if {[string match bound:* $name]} {
    lappend bounds [string range $name 6 end] $pin
  }
}
close $table
if {$rows == 0} {
  error "write_timing_view: no arrival at $::env(VIEW_SCENE) in $::env(VIEW_REFERENCE)"
}

# Take the early rising arrival at a clock pin
proc early_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):} $text -> early]} {
    error "write_timing_view: no rising arrival at [get_full_name $pin]"
  }
  return $early
}

# Keep each such bound's check at its endpoint in the table
# The model takes each endpoint's own insertion out of its check and keeps the largest margin, while
# a top takes the table endpoint's insertion off the bound. A register with less insertion, such as
# one on the divided clock, would then set the port's check and read too tight at the top. Such a
# check is cut for the model alone, because the table endpoint has the least slack under the bound
# and its check covers the others.
set inputs [lmap port [all_inputs] { get_full_name $port }]
foreach {port reference} $bounds {
  set ends {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin ne ""} {
      lappend ends [get_property $path endpoint] $clock_pin [get_property $path slack]
    }
  }
  set at [lsearch -exact [lmap {end clock_pin slack} $ends { get_full_name $clock_pin }] $reference]
  if {$at < 0} {
    error "write_timing_view: $reference, the endpoint of the bound on $port, is not behind $port"
  }
  set reference_slack [lindex $ends [expr {3 * $at + 2}]]
  set reference_margin [expr {$reference_slack + [early_arrival [lindex $ends [expr {3 * $at + 1}]]]}]
  puts "write_timing_view: $port bound at $reference, slack [format %.2f $reference_slack]"
  foreach {end clock_pin slack} $ends {
    set margin [expr {$slack + [early_arrival $clock_pin]}]
    if {$slack < $reference_slack || $margin >= $reference_margin} {
      continue
    }
    set others {}
    foreach start [get_fanin -to $end -startpoints_only -flat] {
      set name [get_full_name $start]
      if {$name ne $port && $name in $inputs} {
        lappend others $name
      }
    }
    if {$others ne ""} {
      puts "write_timing_view: $port keeps the check at [get_full_name $end], which $others also reach"
      continue
    }
    set_disable_timing -from [get_property $clock_pin lib_pin_name] -to [get_property $end lib_pin_name] \
      [get_cells -of_objects $end]
    puts "write_timing_view: $port check at [get_full_name $end] cut for the model, slack\
      [format %.2f $slack], else [format %.2f [expr {$reference_margin - $margin}]] ps over the bound's check"
  }
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $design $::env(VIEW_OUT)
puts "write_timing_view: $::env(VIEW_OUT)"
