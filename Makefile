# Azuma-IQIT build

include tools/tools.mk
include tools/views.mk
include tools/checks.mk

SIGNOFF ?= signoff
CONFIG := signoff/iqit.toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

.PHONY: all model bench mutants early ci-bench ci-coverage ci-mutants ci-flow ci-placed ci-routed ci-layout \
  ci-eco ci-eco-layout ci-eco-bench ci-eco-coverage ci-eco-mutants \
  signoff bumps picture check-floorplan-mirrored check-floorplan-moved

all: place

# Reference model and cases
model:
	python3 model/gen_cases.py
	python3 model/test_model.py

# Design checks and the testbench
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(SIGNOFF_JOBS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(SIGNOFF_JOBS)

# Constraints and taps on the placed design
early: $(PLACE_DIR)/$(DESIGN).odb
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_DIR)/$(DESIGN).def --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_JOBS)

# Continuous integration
# Each check on the sources runs in a sign-off run of its own at one job, so that .ci/run can start
# them side by side. In a run at four jobs the sign-off command once could not start a bench
# script that it had just written ("Text file busy": the file was still open for writing) and
# failed the mutants check with no verdict.
ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench -j 1

ci-coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/ci-coverage -j 1

ci-mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/ci-mutants -j 1

# Judge the placed design while the tree and routing run, then prove and judge the routed one, and
# run the ECO on it. The ECO's synthesis runs beside the base's layout.
ci-flow:
	$(MAKE) --no-print-directory -j 3 ci-placed ci-routed ci-eco

# The placed database is taken as made, so that this branch never rewrites the stage stamps that
# the routing branch reads at the same time.
ci-placed: place
	$(MAKE) --no-print-directory -o $(PLACE_DIR)/$(DESIGN).odb early
	$(MAKE) --no-print-directory -o $(PLACE_DIR)/$(DESIGN).odb check-floorplan
	$(MAKE) --no-print-directory -o $(PLACE_DIR)/$(DESIGN).odb check-floorplan-mirrored
	$(MAKE) --no-print-directory -o $(PLACE_DIR)/$(DESIGN).odb check-floorplan-moved

ci-routed: final
	$(MAKE) --no-print-directory -j 2 equivalence ci-layout

ci-layout: final
	$(SIGNOFF) run $(CONFIG) --only lock,routing,slack --out $(SIGNOFF_OUT)/ci-layout -j $(SIGNOFF_JOBS)

# The ECO stage on the final database, its proofs, and its routing and slack
ci-eco: eco-synth final
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory -j 2 eco-equivalence ci-eco-layout

ci-eco-layout: eco-final
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,routing,slack --out $(SIGNOFF_OUT)/ci-eco-layout -j $(SIGNOFF_JOBS)

# The ECO's sources: its design checks and bench, its coverage and its mutants
ci-eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-eco-bench -j 1

ci-eco-coverage: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only coverage --out $(SIGNOFF_OUT)/ci-eco-coverage -j 1

ci-eco-mutants: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only mutants --out $(SIGNOFF_OUT)/ci-eco-mutants -j 1

# The floorplan check on a bad input: the placed design with the first transpose column mirrored the
# wrong way must fail the check's item "macro pins face their users", and only that item
MIRRORED_DIR := $(DESIGN_DIR)/checks/mirrored
MIRRORED_MACRO := u_transpose/g_macro[0].u_sram/u_mem

check-floorplan-mirrored: $(PLACE_DIR)/$(DESIGN).odb
	@rm -rf $(MIRRORED_DIR) && mkdir -p $(MIRRORED_DIR)
	python3 tests/floorplan/mirror_column.py --def $(PLACE_DIR)/$(DESIGN).def --macro '$(MIRRORED_MACRO)' \
	  --out $(MIRRORED_DIR)/$(DESIGN).def
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --def $(MIRRORED_DIR)/$(DESIGN).def \
	  --config flow/config.mk --misses flow/floorplan_misses.tsv > $(MIRRORED_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|MISS) |^floorplan check:' $(MIRRORED_DIR)/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  macro pins face their users: .*g_macro\[0\]' $(MIRRORED_DIR)/check.log \
	    && grep -qx 'floorplan check: 1 failed, [0-9]* listed misses' $(MIRRORED_DIR)/check.log; then \
	    echo "check-floorplan-mirrored: pass, the check fails the wrongly mirrored column and nothing else"; \
	  else echo "check-floorplan-mirrored: FAIL, the check did not fail the wrongly mirrored column alone"; exit 1; fi

# The floorplan check on a second bad input: the placed design with one port register moved 40 um along
# its pin's edge must fail the item "port registers next to their pins" on that port, and only that item
MOVED_DIR := $(DESIGN_DIR)/checks/moved
MOVED_PORT := coef_data[0]

check-floorplan-moved: $(PLACE_DIR)/$(DESIGN).odb
	@rm -rf $(MOVED_DIR) && mkdir -p $(MOVED_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 tests/floorplan/move_register.py --def $(PLACE_DIR)/$(DESIGN).def \
	  --port '$(MOVED_PORT)' --out $(MOVED_DIR)/$(DESIGN).def
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --def $(MOVED_DIR)/$(DESIGN).def \
	  --config flow/config.mk --misses flow/floorplan_misses.tsv > $(MOVED_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|MISS) |^floorplan check:' $(MOVED_DIR)/check.log; \
	  if [ $$status -ne 0 ] && grep -qF 'FAIL  port registers next to their pins: ' $(MOVED_DIR)/check.log \
	    && grep -qF "farther: ['$(MOVED_PORT) " $(MOVED_DIR)/check.log \
	    && grep -qx 'floorplan check: 1 failed, [0-9]* listed misses' $(MOVED_DIR)/check.log; then \
	    echo "check-floorplan-moved: pass, the check fails the moved port register and nothing else"; \
	  else echo "check-floorplan-moved: FAIL, the check did not fail the moved port register alone"; exit 1; fi

# Sign-off of the whole block and the project's own checks
signoff: final eco-final
	python3 scripts/bump_sources.py --def $(FINAL_DIR)/$(DESIGN).def --out $(FINAL_DIR)/$(DESIGN).bumps.toml
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views-check
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-own-checks
	$(MAKE) --no-print-directory eco-equivalence
	@echo "signoff: the base and the ECO side by side, $(SIGNOFF_JOBS) jobs each"
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT)/iqit -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff-iqit.log 2>&1 & base=$$!; \
	  $(SIGNOFF) run $(ECO_CONFIG) --out $(SIGNOFF_OUT)/iqit_ts -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff-iqit_ts.log 2>&1; eco=$$?; \
	  wait $$base; status=$$?; cat $(BUILD)/signoff-iqit.log $(BUILD)/signoff-iqit_ts.log; \
	  [ $$status -eq 0 ] && [ $$eco -eq 0 ]

# Pictures of the final layout: its units, as the README shows them, and the routed view
PICTURE_DEF ?= $(FINAL_DIR)/$(DESIGN).def
PICTURE_DIR ?= $(FINAL_DIR)
# pattern of instance names that the units picture marks, such as /eco_ for the ECO's cells
PICTURE_MARK ?=

picture:
	@rm -f $(PICTURE_DIR)/units.png $(PICTURE_DIR)/routed.png
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/unit_picture.py --def $(PICTURE_DEF) --out $(PICTURE_DIR)/units.png \
	  $(if $(PICTURE_MARK),--mark '$(PICTURE_MARK)')
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_DIR)/routed.png \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/layout_picture.tcl > $(PICTURE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/picture.log; exit 1; }
	@test -s $(PICTURE_DIR)/routed.png || { echo "picture: no routed view in $(PICTURE_DIR)"; exit 1; }

# Bump feed points of the IR check, from the final layout's M9 straps
bumps: final
	python3 scripts/bump_sources.py --def $(FINAL_DIR)/$(DESIGN).def --out signoff/iqit.bumps.toml

# Transform skip ECO: the patched copy of the frozen RTL and testbench
# The frozen sources in rtl/ and tb/ stay as release 1.2 built them. The patches are applied to a copy,
# and a file of the copy is rewritten only when its content changes, so that later stages keep their dates.
ECO_SRC := $(BUILD)/eco/src
ECO_CONFIG := signoff/iqit_ts.toml
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-src eco-src-copy eco-bench eco-mutants eco-coverage eco-views eco-own-checks

# Several checks start side by side in CI, each from eco-src, so the copy is made under a lock.
eco-src:
	@mkdir -p $(dir $(ECO_SRC))
	@flock $(ECO_SRC).lock $(MAKE) --no-print-directory eco-src-copy

eco-src-copy:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC).new/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC).new < $$patch_file || { echo "eco-src: $$patch_file does not apply"; exit 1; }; done
	@rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/ && rm -rf $(ECO_SRC).new
	@echo "eco-src: $(ECO_PATCHES) applied to a copy of rtl/ and tb/ in $(ECO_SRC)"

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco-bench -j $(SIGNOFF_JOBS)

eco-mutants: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only mutants --out $(SIGNOFF_OUT)/eco-mutants -j $(SIGNOFF_JOBS)

eco-coverage: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only coverage --out $(SIGNOFF_OUT)/eco-coverage -j $(SIGNOFF_JOBS)
# The ECO's hand-off views, their check and the own checks, in a build folder of their own that
# holds the ECO's final layout where the base's stages would stand. The clock report reads it as the
# repaired stage, and the scan flush reads the base's chains, which the ECO leaves as they are.
ECO_VIEWS_BUILD := $(BUILD)/eco-views
ECO_VIEWS_DESIGN := $(ECO_VIEWS_BUILD)/$(DESIGN)

# The copied stages are taken as made, or the views' sub-make would build them again from the base's RTL
ECO_VIEWS_KEPT := $(foreach file,$(addprefix final/$(DESIGN).,odb def v sdc spef gds) \
  $(addprefix repair/$(DESIGN).,odb sdc) place/scan_chains.txt,-o $(abspath $(ECO_VIEWS_DESIGN))/$(file))

eco-views: eco-final
	@mkdir -p $(ECO_VIEWS_DESIGN)/final $(ECO_VIEWS_DESIGN)/repair $(ECO_VIEWS_DESIGN)/place
	rsync -c $(addprefix $(ECO_FINAL_DIR)/$(DESIGN).,odb def v sdc spef gds) $(ECO_VIEWS_DESIGN)/final/
	rsync -c $(addprefix $(ECO_FINAL_DIR)/$(DESIGN).,odb sdc) $(ECO_VIEWS_DESIGN)/repair/
	rsync -c $(PLACE_DIR)/scan_chains.txt $(ECO_VIEWS_DESIGN)/place/
	$(MAKE) --no-print-directory BUILD=$(ECO_VIEWS_BUILD) $(ECO_VIEWS_KEPT) views
	$(MAKE) --no-print-directory BUILD=$(ECO_VIEWS_BUILD) views-check

eco-own-checks: eco-views
	$(MAKE) --no-print-directory BUILD=$(ECO_VIEWS_BUILD) own-checks CHECK_STAGE=final CHECK_DESIGN=eco/design.json \
	  XCHECK_NETLIST=$(ECO_SYNTH_NETLIST)

include tools/eco.mk
