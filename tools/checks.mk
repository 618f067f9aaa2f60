# Project checks beside the sign-off command

# Include after tools.mk. Each check reads the stage that CHECK_STAGE names (place until the final
# stage exists) and writes below $(BUILD)/$(DESIGN)/checks. The clock check reads the repaired
# database and writes its report beside it. At a stage before the clock tree (floorplan, place),
# own-checks leaves out the two checks whose figures need the tree, saying so: the clock check has
# no tree to judge, and the idle-power target is standard-cell power with the clock running, whose
# workload figure the tree's buffers dominate (run r20 at place: 15.4 mW without them, against
# 55.5 mW on run r19's final layout, and an idle share of 20.4%). Asked for by name, each still runs. Poppy runs the four-state and RTL simulations; the
# netlist runs that record activity take Verilator, since they need its SAIF writer.

POPPY ?= poppy
VERILATOR ?= verilator
OPENROAD ?= openroad
CHECK_THREADS ?= $(NUM_CORES)

CHECK_STAGE ?= place
# design description whose RTL and testbench the RTL runs read
CHECK_DESIGN ?= design.json
CHECK_DIR := $(DESIGN_DIR)/$(CHECK_STAGE)
CHECK_OUT := $(DESIGN_DIR)/checks/$(CHECK_STAGE)
CHECK_SPEF ?= $(if $(filter final,$(CHECK_STAGE)),$(CHECK_DIR)/$(DESIGN).spef)

.PHONY: own-checks scan-flush reset-xcheck reset-xcheck-netlist cell-checks idle-power clock-check tree-checks-left-out

CHECK_BEFORE_TREE := $(filter floorplan place,$(CHECK_STAGE))
own-checks: reset-xcheck reset-xcheck-netlist scan-flush cell-checks $(if $(CHECK_BEFORE_TREE),tree-checks-left-out,idle-power clock-check)

tree-checks-left-out:
	@echo "clock-check: not run at the $(CHECK_STAGE) stage: there is no clock tree before the cts stage, so no insertion or skew to judge"
	@echo "idle-power: not run at the $(CHECK_STAGE) stage: its target counts the clock tree's power, and there is no tree before the cts stage"

# Scan shift through every chain, on the layout's netlist, four-state from an unknown start
scan-flush:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_flush.py --def $(CHECK_DIR)/$(DESIGN).def \
	  --chains $(PLACE_DIR)/scan_chains.txt \
	  --work $(CHECK_OUT)/scan_flush --openroad $(OPENROAD) --simulator "$(POPPY) sim --threads $(CHECK_THREADS)"

# Control outputs after a long and a short reset of both domains, four-state from an unknown start,
# on the RTL and on the synthesized netlist
reset-xcheck:
	python3 scripts/reset_xcheck.py --design $(CHECK_DESIGN) --work $(DESIGN_DIR)/checks/reset_xcheck \
	  --simulator "$(POPPY) sim --seed 1"

# The netlist takes the kit's cell models with their specify blocks off. An RTL if on an unknown
# condition takes its else branch, which can hide a register that no reset reaches.
XCHECK_NETLIST ?= $(SYNTH_NETLIST)

reset-xcheck-netlist: $(XCHECK_NETLIST)
	python3 scripts/reset_xcheck.py --netlist $(XCHECK_NETLIST) --cells $(PLATFORM_DIR)/verilog/stdcell \
	  --work $(DESIGN_DIR)/checks/reset_xcheck_netlist --simulator "$(POPPY) sim --seed 1 -nospecify"

# SLVT share, hold-buffer area and utilization
cell-checks:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/cell_checks.py --def $(CHECK_DIR)/$(DESIGN).def

# Clock insertion and skew against their targets
# The final stage adds only filler cells to the repaired database, and on the layout of run r13 the
# figures of the two agree within 0.1 ps.
CLOCK_CHECK_STAGE ?= repair
clock-check:
	@test -f $(DESIGN_DIR)/$(CLOCK_CHECK_STAGE)/$(DESIGN).odb || { \
	  echo "clock-check: FAIL, no $(CLOCK_CHECK_STAGE) database $(DESIGN_DIR)/$(CLOCK_CHECK_STAGE)/$(DESIGN).odb to judge"; exit 1; }
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=$(CLOCK_CHECK_STAGE)

# Idle against workload standard-cell power, windows found on the RTL
idle-power:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/idle_power.py --design $(CHECK_DESIGN) --def $(CHECK_DIR)/$(DESIGN).def \
	  --sdc $(CHECK_DIR)/$(DESIGN).sdc \
	  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --work $(CHECK_OUT)/idle_power --openroad $(OPENROAD) \
	  --verilator $(VERILATOR) --simulator "$(POPPY) sim" --threads $(CHECK_THREADS)
