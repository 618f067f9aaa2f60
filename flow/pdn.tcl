# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, tied to the M9 straps by via stacks
# The M9 pitch lets straps of both nets cross every row that a pin channel leaves beside a macro.
# Straps on M8 run only over the macros, because across the rows an M8 strap would cut the stacks
# of the other net's rails below it.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.08 -spacing 2.16 -pitch 6.48 -offset 1.62 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Keep each stack to two cuts a level, so that it blocks few signal tracks on M3 to M7. The cut
# pitches keep the via spacing rules of V6 and V8, which the default arrays break.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.078 0.114}

# Tie the macros' M4 supply pins to M9 through M5 and M8 straps
# A stack from M5 to M8 leaves M6 and M7 landings as large as the crossing. The M8 straps are
# therefore 0.544 um wide, because M6 may be at most 640 nm across its direction, and the stack
# keeps to one column of cuts, so that each V7 sits 44 nm inside the 0.12 um M7 landing.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeram7_64x256 fakeram_256x128} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macros -layer M8 -width 0.544 -spacing 1.256 -pitch 3.6 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_columns 1
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}
