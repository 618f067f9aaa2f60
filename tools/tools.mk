# Tool command lines

# Synthesis runs gatesyn, the layout runs OpenROAD-flow-scripts on laypnr. Include this file from the
# project root. Every stage writes below $(BUILD)/$(DESIGN) and is redone only when the content of its
# inputs or settings changes.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD ?= build
DESIGN := iqit
DESIGN_DIR := $(abspath $(BUILD))/$(DESIGN)
NUM_CORES ?= 4
LANES ?= 16
SHELL := /bin/bash

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

MACROS := fakeregfile_64x64 fakeram7_64x256 fakeram_256x128
RTL_FILES ?= rtl/iqit_pkg.sv $(filter-out rtl/iqit_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth floorplan place check-floorplan cts groute route repair final clock-report
.PHONY: FORCE
FORCE:

# Write the hashes of a stage's files and settings, moving the date only when they change
# Each make writes a temporary file of its own, since CI runs several makes that judge the same
# stamps at once, and with one shared name a make could read the half-written file of another.
define content_stamp
$(DESIGN_DIR)/stamps/$(1).inputs: FORCE $(2)
	@mkdir -p $$(@D)
	@tmp=$$$$(mktemp $$@.XXXXXX); { sha256sum $(2) | sed 's|  .*/|  |'; echo '$(3)'; } > $$$$tmp; \
	if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; echo "$(1): inputs changed"; fi
endef

# Synthesis
SYNTH_DIR := $(DESIGN_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC ?= constraints/iqit_func.sdc
SYNTH_EFFORT ?= medium
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Flops and latches are low-Vt only. Scan flops and clock gates come from the scan swap and the
# wrappers, and DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
  *DFF*_R *DFF*_SL DHL*_R DHL*_SL DLL*_R DLL*_SL

# Units built in place, so that every cell name starts with its unit's instance; the list keeps to
# the modules that have a file (file name = module name)
SYNTH_UNITS ?= iqit_coef_in iqit_dequant iqit_coef_tile iqit_lfnst iqit_pass iqit_transpose \
  iqit_reorder iqit_resid_out iqit_ctrl iqit_table_load iqit_axi_lite iqit_clk_rst
SYNTH_KEPT := $(filter $(basename $(notdir $(RTL_FILES))),$(SYNTH_UNITS))

SYNTH_SETTINGS := $(DESIGN) LANES=$(LANES) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_KEPT) $(RTL_FILES)
$(eval $(call content_stamp,synth,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl,$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(DESIGN_DIR)/stamps/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: gatesyn on $(words $(RTL_FILES)) files, LANES=$(LANES)"
	SYNTH_DIR=$(SYNTH_DIR) DESIGN_TOP=$(DESIGN) LANES=$(LANES) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_UNITS="$(SYNTH_KEPT)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log
	@echo "synth: the cells line counts the SRAM macro instances too; units.rpt gives standard cells and macros apart"
	{ printf "%-20s %15s %7s\n" unit "standard cells" macros; \
	  awk -v macros="$(MACROS)" 'BEGIN { split(macros, list, " "); for (i in list) macro[list[i]] = 1 } \
	  $$1 != "module" && /^ *[A-Za-z][A-Za-z0-9_]* +[^ ]+ +\($$/ { name = $$2; sub(/^\\/, "", name); \
	  slash = index(name, "/"); unit = slash ? substr(name, 1, slash - 1) : "(top)"; seen[unit] = 1; \
	  if ($$1 in macro) { macros_of[unit]++; all_macros++ } else { cells[unit]++; total++ } } \
	  END { for (unit in seen) printf "%-20s %15d %7d\n", unit, cells[unit], macros_of[unit]; \
	    printf "%-20s %15d %7d\n", "total", total, all_macros }' $(SYNTH_NETLIST) | sort; } > $(SYNTH_DIR)/units.rpt
	cat $(SYNTH_DIR)/units.rpt

synth: $(SYNTH_NETLIST)

# Layout through OpenROAD-flow-scripts on laypnr
ORFS_WORK := $(DESIGN_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
FLOW_SDC ?= constraints/iqit_flow.sdc
# One job: a stage names several of the flow's targets in order (the final stage's filler cells, then
# the copy of their database), and under a parallel make, as in CI's flow branch, the flow's make
# would otherwise start the copy before the filler cells were written.
ORFS := $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) SKIP_REPORT_METRICS=1 \
  CONSTRAINTS_SDC=$(abspath $(FLOW_SDC))

# Report a saved stage, in the flow's settings
REPORT = $(ORFS) RUN_SCRIPT=$(abspath flow/report.tcl) run

FLOOR_DIR := $(DESIGN_DIR)/floorplan
FLOOR_HOOKS := flow/config.mk flow/floorplan.tcl flow/macro_place.tcl flow/pdn.tcl flow/scan_swap.tcl
$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) $(FLOW_SDC) constraints/iqit_func.sdc $(FLOOR_HOOKS),$(NUM_CORES)))

$(FLOOR_DIR)/$(DESIGN).odb: $(DESIGN_DIR)/stamps/floorplan.inputs
	@mkdir -p $(FLOOR_DIR) $(ORFS_RESULTS)
	@echo "floorplan: synthesis netlist into the flow, outline, macros, taps, grid and scan swap"
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > $(FLOOR_DIR)/flow.log 2>&1 || { tail -30 $(FLOOR_DIR)/flow.log; exit 1; }
	STAGE_NAME=2_floorplan STAGE_OUT=$(FLOOR_DIR) $(REPORT) > $(FLOOR_DIR)/report.log 2>&1 \
	  || { tail -20 $(FLOOR_DIR)/report.log; exit 1; }
	cat $(FLOOR_DIR)/summary.rpt
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(FLOOR_DIR)/$(DESIGN).sdc
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

floorplan: $(FLOOR_DIR)/$(DESIGN).odb

PLACE_DIR := $(DESIGN_DIR)/place
PLACE_HOOKS := flow/config.mk flow/scan_stitch.tcl flow/pins.tcl flow/port_bands.tcl flow/port_fences.tcl flow/pins_placed.tcl \
  flow/place_repair.tcl
$(eval $(call content_stamp,place,$(FLOOR_DIR)/$(DESIGN).odb $(FLOOR_DIR)/$(DESIGN).sdc $(PLACE_HOOKS),$(NUM_CORES)))

$(PLACE_DIR)/$(DESIGN).odb: $(DESIGN_DIR)/stamps/place.inputs
	@mkdir -p $(PLACE_DIR)
	@echo "place: global placement, scan stitch, pins, repair, legalization and setup repair"
	cp $(FLOOR_DIR)/$(DESIGN).odb $(ORFS_RESULTS)/2_floorplan.odb
	cp $(FLOOR_DIR)/$(DESIGN).sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(ORFS) do-place > $(PLACE_DIR)/flow.log 2>&1 || { tail -30 $(PLACE_DIR)/flow.log; exit 1; }
	$(ORFS) RUN_SCRIPT=$(abspath flow/place_repair.tcl) run > $(PLACE_DIR)/repair.log 2>&1 \
	  || { tail -30 $(PLACE_DIR)/repair.log; exit 1; }
	grep '^place_repair:' $(PLACE_DIR)/repair.log
	cp $(ORFS_RESULTS)/3_place_repair.odb $(ORFS_RESULTS)/3_place.odb
	STAGE_NAME=3_place STAGE_OUT=$(PLACE_DIR) $(REPORT) > $(PLACE_DIR)/report.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/report.log; exit 1; }
	cat $(PLACE_DIR)/summary.rpt
	cp $(ORFS_RESULTS)/scan_chains.txt $(PLACE_DIR)/
	cp $(ORFS_RESULTS)/3_place.sdc $(PLACE_DIR)/$(DESIGN).sdc
	cp $(ORFS_RESULTS)/3_place.odb $@

place: $(PLACE_DIR)/$(DESIGN).odb

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DIR)/$(DESIGN).odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --def $(PLACE_DIR)/$(DESIGN).def \
	  --config flow/config.mk --misses flow/floorplan_misses.tsv

# Time a stage from the date its folder's start file was written
define stage_start
@mkdir -p $(1)
@date +%s > $(1)/start.time
endef
define stage_end
@echo "$(2): $$(( $$(date +%s) - $$(cat $(1)/start.time) )) s on $(NUM_CORES) threads" | tee $(1)/runtime.rpt
endef

# Clock tree
# laypnr's tree builder takes a bound on skew and picks its cells from the list. The tree is built of
# BUFx12-class LVT buffers, without inverters, and never copies the unit clock gates.
CTS_DIR := $(DESIGN_DIR)/cts
CTS_BUFFERS ?= BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ARGS ?= -buf_list {$(CTS_BUFFERS)} -root_buf BUFx24_ASAP7_75t_L -no_inverters -no_gate_clones \
  -max_skew 30 -max_slew 55
CTS_HOOKS := flow/config.mk flow/clock_tree.tcl flow/clock_repair.tcl flow/clock_rails.tcl flow/hold_slew.tcl $(FLOW_SDC) constraints/iqit_func.sdc
$(eval $(call content_stamp,cts,$(PLACE_DIR)/$(DESIGN).odb $(PLACE_DIR)/$(DESIGN).sdc $(CTS_HOOKS),$(NUM_CORES) $(CTS_ARGS)))

$(CTS_DIR)/$(DESIGN).odb: $(DESIGN_DIR)/stamps/cts.inputs
	$(call stage_start,$(CTS_DIR))
	@echo "cts: clock gates at the root, tree, macro clock pins, timing and hold repair"
	cp $(PLACE_DIR)/$(DESIGN).odb $(ORFS_RESULTS)/3_place.odb
	cp $(PLACE_DIR)/$(DESIGN).sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) 'CTS_ARGS=$(CTS_ARGS)' do-cts > $(CTS_DIR)/flow.log 2>&1 || { tail -30 $(CTS_DIR)/flow.log; exit 1; }
	STAGE_NAME=4_cts STAGE_OUT=$(CTS_DIR) $(REPORT) > $(CTS_DIR)/report.log 2>&1 \
	  || { tail -20 $(CTS_DIR)/report.log; exit 1; }
	cat $(CTS_DIR)/summary.rpt
	STAGE_NAME=4_cts STAGE_OUT=$(CTS_DIR) $(CLOCK_REPORT) > $(CTS_DIR)/clock_report.log 2>&1 \
	  || { tail -20 $(CTS_DIR)/clock_report.log; exit 1; }
	cat $(CTS_DIR)/clock.rpt
	cp $(ORFS_RESULTS)/4_cts.sdc $(CTS_DIR)/$(DESIGN).sdc
	cp $(ORFS_RESULTS)/4_cts.odb $@
	$(call stage_end,$(CTS_DIR),cts)

cts: $(CTS_DIR)/$(DESIGN).odb

# Clock report of a saved stage (cts, route, repair or final): insertion and skew by branch at the slow
# corner. This target also judges the clock targets, in ps, and fails on a miss or on a figure that it
# could not measure. The stage builds write the same report without judging it.
CLOCK_REPORT = $(ORFS) RUN_SCRIPT=$(abspath scripts/clock_report.tcl) run
CLOCK_STAGE ?= repair
CLOCK_MAX_SKEW ?= 60
CLOCK_MAX_INSERTION ?= 380
CLOCK_MAX_INSERTION_AXI ?= 450

CLOCK_STAGE_NAME = $(if $(filter cts,$(CLOCK_STAGE)),4_cts,5_2_route)
CLOCK_OUT = $(DESIGN_DIR)/$(CLOCK_STAGE)

clock-report:
	@rm -f $(CLOCK_OUT)/clock.rpt
	@mkdir -p $(ORFS_RESULTS)
	cp $(CLOCK_OUT)/$(DESIGN).odb $(ORFS_RESULTS)/$(CLOCK_STAGE_NAME).odb
	cp $(CLOCK_OUT)/$(DESIGN).sdc $(ORFS_RESULTS)/$(CLOCK_STAGE_NAME).sdc
	STAGE_NAME=$(CLOCK_STAGE_NAME) STAGE_OUT=$(CLOCK_OUT) \
	  STAGE_PARASITICS=$(if $(filter cts,$(CLOCK_STAGE)),placement,extraction) CLOCK_CHECK=1 \
	  CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	  CLOCK_MAX_INSERTION_AXI=$(CLOCK_MAX_INSERTION_AXI) \
	  $(CLOCK_REPORT) > $(CLOCK_OUT)/clock_report.log 2>&1; status=$$?; \
	  if [ -f $(CLOCK_OUT)/clock.rpt ]; then cat $(CLOCK_OUT)/clock.rpt; fi; \
	  if [ $$status -eq 0 ] && grep -qx 'CLOCK CHECKS PASS' $(CLOCK_OUT)/clock.rpt; then exit 0; fi; \
	  grep -q '^CLOCK CHECKS FAIL' $(CLOCK_OUT)/clock.rpt 2>/dev/null \
	    || { tail -20 $(CLOCK_OUT)/clock_report.log; echo "clock-report: FAIL, no verdict in $(CLOCK_OUT)/clock.rpt"; }; \
	  exit 1

# Global route
GRT_DIR := $(DESIGN_DIR)/groute
$(eval $(call content_stamp,groute,$(CTS_DIR)/$(DESIGN).odb $(CTS_DIR)/$(DESIGN).sdc flow/config.mk flow/global_route.tcl,$(NUM_CORES)))

$(GRT_DIR)/$(DESIGN).odb: $(DESIGN_DIR)/stamps/groute.inputs
	$(call stage_start,$(GRT_DIR))
	@echo "groute: global route, repair on routed wires"
	cp $(CTS_DIR)/$(DESIGN).odb $(ORFS_RESULTS)/4_cts.odb
	cp $(CTS_DIR)/$(DESIGN).sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt > $(GRT_DIR)/flow.log 2>&1 || { tail -30 $(GRT_DIR)/flow.log; exit 1; }
	awk '/^global_route( |$$)/ && !/-start_incremental/ { overflow = 0; routed = 1 } \
	  /GRT-9010/ { match($$0, /by [0-9]+ tracks/); overflow = substr($$0, RSTART + 3, RLENGTH - 10) } /^Total / { overflow = $$NF } \
	  END { if (routed) print "overflow        " overflow; else print "overflow        unknown" }' \
	  $(ORFS_LOGS)/5_1_grt.log | tee $(GRT_DIR)/overflow.rpt
	@if [ "$$(awk '{ print $$2 }' $(GRT_DIR)/overflow.rpt)" != "0" ]; then \
	  echo "groute: global route overflows"; exit 1; fi
	STAGE_NAME=5_1_grt STAGE_OUT=$(GRT_DIR) STAGE_PARASITICS=global_routing $(REPORT) > $(GRT_DIR)/report.log 2>&1 \
	  || { tail -20 $(GRT_DIR)/report.log; exit 1; }
	cat $(GRT_DIR)/summary.rpt
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(GRT_DIR)/$(DESIGN).sdc
	cp $(ORFS_RESULTS)/5_1_grt.odb $@
	$(call stage_end,$(GRT_DIR),groute)

groute: $(GRT_DIR)/$(DESIGN).odb

# Detailed route
ROUTE_DIR := $(DESIGN_DIR)/route
$(eval $(call content_stamp,route,$(GRT_DIR)/$(DESIGN).odb $(GRT_DIR)/$(DESIGN).sdc flow/config.mk,$(NUM_CORES)))

$(ROUTE_DIR)/$(DESIGN).odb: $(DESIGN_DIR)/stamps/route.inputs
	$(call stage_start,$(ROUTE_DIR))
	@echo "route: detailed route"
	cp $(GRT_DIR)/$(DESIGN).odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(GRT_DIR)/$(DESIGN).sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_2_route > $(ROUTE_DIR)/flow.log 2>&1 || { tail -30 $(ROUTE_DIR)/flow.log; exit 1; }
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(ORFS_RESULTS)/5_2_route.sdc
	grep -E 'Number of violations' $(ORFS_LOGS)/5_2_route.log | tail -1 \
	  | awk '{ count = $$NF; sub(/\.$$/, "", count); print "router DRC      " count }' | tee $(ROUTE_DIR)/drc.rpt
	STAGE_NAME=5_2_route STAGE_OUT=$(ROUTE_DIR) STAGE_PARASITICS=extraction $(REPORT) > $(ROUTE_DIR)/report.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/report.log; exit 1; }
	cat $(ROUTE_DIR)/summary.rpt
	STAGE_NAME=5_2_route STAGE_OUT=$(ROUTE_DIR) STAGE_PARASITICS=extraction $(CLOCK_REPORT) \
	  > $(ROUTE_DIR)/clock_report.log 2>&1 || { tail -20 $(ROUTE_DIR)/clock_report.log; exit 1; }
	cat $(ROUTE_DIR)/clock.rpt
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(ROUTE_DIR)/$(DESIGN).sdc
	cp $(ORFS_RESULTS)/5_2_route.odb $@
	@if [ "$$(awk '{ print $$3 }' $(ROUTE_DIR)/drc.rpt)" != "0" ]; then \
	  echo "route: the router left DRC violations"; exit 1; fi
	$(call stage_end,$(ROUTE_DIR),route)

route: $(ROUTE_DIR)/$(DESIGN).odb

# Repair after routing: setup and hold on extracted wires at both corners, then the touched nets are
# routed again. The stage fails on a DRC violation that the router leaves, or on a count it can't read.
REPAIR_DIR := $(DESIGN_DIR)/repair
$(eval $(call content_stamp,repair,$(ROUTE_DIR)/$(DESIGN).odb $(ROUTE_DIR)/$(DESIGN).sdc flow/config.mk flow/route_repair.tcl \
  flow/clock_balance.tcl flow/scan_hold.tcl flow/clock_walk.tcl flow/hold_slew.tcl,$(NUM_CORES)))

$(REPAIR_DIR)/$(DESIGN).odb: $(DESIGN_DIR)/stamps/repair.inputs
	$(call stage_start,$(REPAIR_DIR))
	@echo "repair: setup and hold on extracted wires, incremental route"
	cp $(ROUTE_DIR)/$(DESIGN).odb $(ORFS_RESULTS)/5_2_route.odb
	cp $(ROUTE_DIR)/$(DESIGN).sdc $(ORFS_RESULTS)/5_2_route.sdc
	rm -f $(REPAIR_DIR)/route_drc.rpt
	STAGE_OUT=$(REPAIR_DIR) $(ORFS) RUN_SCRIPT=$(abspath flow/route_repair.tcl) run > $(REPAIR_DIR)/flow.log 2>&1 \
	  || { tail -30 $(REPAIR_DIR)/flow.log; exit 1; }
	grep '^route_repair:' $(REPAIR_DIR)/flow.log
	{ grep -E 'Number of violations' $(REPAIR_DIR)/flow.log | tail -1 | awk '{ print $$NF }'; \
	  grep -q '^route_repair: 0 nets to route again' $(REPAIR_DIR)/flow.log && echo 0; echo unknown; } | head -1 \
	  | awk '{ count = $$1; sub(/\.$$/, "", count); print "router DRC      " count }' | tee $(REPAIR_DIR)/drc.rpt
	cp $(ORFS_RESULTS)/5_2_repair.odb $(ORFS_RESULTS)/5_2_route.odb
	STAGE_NAME=5_2_route STAGE_OUT=$(REPAIR_DIR) STAGE_PARASITICS=extraction $(REPORT) > $(REPAIR_DIR)/report.log 2>&1 \
	  || { tail -20 $(REPAIR_DIR)/report.log; exit 1; }
	cat $(REPAIR_DIR)/summary.rpt
	STAGE_NAME=5_2_route STAGE_OUT=$(REPAIR_DIR) STAGE_PARASITICS=extraction $(CLOCK_REPORT) \
	  > $(REPAIR_DIR)/clock_report.log 2>&1 || { tail -20 $(REPAIR_DIR)/clock_report.log; exit 1; }
	cat $(REPAIR_DIR)/clock.rpt
	cp $(ROUTE_DIR)/$(DESIGN).sdc $(REPAIR_DIR)/$(DESIGN).sdc
	cp $(ORFS_RESULTS)/5_2_repair.odb $@
	@if [ "$$(awk '{ print $$3 }' $(REPAIR_DIR)/drc.rpt)" != "0" ]; then \
	  echo "repair: the router left DRC violations"; exit 1; fi
	$(call stage_end,$(REPAIR_DIR),repair)

repair: $(REPAIR_DIR)/$(DESIGN).odb

# Each stage writes its SDC beside its database, so that parallel make knows where the SDC comes from
$(foreach stage_dir,$(FLOOR_DIR) $(PLACE_DIR) $(CTS_DIR) $(GRT_DIR) $(ROUTE_DIR) $(REPAIR_DIR),\
  $(eval $(stage_dir)/$(DESIGN).sdc: $(stage_dir)/$(DESIGN).odb ;))

# Antennas, filler cells, final database, DEF, netlist, SPEF and the GDS with the macros merged
FINAL_DIR := $(DESIGN_DIR)/final
$(eval $(call content_stamp,final,$(REPAIR_DIR)/$(DESIGN).odb $(REPAIR_DIR)/$(DESIGN).sdc flow/config.mk flow/antenna.tcl \
  flow/final.tcl,$(NUM_CORES)))

$(FINAL_DIR)/$(DESIGN).gds: $(DESIGN_DIR)/stamps/final.inputs
	$(call stage_start,$(FINAL_DIR))
	@echo "final: antennas, filler cells, final database and GDS"
	cp $(REPAIR_DIR)/$(DESIGN).odb $(ORFS_RESULTS)/5_2_route.odb
	cp $(REPAIR_DIR)/$(DESIGN).sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds > $(FINAL_DIR)/flow.log 2>&1 \
	  || { tail -30 $(FINAL_DIR)/flow.log; exit 1; }
	grep -h 'antenna:' $(ORFS_LOGS)/5_3_fillcell.log | tee $(FINAL_DIR)/antenna.rpt
	for ext in odb def v sdc spef; do cp $(ORFS_RESULTS)/6_final.$$ext $(FINAL_DIR)/$(DESIGN).$$ext; done
	cp $(ORFS_RESULTS)/6_final.gds $@
	$(call stage_end,$(FINAL_DIR),final)

final: $(FINAL_DIR)/$(DESIGN).gds
