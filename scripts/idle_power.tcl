# Standard-cell power from a recorded activity

set platform $::env(PLATFORM_DIR)

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Take the extracted parasitics, or estimate them from the placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "idle_power: parasitics from $::env(POWER_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "idle_power: parasitics estimated from the placement"
}

# Annotate the window's activity
source $::env(POWER_ACTIVITY)
report_activity_annotation
report_power -digits 5
