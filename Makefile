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

# Judge the placed design and run the four-state reset checks while the tree and routing run, then
# prove and judge the routed one
ci-flow:
	$(MAKE) --no-print-directory -j 2 ci-placed ci-routed

# The placed database is taken as made, so that this branch never rewrites the stage stamps that
# the routing branch reads at the same time.
ci-placed: place
	$(MAKE) --no-print-directory -o $(PLACE_DIR)/$(DESIGN).odb early
	$(MAKE) --no-print-directory -o $(PLACE_DIR)/$(DESIGN).odb check-floorplan
	$(MAKE) --no-print-directory -o $(PLACE_DIR)/$(DESIGN).odb check-floorplan-mirrored
	$(MAKE) --no-print-directory -o $(PLACE_DIR)/$(DESIGN).odb check-floorplan-moved
	$(MAKE) --no-print-directory -o $(SYNTH_NETLIST) reset-xcheck reset-xcheck-netlist

ci-routed: final
	$(MAKE) --no-print-directory -j 2 equivalence ci-layout

ci-layout: final
	$(SIGNOFF) run $(CONFIG) --only lock,routing,slack --out $(SIGNOFF_OUT)/ci-layout -j $(SIGNOFF_JOBS)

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
signoff: final
	python3 scripts/bump_sources.py --def $(FINAL_DIR)/$(DESIGN).def --out $(FINAL_DIR)/$(DESIGN).bumps.toml
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views-check
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT)/iqit -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Pictures of the final layout: its units, as the README shows them, and the routed view
PICTURE_DEF ?= $(FINAL_DIR)/$(DESIGN).def
PICTURE_DIR ?= $(FINAL_DIR)
# pattern of instance names that the units picture marks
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
