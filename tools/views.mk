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
VIEWS_THREADS ?= $(NUM_CORES)
VIEWS_STAGE ?= $(firstword $(foreach stage,final repair route,\
  $(if $(wildcard $(DESIGN_DIR)/$(stage)/$(DESIGN).odb),$(stage))))
VIEWS_DB := $(DESIGN_DIR)/$(VIEWS_STAGE)/$(DESIGN).odb
VIEWS_ROUTED := $(filter final repair route,$(VIEWS_STAGE))
VIEWS_CLOCKS := $(if $(filter floorplan place,$(VIEWS_STAGE)),ideal,propagated)
VIEWS_CORNERS := slow typical fast
VIEWS_LIBS_slow := $(SYNTH_LIBS)
VIEWS_LIBS_typical := $(subst _SS_,_TT_,$(SYNTH_LIBS))
VIEWS_LIBS_fast := $(subst _SS_,_FF_,$(SYNTH_LIBS))
VIEWS_MODES := func shift
# Timing view of a mode at a corner; the func views keep the names of release 1.0
views_liberty = $(VIEWS_DIR)/$(DESIGN)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
VIEWS_CONSTRAINTS := $(foreach mode,$(VIEWS_MODES),constraints/$(DESIGN)_$(mode).sdc)
VIEWS_SPEF := $(if $(VIEWS_ROUTED),$(VIEWS_DIR)/$(DESIGN).spef)
VIEWS_DEF := $(if $(filter final,$(VIEWS_STAGE)),$(FINAL_DIR)/$(DESIGN).def,$(VIEWS_DIR)/$(DESIGN).def)
VIEWS_SCRIPTS := scripts/write_abstract.tcl scripts/abstract_power.py scripts/bump_sources.py \
  scripts/write_mode_sdc.tcl scripts/sdc_reasons.py scripts/write_timing_view.tcl scripts/stage_netlist.tcl
VIEWS_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).bumps.toml $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_SPEF) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_liberty,$(mode),$(corner)))) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc $(VIEWS_DIR)/$(DESIGN)_$(mode)_reference.tsv) \
  $(if $(filter final,$(VIEWS_STAGE)),$(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/clock.rpt)

ifeq ($(VIEWS_STAGE),)
views views-check:
	@echo "views: no final or routed database under $(DESIGN_DIR); run make route, or name a stage in VIEWS_STAGE"
	@exit 1
else
$(eval $(call content_stamp,views,$(VIEWS_DB) $(VIEWS_CONSTRAINTS) $(VIEWS_SCRIPTS) \
  $(if $(filter final,$(VIEWS_STAGE)),$(addprefix $(FINAL_DIR)/$(DESIGN).,def gds v spef)),\
  $(VIEWS_STAGE) $(VIEWS_CORNERS)))

# Abstract, netlist and parasitics
# The supply pins of the abstract are the M9 straps that the bump pads of the IR check cover, and M9
# is blocked between them, so that the top lands its bumps where the block's drop was judged.
$(VIEWS_DIR)/$(DESIGN).lef: $(DESIGN_DIR)/stamps/views.inputs
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	@echo "views: from the $(VIEWS_STAGE) stage, $(VIEWS_DB)" | tee $(VIEWS_DIR)/views.log
	VIEW_DB=$(VIEWS_DB) VIEW_LEF=$(VIEWS_DIR)/router.lef VIEW_SPEF=$(if $(filter route,$(VIEWS_STAGE)),$(VIEWS_SPEF)) \
	  VIEW_DEF=$(if $(filter final,$(VIEWS_STAGE)),,$(VIEWS_DEF)) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(LAYPNR) -threads $(VIEWS_THREADS) -exit scripts/write_abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	python3 scripts/bump_sources.py --def $(VIEWS_DEF) --out $(VIEWS_DIR)/$(DESIGN).bumps.toml \
	  | tee -a $(VIEWS_DIR)/views.log; exit $${PIPESTATUS[0]}
	python3 scripts/abstract_power.py --lef $(VIEWS_DIR)/router.lef --def $(VIEWS_DEF) \
	  --bumps $(VIEWS_DIR)/$(DESIGN).bumps.toml --out $@.new | tee -a $(VIEWS_DIR)/views.log; exit $${PIPESTATUS[0]}
	rm $(VIEWS_DIR)/router.lef
ifeq ($(VIEWS_STAGE),final)
	cp $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef $(FINAL_DIR)/$(DESIGN).gds $(VIEWS_DIR)/
	@echo "views: netlist, SPEF and GDS of the final stage" | tee -a $(VIEWS_DIR)/views.log
else
	STAGE_DB=$(VIEWS_DB) NETLIST_OUT=$(VIEWS_DIR)/$(DESIGN).v \
	  $(LAYPNR) -threads $(VIEWS_THREADS) -exit scripts/stage_netlist.tcl > $(VIEWS_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }
	@echo "views: netlist written from the $(VIEWS_STAGE) database; no GDS before the final stage" \
	  | tee -a $(VIEWS_DIR)/views.log
endif
	@echo "views: $(if $(VIEWS_SPEF),one SPEF for every corner$(comma) since the kit has one extraction model,no SPEF before routing)" \
	  | tee -a $(VIEWS_DIR)/views.log
	mv $@.new $@

$(VIEWS_DIR)/$(DESIGN).bumps.toml $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_SPEF) $(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/$(DESIGN).lef
	@test -f $@ || { echo "views: $@ was not written"; exit 1; }

# Constraints of each mode, written by the timer on the extracted layout, so that they name no
# helper and each port delay counts from a pin of the layout at the mean clock arrival
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(DESIGN).lef constraints/$(DESIGN)_%.sdc
	@echo "views: $* constraints"
	VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_SPEF) VIEW_CLOCKS=$(VIEWS_CLOCKS) VIEW_CONSTRAINTS=constraints/$(DESIGN)_$*.sdc \
	  VIEW_CORNERS="SS TT FF" VIEW_LIBS_SS="$(VIEWS_LIBS_slow)" VIEW_LIBS_TT="$(VIEWS_LIBS_typical)" \
	  VIEW_LIBS_FF="$(VIEWS_LIBS_fast)" VIEW_SDC_OUT=$(VIEWS_DIR)/$*_written.sdc \
	  VIEW_REFERENCE_OUT=$(VIEWS_DIR)/$(DESIGN)_$*_reference.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -threads $(VIEWS_THREADS) -exit scripts/write_mode_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }
	grep '^write_mode_sdc: .* mean' $(VIEWS_DIR)/sdc_$*.log | tee -a $(VIEWS_DIR)/views.log
	python3 scripts/sdc_reasons.py --written $(VIEWS_DIR)/$*_written.sdc --constraints constraints/$(DESIGN)_$*.sdc \
	  --out $@ | tee -a $(VIEWS_DIR)/views.log; exit $${PIPESTATUS[0]}
	rm $(VIEWS_DIR)/$*_written.sdc

$(VIEWS_DIR)/$(DESIGN)_%_reference.tsv: $(VIEWS_DIR)/$(DESIGN)_%.sdc
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }

# Timing views, one mode and one corner a session
# With several corners loaded, every view takes the slow corner's clock-to-output. The clock
# port's driving cell is left out, because the timing model would count it into every arc.
define timing_view
$(call views_liberty,$(1),$(2)): $(VIEWS_DIR)/$(DESIGN)_$(1).sdc $(VIEWS_DIR)/$(DESIGN)_$(1)_reference.tsv
	@echo "views: $(1) $(2) timing view"
	grep -v '^ *set_driving_cell' $(VIEWS_DIR)/$(DESIGN)_$(1).sdc > $(VIEWS_DIR)/$(1)_$(2).sdc
	VIEW_DB=$(VIEWS_DB) VIEW_LIBS="$(VIEWS_LIBS_$(2))" VIEW_SDC=$(VIEWS_DIR)/$(1)_$(2).sdc \
	  VIEW_CLOCKS=$(VIEWS_CLOCKS) VIEW_SPEF=$(VIEWS_SPEF) \
	  VIEW_REFERENCE=$(VIEWS_DIR)/$(DESIGN)_$(1)_reference.tsv VIEW_SCENE=$$(VIEWS_SCENE_$(2)) \
	  VIEW_LIBRARY=$(DESIGN)_$(if $(filter func,$(1)),,$(1)_)$(2) VIEW_OUT=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -threads $(VIEWS_THREADS) -exit scripts/write_timing_view.tcl > $(VIEWS_DIR)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/timing_$(1)_$(2).log; exit 1; }
	@test -s $$@ || { echo "views: $$@ is empty"; exit 1; }
	rm $(VIEWS_DIR)/$(1)_$(2).sdc
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# Clock report of the repaired layout, judged against the clock targets
$(VIEWS_DIR)/clock.rpt: $(VIEWS_DIR)/$(DESIGN).lef
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=repair
	cp $(DESIGN_DIR)/repair/clock.rpt $@

views: $(VIEWS_FILES)
	@echo "views: $(VIEWS_DIR)"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES)) | awk '{ printf "  %-26s %12s\n", $$NF, $$5 }' | tee -a views.log

# The views as an integrator reads them: a top with one instance, timed from the LEF, the Liberty
# and the SDC of each mode at the slow, typical and fast corners, against the block's netlist with
# its SPEF and the same SDC at SS, TT and FF. VIEWS_CHECK_DIR may name a copy of the views, to show
# the check failing; the block's own figures always come from VIEWS_DIR.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)
VIEWS_CHECK_OUT ?= $(DESIGN_DIR)/views_check
VIEWS_CHECK_RUN = $(LAYPNR) -threads $(VIEWS_THREADS) -exit scripts/views_check.tcl
VIEWS_SCENE_slow := SS
VIEWS_SCENE_typical := TT
VIEWS_SCENE_fast := FF

.PHONY: views-check
views-check:
	@rm -rf $(VIEWS_CHECK_OUT) && mkdir -p $(VIEWS_CHECK_OUT)
	python3 scripts/views_check.py prepare --views $(VIEWS_CHECK_DIR) --work $(VIEWS_CHECK_OUT) \
	  --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS)
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  case $$corner in slow) scene=SS; libraries="$(VIEWS_LIBS_slow)";; \
	    typical) scene=TT; libraries="$(VIEWS_LIBS_typical)";; fast) scene=FF; libraries="$(VIEWS_LIBS_fast)";; esac; \
	  view=$(DESIGN)_$$corner.lib; [ $$mode = func ] || view=$(DESIGN)_$${mode}_$$corner.lib; \
	  echo "views-check: $$mode, top through the $$corner views and the block at $$scene"; \
	  CHECK_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(VIEWS_CHECK_DIR)/$(DESIGN).lef" \
	  CHECK_LIBS="$$libraries $(VIEWS_CHECK_DIR)/$$view" CHECK_NETLIST=$(VIEWS_CHECK_OUT)/$(DESIGN)_top.v \
	  CHECK_TOP=$(DESIGN)_top CHECK_SDC=$(VIEWS_CHECK_OUT)/top_$${mode}_$$corner.sdc CHECK_SPEF= \
	  CHECK_OUT=$(VIEWS_CHECK_OUT)/model_$${mode}_$$corner.tsv \
	  $(VIEWS_CHECK_RUN) > $(VIEWS_CHECK_OUT)/model_$${mode}_$$corner.log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK_OUT)/model_$${mode}_$$corner.log; exit 1; }; \
	  CHECK_LEFS= CHECK_LIBS="$$libraries" CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v CHECK_TOP=$(DESIGN) \
	  CHECK_SDC=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN).spef \
	  CHECK_OUT=$(VIEWS_CHECK_OUT)/block_$${mode}_$$scene.tsv \
	  CHECK_NO_CRPR_OUT=$(VIEWS_CHECK_OUT)/block_$${mode}_$${scene}_no_crpr.tsv \
	  $(VIEWS_CHECK_RUN) > $(VIEWS_CHECK_OUT)/block_$${mode}_$$scene.log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK_OUT)/block_$${mode}_$$scene.log; exit 1; }; \
	done; done
	python3 scripts/views_check.py compare --work $(VIEWS_CHECK_OUT) \
	  --pairs $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode):$(corner):$(VIEWS_SCENE_$(corner))))
endif

# equivalence under a neutral name
.PHONY: equivalence
equivalence: eqcheck
