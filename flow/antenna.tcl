# Antenna repair

# Add diodes where a routed net breaks the antenna rules, and route them in
set violations [check_antennas]
for {set round 1} {$violations && $round <= 3} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/antenna_route_drc.rpt -verbose 1
  set violations [check_antennas]
}
check_antennas -report_file $::env(REPORTS_DIR)/antennas.rpt
puts "antenna: $violations nets break the antenna rules"
