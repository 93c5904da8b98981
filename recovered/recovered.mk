# Recovered four-lane derivative

# The recovered layout starts from the derivative's placement before the
# clock tree, so the RTL copy, netlist, outline, pins, macros, grid, spares
# and chains stay the derivative's. Only the clock tree, the repairs and the
# routing are built again, by the stage scripts in recovered/, in a folder
# of its own.
ifndef FOUR_MAKE
$(error recovered/recovered.mk must be included after four_lane/four_lane.mk)
endif

RECOVERED_DIR := build/four_lane_recovered
RECOVERED_FLOW_DIR := $(RECOVERED_DIR)/flow
RECOVERED_CONFIG := signoff/$(TOP)_4lane_recovered.toml
RECOVERED_SIGNOFF_DIR := build/signoff/$(TOP)_4lane-recovered

# Clock tree
# The root keeps the released tree's BUFx12f; every other level takes the
# smallest of these cells that its load and slew allow.
RECOVERED_CLOCK_ROOT ?= BUFx12f_ASAP7_75t_L
RECOVERED_CLOCK_CELLS ?= BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
RECOVERED_CLOCK_LEAF ?= BUFx8_ASAP7_75t_L
RECOVERED_CLOCK_SLEW ?= 50
RECOVERED_GATE_LEAVES ?=

# SRAM clock taps, in ps
# An SRAM's tap is the latest net below its lane's gate that leaves the
# fewest of its inputs below the hold aim, with setup into and out of it
# and hold out of it kept above the floors.
RECOVERED_SRAM_CLOCK_CELL ?= BUFx8_ASAP7_75t_L
RECOVERED_SRAM_HOLD_AIM ?= 10
RECOVERED_SRAM_SHORT_ALLOWED ?= 4
RECOVERED_SRAM_SETUP_FLOOR ?= 150
RECOVERED_SRAM_HOLD_OUT_FLOOR ?= 40

# Repair, in ps
# Setup is repaired at the tree and on global routes to a margin that keeps
# sign-off's setup at SS above +25 ps. Hold is repaired once on extracted
# wires, to the flow's 3 ps plus the largest flow-to-sign-off difference
# measured per corner on 1.3's layout; a later pass runs only for an end
# that extraction shows below that difference.
RECOVERED_SETUP_MARGIN ?= 25
RECOVERED_HOLD_DIFFERENCE ?= 5
RECOVERED_HOLD_MARGIN = $(shell echo "3 + $(RECOVERED_HOLD_DIFFERENCE)" | bc)
RECOVERED_HOLD_PASSES ?= 3
# Ends that meet the margin get no padding
RECOVERED_HOLD_OPTIONS ?= $(PNR_HOLD_MISSED_ONLY)
# Delay cells that hold repair may use where a chain of buffers would stand
RECOVERED_HOLD_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

RECOVERED_SETTINGS = RECOVERED_CLOCK_ROOT=$(RECOVERED_CLOCK_ROOT) \
	RECOVERED_CLOCK_CELLS="$(RECOVERED_CLOCK_CELLS)" RECOVERED_CLOCK_SLEW=$(RECOVERED_CLOCK_SLEW) \
	RECOVERED_CLOCK_LEAF=$(RECOVERED_CLOCK_LEAF) RECOVERED_GATE_LEAVES=$(RECOVERED_GATE_LEAVES) RECOVERED_SRAM_CLOCK_CELL=$(RECOVERED_SRAM_CLOCK_CELL) \
	RECOVERED_SRAM_HOLD_AIM=$(RECOVERED_SRAM_HOLD_AIM) RECOVERED_SRAM_SHORT_ALLOWED=$(RECOVERED_SRAM_SHORT_ALLOWED) \
	RECOVERED_SRAM_SETUP_FLOOR=$(RECOVERED_SRAM_SETUP_FLOOR) \
	RECOVERED_SRAM_HOLD_OUT_FLOOR=$(RECOVERED_SRAM_HOLD_OUT_FLOOR) RECOVERED_HOLD_RECHECK=$(RECOVERED_HOLD_DIFFERENCE) \
	RECOVERED_HOLD_PASSES=$(RECOVERED_HOLD_PASSES) RECOVERED_HOLD_OPTIONS="$(RECOVERED_HOLD_OPTIONS)" RECOVERED_HOLD_CELLS="$(RECOVERED_HOLD_CELLS)" \
	RECOVERED_SCRIPTS=recovered

RECOVERED_MAKE = $(FOUR_MAKE) FLOW_RESULTS=$(RECOVERED_FLOW_DIR) FLOW_REPORTS=$(RECOVERED_FLOW_DIR)/reports \
	FLOW_LOGS=$(RECOVERED_FLOW_DIR)/logs START_PLACE=$(FOUR_FLOW_DIR)/3_place \
	SCRIPT_CTS=recovered/cts.tcl SCRIPT_CTS_INPUTS="recovered/clock_levels.tcl recovered/sram_clock.tcl" \
	SCRIPT_ROUTE=recovered/route.tcl SCRIPT_ROUTE_INPUTS=recovered/extraction.tcl \
	SETUP_MARGIN=$(RECOVERED_SETUP_MARGIN) HOLD_MARGIN=$(RECOVERED_HOLD_MARGIN) \
	STAGE_EXTRA='$(SPARE_SETTINGS) $(RECOVERED_SETTINGS)' \
	RECOVERED_SUBMAKE=1

ifdef RECOVERED_SUBMAKE
export RECOVERED_CLOCK_ROOT RECOVERED_CLOCK_CELLS RECOVERED_CLOCK_SLEW RECOVERED_CLOCK_LEAF RECOVERED_GATE_LEAVES RECOVERED_SRAM_CLOCK_CELL RECOVERED_SRAM_HOLD_AIM RECOVERED_SRAM_SHORT_ALLOWED \
	RECOVERED_SRAM_SETUP_FLOOR RECOVERED_SRAM_HOLD_OUT_FLOOR RECOVERED_HOLD_PASSES RECOVERED_HOLD_OPTIONS RECOVERED_HOLD_CELLS
export RECOVERED_HOLD_RECHECK := $(RECOVERED_HOLD_DIFFERENCE)
export RECOVERED_SCRIPTS := recovered
endif

.PHONY: recovered-cts recovered-route recovered-layout

# Stage that builds the derivative's placement first; give it empty to run
# trials side by side on a placement that stands
RECOVERED_START ?= four-lane-place

recovered-cts: $(RECOVERED_START)
	$(RECOVERED_MAKE) $(RECOVERED_FLOW_DIR)/4_cts.odb

recovered-route: $(RECOVERED_START)
	$(RECOVERED_MAKE) $(RECOVERED_FLOW_DIR)/5_route.odb

recovered-layout: $(RECOVERED_START)
	$(RECOVERED_MAKE) gds layout-image
# Continuous integration of the recovered layout
# Its lock and its clock tree with the SRAM taps run on the derivative's
# placement, which ci-four-lane builds. Routing, the whole sign-off run and
# the own checks run in make signoff only.
.PHONY: ci-recovered
ci-recovered:
	@echo "== lock and clock tree of the recovered layout"
	$(SIGNOFF) run $(RECOVERED_CONFIG) --only lock --out build/signoff/ci_recovered
	$(MAKE) --no-print-directory recovered-cts
	grep -c '^sram clock ' $(RECOVERED_FLOW_DIR)/logs/4_cts.log

# Trial report of a stage of the recovered layout, by path class
RECOVERED_REPORT_STAGE ?= 6_final
.PHONY: recovered-report
recovered-report: grade/trial_report.tcl
	@echo "== report of the recovered stage $(RECOVERED_REPORT_STAGE)"
	test -f $(RECOVERED_FLOW_DIR)/$(RECOVERED_REPORT_STAGE).odb
	mkdir -p $(RECOVERED_DIR)/report/$(RECOVERED_REPORT_STAGE)
	FLOW_FROM=$(RECOVERED_REPORT_STAGE) FLOW_RESULTS=$(RECOVERED_FLOW_DIR) \
		FLOW_REPORTS=$(RECOVERED_DIR)/report/$(RECOVERED_REPORT_STAGE) FLOW_SDC=$(FOUR_SYNTH_DIR)/$(TOP).sdc \
		FLOW_LANES=$(FOUR_LANES) FLOW_THREADS=$(FOUR_THREADS) $(PNR) $(PNR_FLAGS) grade/trial_report.tcl \
		> $(RECOVERED_DIR)/report/$(RECOVERED_REPORT_STAGE)/trial_report.log 2>&1 \
		|| { tail -20 $(RECOVERED_DIR)/report/$(RECOVERED_REPORT_STAGE)/trial_report.log; exit 1; }
	grep -E '^(trial|class|cells|setup|port)' $(RECOVERED_DIR)/report/$(RECOVERED_REPORT_STAGE)/trial_report.log

# Own checks of the recovered layout, in folders of their own
# The x-propagation check reads only the RTL copy, which is the
# derivative's, so it runs with the derivative's checks alone.
RECOVERED_CHECK_MAKE = $(RECOVERED_MAKE) CHECKS_DIR=$(RECOVERED_DIR)/checks XPROP_DIR=$(RECOVERED_DIR)/xprop \
	PINS_DIR=$(RECOVERED_DIR)/pins EQUIV_DIR=$(RECOVERED_DIR)/equiv ROUTED_GOLDEN=$(FOUR_SYNTH_DIR)/$(TOP).v \
	ROUTED_RTL_HINTS=$(FOUR_SYNTH_DIR)/run/hints
RECOVERED_OWN_CHECKS := vt-share flow-check scan-shift clock-report equiv-routed equiv-routed-rtl spare-clocks \
	spare-distance pin-order

.PHONY: recovered-checks

# One own check or fault target on the recovered layout
recovered-check-%:
	$(RECOVERED_CHECK_MAKE) $*

recovered-checks:
	@failed=""; \
	for check in $(RECOVERED_OWN_CHECKS); do \
	    $(RECOVERED_CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory recovered-compare || failed="$$failed recovered-compare"; \
	if [ -n "$$failed" ]; then echo "recovered-checks: failed:$$failed"; exit 1; fi; \
	echo "recovered-checks: every own check passed on the recovered layout"

# Hold cells of the recovered layout, by the derivative's report
RECOVERED_HOLD_REPORT = $(MAKE) --no-print-directory FOUR_HOLD_FLOW=$(RECOVERED_FLOW_DIR) \
	FOUR_HOLD_SIGNOFF=$(RECOVERED_SIGNOFF_DIR) FOUR_HOLD_DIR=$(RECOVERED_DIR)/hold_buffers \
	FOUR_HOLD_FAULT_DIR=$(RECOVERED_DIR)/hold_buffers_fault

.PHONY: recovered-hold-buffers recovered-hold-buffers-fault
recovered-hold-buffers:
	$(RECOVERED_HOLD_REPORT) four-lane-hold-buffers

recovered-hold-buffers-fault:
	$(RECOVERED_HOLD_REPORT) four-lane-hold-buffers-fault

include recovered/compare.mk
include recovered/views.mk
include recovered/sram_report.mk
