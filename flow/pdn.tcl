# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A mesh from the cell rails to the bumps: M1 and M2 rails, M7 straps across the rows, M8 straps
# along them and M9 straps under the bumps. The rails stop at M7, so that no stack of one net has
# to pass an M8 strap of the other. The M8 straps spread a bump's current sideways to the M9 straps
# that no pad covers; without them the sign-off drop was 16.5% (run r12).
# The M7 pitch lets straps of both nets cross every row that a pin channel leaves beside a macro.
# M7 straps are 0.544 um, the widest that M7's width table allows. M8 and M9 straps keep 1.64 and
# 1.296 um apart, above the 1.0 um that the technology asks between wide straps, and under the
# 2.0 um maximum width.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.696 -pitch 6.48 -offset 1.888 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.944 -spacing 1.296 -pitch 6.48 -offset 1.188 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Keep each stack to two cuts a level, so that it blocks few signal tracks on M3 to M6. The cut
# pitches keep the via spacing rules of V6 to V8, which the default arrays break.
add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tie the macros' M4 supply pins to the M7 straps through M5 and M6 straps over each macro. The M6
# straps are 0.544 um, under the 640 nm that M6 allows across its direction.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeram7_64x256 fakeram_256x128} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macros -layer M6 -width 0.544 -spacing 1.256 -pitch 3.6 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
