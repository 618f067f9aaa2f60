# Transform skip ECO: synthesis of the patched RTL, the ECO stage on the routed database and its proofs

# Include after tools.mk, views.mk and the Makefile's eco-src target. gatesyn synthesizes the patched
# copy of the RTL with the script of the base, laypnr runs the ECO stage on the base's final database,
# and eqcheck proves the ECO's netlist against the patched netlist, and that one against the patched RTL.

ECO_DIR := $(DESIGN_DIR)/eco
ECO_RTL_FILES = $(ECO_SRC)/rtl/iqit_pkg.sv $(filter-out $(ECO_SRC)/rtl/iqit_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-synth eco-patch eco-layout eco-final eco-eqcheck

# Synthesis of the patched RTL, with the base's script and settings
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
$(eval $(call content_stamp,eco-synth,$(ECO_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl,$(SYNTH_SETTINGS)))

$(ECO_SYNTH_NETLIST): $(DESIGN_DIR)/stamps/eco-synth.inputs
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "eco-synth: gatesyn on the patched copy of $(words $(ECO_RTL_FILES)) files, LANES=$(LANES)"
	SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_TOP=$(DESIGN) LANES=$(LANES) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_UNITS="$(SYNTH_KEPT)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(ECO_SYNTH_DIR)/synth.log

eco-synth: eco-src
	$(MAKE) --no-print-directory $(ECO_SYNTH_NETLIST)

# Arrival times of the base's final layout at the slow corner, from laypnr on its database and SPEF
ECO_ARRIVALS_DIR := $(ECO_DIR)/arrivals
ECO_ARRIVALS := $(ECO_ARRIVALS_DIR)/arrivals.tsv
ECO_ARRIVALS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/eco_arrivals
$(eval $(call content_stamp,eco-arrivals,$(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).sdc $(FINAL_DIR)/$(DESIGN).spef \
  flow/eco_arrivals.tcl,$(NUM_CORES)))

$(ECO_ARRIVALS): $(DESIGN_DIR)/stamps/eco-arrivals.inputs
	@mkdir -p $(@D) $(ECO_ARRIVALS_RESULTS)
	ln -sf $(abspath $(FINAL_DIR)/$(DESIGN).odb) $(ECO_ARRIVALS_RESULTS)/eco_base.odb
	ln -sf $(abspath $(FINAL_DIR)/$(DESIGN).sdc) $(ECO_ARRIVALS_RESULTS)/eco_base.sdc
	ECO_BASE_SPEF=$(abspath $(FINAL_DIR)/$(DESIGN).spef) ECO_ARRIVALS=$(abspath $@.new) \
	  $(subst flow/config.mk,flow/eco_config.mk,$(ORFS)) FLOW_VARIANT=eco_arrivals RUN_SCRIPT=$(abspath flow/eco_arrivals.tcl) \
	  run > $(@D)/flow.log 2>&1 || { tail -20 $(@D)/flow.log; exit 1; }
	grep '^eco:' $(@D)/flow.log
	mv $@.new $@

# The patch: changed endpoints found by simulation and ABC, their new cones, and the cells they free
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_UNITS ?= u_dequant u_coef_tile u_transpose
ECO_LIBS := $(SYNTH_LIBS)
ECO_REMAP_UNITS ?= u_dequant
$(eval $(call content_stamp,eco-patch,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL_DIR)/$(DESIGN).v $(ECO_ARRIVALS) \
  scripts/eco_patch.py,$(ECO_UNITS) $(ECO_REMAP_UNITS) $(SYNTH_DONT_USE)))

$(ECO_PATCH_DIR)/patch.tcl: $(DESIGN_DIR)/stamps/eco-patch.inputs
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --base $(SYNTH_NETLIST) --base-registers $(SYNTH_DIR)/$(DESIGN).registers.tsv \
	  --patched $(ECO_SYNTH_NETLIST) --patched-registers $(ECO_SYNTH_DIR)/$(DESIGN).registers.tsv \
	  --layout $(FINAL_DIR)/$(DESIGN).v --lib $(ECO_LIBS) --units $(ECO_UNITS) --inserted-ports scan_out --work $(@D)/abc \
	  --arrivals $(ECO_ARRIVALS) --remap-units $(ECO_REMAP_UNITS) --remap-dont-use $(foreach pattern,$(SYNTH_DONT_USE),'$(pattern)') --tcl $@.new --report $(@D)/patch.rpt > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	cat $(@D)/patch.log
	mv $@.new $@

eco-patch: eco-synth final
	$(MAKE) --no-print-directory $(ECO_PATCH_DIR)/patch.tcl

# The ECO stage on the base's final database, in a flow variant of its own
ECO_STAGE_DIR := $(ECO_DIR)/layout
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/eco
ECO_ORFS := $(subst flow/config.mk,flow/eco_config.mk,$(ORFS)) FLOW_VARIANT=eco
$(eval $(call content_stamp,eco-layout,$(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).sdc $(ECO_PATCH_DIR)/patch.tcl \
  flow/config.mk flow/eco_config.mk flow/eco.tcl flow/hold_slew.tcl,$(NUM_CORES)))

$(ECO_STAGE_DIR)/final.odb: $(DESIGN_DIR)/stamps/eco-layout.inputs
	$(call stage_start,$(ECO_STAGE_DIR))
	@echo "eco-layout: the patch on the base's final database, placement, routing and repair"
	@mkdir -p $(ECO_RESULTS)
	cp $(FINAL_DIR)/$(DESIGN).odb $(ECO_RESULTS)/eco_base.odb
	cp $(FINAL_DIR)/$(DESIGN).sdc $(ECO_RESULTS)/eco_base.sdc
	STAGE_OUT=$(ECO_STAGE_DIR) ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl \
	  $(ECO_ORFS) RUN_SCRIPT=$(abspath flow/eco.tcl) run > $(ECO_STAGE_DIR)/flow.log 2>&1 \
	  || { tail -30 $(ECO_STAGE_DIR)/flow.log; exit 1; }
	grep '^eco:' $(ECO_STAGE_DIR)/flow.log
	{ grep -E 'Number of violations' $(ECO_STAGE_DIR)/flow.log | tail -1 | awk '{ print $$NF }'; echo unknown; } | head -1 \
	  | awk '{ count = $$1; sub(/\.$$/, "", count); print "router DRC      " count }' | tee $(ECO_STAGE_DIR)/drc.rpt
	cp $(FINAL_DIR)/$(DESIGN).sdc $(ECO_RESULTS)/5_route.sdc
	@if [ "$$(awk '{ print $$3 }' $(ECO_STAGE_DIR)/drc.rpt)" != "0" ]; then \
	  echo "eco-layout: the router left DRC violations"; exit 1; fi
	$(call stage_end,$(ECO_STAGE_DIR),eco-layout)

eco-layout: eco-patch
	$(MAKE) --no-print-directory $(ECO_STAGE_DIR)/final.odb

# Final database, DEF, netlist, SPEF and GDS of the ECO
ECO_FINAL_DIR := $(ECO_DIR)/final
$(eval $(call content_stamp,eco-final,$(ECO_STAGE_DIR)/final.odb flow/config.mk flow/eco_config.mk flow/final.tcl,$(NUM_CORES)))

$(ECO_FINAL_DIR)/$(DESIGN).gds: $(DESIGN_DIR)/stamps/eco-final.inputs
	$(call stage_start,$(ECO_FINAL_DIR))
	@echo "eco-final: final database and GDS of the ECO"
	cp $(ECO_STAGE_DIR)/final.odb $(ECO_RESULTS)/5_route.odb
	cp $(FINAL_DIR)/$(DESIGN).sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish do-gds > $(ECO_FINAL_DIR)/flow.log 2>&1 || { tail -30 $(ECO_FINAL_DIR)/flow.log; exit 1; }
	for ext in odb def v sdc spef; do cp $(ECO_RESULTS)/6_final.$$ext $(ECO_FINAL_DIR)/$(DESIGN).$$ext; done
	cp $(ECO_RESULTS)/6_final.gds $@
	$(call stage_end,$(ECO_FINAL_DIR),eco-final)

eco-final: eco-layout
	$(MAKE) --no-print-directory $(ECO_FINAL_DIR)/$(DESIGN).gds

# Proofs of the ECO: the patched netlist against the patched RTL, and the ECO's final netlist against
# the patched netlist, as for the base (register names survive the patch and the layout)
ECO_EQCHECK_DIR := $(ECO_DIR)/eqcheck
ECO_EQCHECK_REF_DIR := $(ECO_EQCHECK_DIR)/reference
$(eval $(call content_stamp,eco-eqcheck-reference,$(ECO_RTL_FILES),LANES=$(LANES) $(notdir $(EQCHECK_LIBS))))

$(ECO_EQCHECK_REF_DIR)/$(DESIGN).v: $(DESIGN_DIR)/stamps/eco-eqcheck-reference.inputs
	@mkdir -p $(@D)
	@echo "eco-eqcheck: reference of the patched RTL, $(words $(ECO_RTL_FILES)) files, LANES=$(LANES)"
	$(GATESYN) ref --top $(DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(ECO_RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

ECO_EQCHECK_SYNTH_DIR := $(ECO_EQCHECK_DIR)/synth
$(eval $(call content_stamp,eco-eqcheck-synth,$(ECO_EQCHECK_REF_DIR)/$(DESIGN).v $(ECO_SYNTH_NETLIST) scripts/drop_ports.py,))

$(ECO_EQCHECK_SYNTH_DIR)/pass.rpt: $(DESIGN_DIR)/stamps/eco-eqcheck-synth.inputs
	@rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(ECO_EQCHECK_REF_DIR)/$(DESIGN).v $(@D)/in/reference.v
	cp $(ECO_EQCHECK_REF_DIR)/$(DESIGN).v.boxes $(@D)/in/reference.v.boxes
	python3 scripts/drop_ports.py $(ECO_SYNTH_NETLIST) $(@D)/in/netlist.v --port scan_out
	$(EQCHECK_PROVE) $(@D) "patched netlist against the patched RTL" \
	  "in/reference.v in/reference.v.boxes" "in/netlist.v in/reference.v.boxes" true
	cp $(@D)/verdict.rpt $@

ECO_EQCHECK_FINAL_DIR := $(ECO_EQCHECK_DIR)/final
$(eval $(call content_stamp,eco-eqcheck-final,$(ECO_SYNTH_NETLIST) $(ECO_FINAL_DIR)/$(DESIGN).v scripts/drop_ports.py,))

$(ECO_EQCHECK_FINAL_DIR)/pass.rpt: $(DESIGN_DIR)/stamps/eco-eqcheck-final.inputs
	@rm -rf $(@D) && mkdir -p $(@D)/in
	python3 scripts/drop_ports.py $(ECO_SYNTH_NETLIST) $(@D)/in/golden.v --port scan_out
	python3 scripts/drop_ports.py $(ECO_FINAL_DIR)/$(DESIGN).v $(@D)/in/netlist.v --port scan_out
	$(EQCHECK_PROVE) $(@D) "ECO's final netlist against the patched netlist" in/golden.v in/netlist.v false
	cp $(@D)/verdict.rpt $@

eco-eqcheck: eco-final
	$(MAKE) --no-print-directory $(ECO_EQCHECK_SYNTH_DIR)/pass.rpt $(ECO_EQCHECK_FINAL_DIR)/pass.rpt
	@cat $(ECO_EQCHECK_SYNTH_DIR)/pass.rpt $(ECO_EQCHECK_FINAL_DIR)/pass.rpt

# the ECO's proofs under a neutral name
.PHONY: eco-equivalence
eco-equivalence: eco-eqcheck
