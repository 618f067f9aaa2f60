# Equivalence and hand-off views

# Include after tools.mk, whose content stamps and stage folders it takes.

.PHONY: eqcheck eqcheck-synth views

EQCHECK ?= eqcheck
EQCHECK_THREADS ?= $(NUM_CORES)
EQCHECK_WALL ?= 1200
EQCHECK_DIR := $(DESIGN_DIR)/eqcheck
EQCHECK_LIBS := $(SYNTH_LIBS)

# Last layout stage that exists
EQCHECK_STAGE ?= $(firstword $(foreach stage,final repair route place,\
  $(if $(wildcard $(DESIGN_DIR)/$(stage)/$(DESIGN).odb),$(stage))) place)

comma := ,
EQCHECK_PROVE = EQCHECK=$(EQCHECK) EQCHECK_LIBS="$(EQCHECK_LIBS)" EQCHECK_THREADS=$(EQCHECK_THREADS) \
  EQCHECK_WALL=$(EQCHECK_WALL) tools/eqcheck/prove.sh

# Reference from the RTL
EQCHECK_REF_DIR := $(EQCHECK_DIR)/reference
$(eval $(call content_stamp,eqcheck-reference,$(RTL_FILES),LANES=$(LANES) $(notdir $(EQCHECK_LIBS))))

$(EQCHECK_REF_DIR)/$(DESIGN).v: $(DESIGN_DIR)/stamps/eqcheck-reference.inputs
	@mkdir -p $(@D)
	@echo "eqcheck: reference of $(words $(RTL_FILES)) RTL files, LANES=$(LANES)"
	$(GATESYN) ref --top $(DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

# Synthesized netlist against the RTL
EQCHECK_SYNTH_DIR := $(EQCHECK_DIR)/synth
$(eval $(call content_stamp,eqcheck-synth,$(EQCHECK_REF_DIR)/$(DESIGN).v $(SYNTH_NETLIST) scripts/drop_ports.py,))

$(EQCHECK_SYNTH_DIR)/pass.rpt: $(DESIGN_DIR)/stamps/eqcheck-synth.inputs
	@rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(EQCHECK_REF_DIR)/$(DESIGN).v $(@D)/in/reference.v
	cp $(EQCHECK_REF_DIR)/$(DESIGN).v.boxes $(@D)/in/reference.v.boxes
	python3 scripts/drop_ports.py $(SYNTH_NETLIST) $(@D)/in/netlist.v --port scan_out
	$(EQCHECK_PROVE) $(@D) "synthesized netlist against the RTL" \
	  "in/reference.v in/reference.v.boxes" "in/netlist.v in/reference.v.boxes" true
	cp $(@D)/verdict.rpt $@

eqcheck-synth: $(EQCHECK_SYNTH_DIR)/pass.rpt

# Layout netlist against the synthesized netlist
# Register names survive the layout, so the layout netlist is proved against the synthesized netlist,
# and that one against the RTL above. Straight against the RTL (EQCHECK_LAYOUT_GOLDEN=rtl), the proof
# of run r16's layout ended undecided after 805 s, with 36 reference registers that synthesis drops
# left without a partner and 1,158 unknown.
EQCHECK_LAYOUT_GOLDEN ?= synth
EQCHECK_LAYOUT_DIR := $(EQCHECK_DIR)/$(EQCHECK_STAGE)
EQCHECK_STAGE_DB := $(DESIGN_DIR)/$(EQCHECK_STAGE)/$(DESIGN).odb
EQCHECK_STAGE_NETLIST := $(if $(filter final,$(EQCHECK_STAGE)),$(FINAL_DIR)/$(DESIGN).v)
EQCHECK_STAGE_FILES := $(if $(EQCHECK_STAGE_NETLIST),$(FINAL_DIR)/$(DESIGN).gds $(EQCHECK_STAGE_NETLIST),\
  $(EQCHECK_STAGE_DB) scripts/stage_netlist.tcl)
EQCHECK_GOLDEN_FILES := $(if $(filter synth,$(EQCHECK_LAYOUT_GOLDEN)),$(SYNTH_NETLIST),\
  $(EQCHECK_REF_DIR)/$(DESIGN).v)
$(eval $(call content_stamp,eqcheck-$(EQCHECK_STAGE),$(EQCHECK_GOLDEN_FILES) $(EQCHECK_STAGE_FILES) scripts/drop_ports.py,\
  $(EQCHECK_LAYOUT_GOLDEN)))

$(EQCHECK_LAYOUT_DIR)/pass.rpt: $(DESIGN_DIR)/stamps/eqcheck-$(EQCHECK_STAGE).inputs
	@rm -rf $(@D) && mkdir -p $(@D)/in
ifeq ($(EQCHECK_LAYOUT_GOLDEN),synth)
	python3 scripts/drop_ports.py $(SYNTH_NETLIST) $(@D)/in/golden.v --port scan_out
else
	cp $(EQCHECK_REF_DIR)/$(DESIGN).v $(@D)/in/golden.v
	cp $(EQCHECK_REF_DIR)/$(DESIGN).v.boxes $(@D)/in/golden.v.boxes
endif
ifeq ($(EQCHECK_STAGE_NETLIST),)
	STAGE_DB=$(EQCHECK_STAGE_DB) NETLIST_OUT=$(@D)/layout.v \
	  $(LAYPNR) -exit scripts/stage_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	python3 scripts/drop_ports.py $(@D)/layout.v $(@D)/in/netlist.v --port scan_out
else
	python3 scripts/drop_ports.py $(EQCHECK_STAGE_NETLIST) $(@D)/in/netlist.v --port scan_out
endif
ifeq ($(EQCHECK_LAYOUT_GOLDEN),synth)
	$(EQCHECK_PROVE) $(@D) "$(EQCHECK_STAGE) netlist against the synthesized netlist" \
	  in/golden.v in/netlist.v false
else
	$(EQCHECK_PROVE) $(@D) "$(EQCHECK_STAGE) netlist against the RTL" \
	  "in/golden.v in/golden.v.boxes" "in/netlist.v in/golden.v.boxes" true
endif
	cp $(@D)/verdict.rpt $@

eqcheck: $(EQCHECK_SYNTH_DIR)/pass.rpt $(EQCHECK_LAYOUT_DIR)/pass.rpt
	@cat $^

# Hand-off views
# The final stage gives the netlist, SPEF and GDS. Until it exists the views come from the routed
# database, and VIEWS_STAGE can name an earlier stage (cts, place) for trials.
VIEWS_DIR := $(DESIGN_DIR)/views
VIEWS_STAGE ?= $(firstword $(foreach stage,final repair route,\
  $(if $(wildcard $(DESIGN_DIR)/$(stage)/$(DESIGN).odb),$(stage))))
VIEWS_DB := $(DESIGN_DIR)/$(VIEWS_STAGE)/$(DESIGN).odb
VIEWS_ROUTED := $(filter final repair route,$(VIEWS_STAGE))
VIEWS_CLOCKS := $(if $(filter floorplan place,$(VIEWS_STAGE)),ideal,propagated)
VIEWS_CORNERS := slow typical fast
VIEWS_LIBS_slow := $(SYNTH_LIBS)
VIEWS_LIBS_typical := $(subst _SS_,_TT_,$(SYNTH_LIBS))
VIEWS_LIBS_fast := $(subst _SS_,_FF_,$(SYNTH_LIBS))
VIEWS_SDCS := constraints/iqit_func.sdc constraints/iqit_shift.sdc
VIEWS_SPEF := $(if $(VIEWS_ROUTED),$(VIEWS_DIR)/$(DESIGN).spef)
VIEWS_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_SPEF) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
  $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEWS_SDCS))) \
  $(if $(filter final,$(VIEWS_STAGE)),$(VIEWS_DIR)/$(DESIGN).gds)

ifeq ($(VIEWS_STAGE),)
views:
	@echo "views: no final or routed database under $(DESIGN_DIR); run make route, or name a stage in VIEWS_STAGE"
	@exit 1
else
$(eval $(call content_stamp,views,$(VIEWS_DB) $(VIEWS_SDCS) scripts/write_abstract.tcl scripts/write_timing_view.tcl \
  scripts/stage_netlist.tcl $(if $(filter final,$(VIEWS_STAGE)),$(addprefix $(FINAL_DIR)/$(DESIGN).,gds v spef)),\
  $(VIEWS_STAGE) $(VIEWS_CORNERS)))

# Abstract, netlist and parasitics
$(VIEWS_DIR)/$(DESIGN).lef: $(DESIGN_DIR)/stamps/views.inputs
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	@echo "views: from the $(VIEWS_STAGE) stage, $(VIEWS_DB)" | tee $(VIEWS_DIR)/views.log
	VIEW_DB=$(VIEWS_DB) VIEW_LEF=$@ VIEW_SPEF=$(if $(filter route,$(VIEWS_STAGE)),$(VIEWS_SPEF)) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(LAYPNR) -exit scripts/write_abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
ifeq ($(VIEWS_STAGE),final)
	cp $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef $(FINAL_DIR)/$(DESIGN).gds $(VIEWS_DIR)/
	@echo "views: netlist, SPEF and GDS of the final stage" | tee -a $(VIEWS_DIR)/views.log
else
	STAGE_DB=$(VIEWS_DB) NETLIST_OUT=$(VIEWS_DIR)/$(DESIGN).v \
	  $(LAYPNR) -exit scripts/stage_netlist.tcl > $(VIEWS_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }
	@echo "views: netlist written from the $(VIEWS_STAGE) database; no GDS before the final stage" \
	  | tee -a $(VIEWS_DIR)/views.log
endif
	@echo "views: $(if $(VIEWS_SPEF),one SPEF for every corner$(comma) since the kit has one extraction model,no SPEF before routing)" \
	  | tee -a $(VIEWS_DIR)/views.log
	cp $(VIEWS_SDCS) $(VIEWS_DIR)/

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_SPEF) $(VIEWS_DIR)/$(DESIGN).gds $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEWS_SDCS))): \
  $(VIEWS_DIR)/$(DESIGN).lef
	@test -f $@ || { echo "views: $@ was not written"; exit 1; }

# Timing views, one corner a session
# With several corners loaded, every view takes the slow corner's clock-to-output. The clock
# port's driving cell is left out, because the timing model would count it into every arc.
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN).lef
	@echo "views: $* timing view"
	grep -v '^ *set_driving_cell' constraints/iqit_func.sdc > $(VIEWS_DIR)/func_$*.sdc
	VIEW_DB=$(VIEWS_DB) VIEW_LIBS="$(VIEWS_LIBS_$*)" VIEW_SDC=$(VIEWS_DIR)/func_$*.sdc \
	  VIEW_CLOCKS=$(VIEWS_CLOCKS) VIEW_SPEF=$(VIEWS_SPEF) VIEW_LIBRARY=$(DESIGN)_$* VIEW_OUT=$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -exit scripts/write_timing_view.tcl > $(VIEWS_DIR)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1; }
	@test -s $@ || { echo "views: $@ is empty"; exit 1; }
	rm $(VIEWS_DIR)/func_$*.sdc

views: $(VIEWS_FILES)
	@echo "views: $(VIEWS_DIR)"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES)) | awk '{ printf "  %-22s %12s\n", $$NF, $$5 }' | tee -a views.log
endif

# equivalence under a neutral name
.PHONY: equivalence
equivalence: eqcheck
