# Layout flow constraints

# Take the functional constraints as they are signed off.
source constraints/iqit_func.sdc

# Free the scan enable, so that placement and repair also see the shift paths through the scan
# muxes, whose hold the shift mode needs.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# Give the scan inputs their shift-mode share of the cycle. They are read only while shifting, and
# the hold cells that shift mode needs behind them would otherwise fail the functional 285 ps budget
# in the repair, which then stops short on the real paths.
set_input_delay {*}$core_edge -max 0 [get_ports {scan_in[*]}]
