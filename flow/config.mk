# Layout settings

export DESIGN_NAME = iqit
export DESIGN_NICKNAME = iqit
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MACRO_NAMES = fakeregfile_64x64 fakeram7_64x256 fakeram_256x128

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform resets this list after the design's settings, so it is held with override. DFFHQx4
# has no scan twin, and the scan swap places the scan flops itself. The weak xp cells stay barred by
# their initial letters, which leaves the HB delay cells free for hold repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *DFF*_R *DFF*_SL \
  SDF*_R SDF*_SL DHL* DLL*

# Floorplan
# The core holds the cell area of the routed design and the macros at 63% utilization, 1.6 times as
# wide as it is tall. CORE_CELL_AREA is the standard-cell area, taps included, that the last routed
# pass measured (run r13).
export CORE_CELL_AREA = 17513
export CORE_UTILIZATION_TARGET = 63
export CORE_ASPECT = 1.6
export CORE_DIE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0
export SCAN_EXCLUDE = */u_*sync*/*

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# Least channel widths (um): at the die's edge in front of a pin edge, at the die's edge behind a
# column, where the port fences stand (3 um), and between columns
export MACRO_EDGE_CHANNEL = 10.8
export MACRO_BACK_CHANNEL = 4.32
export MACRO_CHANNEL = 8.64

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Pins
# A banded interface's stretch of edge is this long for each of its pins (um), and its port registers
# stand in a fence this deep along it (um), so that every port register is within the bound of its pin.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PORT_BAND_PER_PIN = 0.6
export PORT_FENCE_DEPTH = 3.0
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/port_fences.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pins_placed.tcl
export SCAN_CHAINS = 16
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# Timing repair runs after the tree, once the constraints are read again, so that port budgets
# count from the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# Buffer after a hold cell that breaks its slew limit
export HOLD_SLEW_BUFFER = BUFx4_ASAP7_75t_R
# Each macro's clock is aimed this far (ps) ahead of the flops that drive its inputs, to cover most of
# the macros' input hold without spending the skew budget.
export MACRO_CLOCK_LEAD = 30

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Detailed route
# Antennas are checked and repaired in the final stage, ahead of the filler cells.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FILLCELL_TCL = $(FLOW_DIR)/antenna.tcl

# Final database
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
