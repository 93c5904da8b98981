# Four-lane derivative of the base revision

# The derivative is built from a copy of rtl/ whose LANES default is 4,
# since sign-off reads the top with its defaults. Every rule of the base
# runs again in a sub-make with LANES = 4 and the paths moved under
# $(FOUR_DIR), so synthesis, the equivalence reference, the flow and the
# own checks all see four lanes. The released revisions' inputs stay as
# they are.
ifndef BENCH_TOP
$(error four_lane/four_lane.mk must be included after the bench settings of the Makefile)
endif

FOUR_LANES := 4
FOUR_DIR := build/four_lane
FOUR_RTL_DIR := $(FOUR_DIR)/rtl
FOUR_RTL_STAMP := $(FOUR_RTL_DIR)/.copied
FOUR_RTL_FILES = $(patsubst rtl/%,$(FOUR_RTL_DIR)/%,$(DESIGN_RTL_FILES))
FOUR_SDC_FILES := constraints/$(TOP)_4lane.sdc constraints/func_4lane.sdc constraints/shift_4lane.sdc
FOUR_SYNTH_DIR := $(FOUR_DIR)/synth
FOUR_FLOW_DIR := $(FOUR_DIR)/flow
FOUR_CONFIG := signoff/$(TOP)_4lane.toml
# Outline, rows, macros, taps and pins of release 1.3's placement, which
# sign-off's frozen check holds the derivative's layouts to
FRAME_1_3_DEF := $(FRAME_1_1_DIR)/release_1_3_four_lane.def
# Threads of the flow, fixed so that runs repeat exactly
FOUR_THREADS ?= 8

# Outline
# Sized by the floorplan at 51% on the first synthesis at four lanes
# (74,277 cells, 12 macros), then frozen. Give FOUR_WIDTH and FOUR_HEIGHT
# empty to size it again from the netlist.
FOUR_WIDTH ?= 176.256
FOUR_HEIGHT ?= 246.240

.PHONY: four-lane-rtl four-lane-synth four-lane-floorplan four-lane-place four-lane-cts four-lane-route \
	four-lane-layout

# Copy of the RTL with four lanes
four-lane-rtl: $(FOUR_RTL_STAMP)

$(FOUR_DIR)/rtl.sha: FORCE
	$(call stamp_inputs,$(FOUR_LANES),$(sort $(shell find rtl -type f)))

$(FOUR_RTL_STAMP): $(FOUR_DIR)/rtl.sha
	@echo "== copy of rtl/ with LANES = $(FOUR_LANES)"
	rm -rf $(FOUR_RTL_DIR)
	cp -r rtl $(FOUR_RTL_DIR)
	sed -i 's/^\( *parameter int LANES = \)[0-9]*/\1$(FOUR_LANES)/' $(FOUR_RTL_DIR)/$(TOP).sv
	grep -q '^ *parameter int LANES = $(FOUR_LANES)$$' $(FOUR_RTL_DIR)/$(TOP).sv
	touch $@

# Synthesis and layout
FOUR_MAKE = $(MAKE) --no-print-directory LANES=$(FOUR_LANES) SYNTH_DIR=$(FOUR_SYNTH_DIR) \
	RTL_FILES="$(FOUR_RTL_FILES)" SYNTH_RTL_FILES="$(FOUR_RTL_FILES)" SYNTH_RTL_DEPS=$(FOUR_RTL_STAMP) \
	SDC_FILES="$(FOUR_SDC_FILES)" SYNTH_FUNC_SDC=constraints/func_4lane.sdc \
	SDC_FLOW_SOURCE=constraints/$(TOP)_4lane.sdc \
	FLOW_RESULTS=$(FOUR_FLOW_DIR) FLOW_REPORTS=$(FOUR_FLOW_DIR)/reports FLOW_LOGS=$(FOUR_FLOW_DIR)/logs \
	FLOOR_WIDTH=$(FOUR_WIDTH) FLOOR_HEIGHT=$(FOUR_HEIGHT) FOUR_SUBMAKE=1 LAYOUT_STAGE=6_final \
	PNR_THREADS=$(FOUR_THREADS) \
	$(FOUR_FLOW_SETTINGS)
# Stage scripts of the derivative: its grid, and spare cells placed ahead of
# the clock tree as in the 1 GHz grade
FOUR_FLOW_SETTINGS ?= SCRIPT_PDN=four_lane/pdn.tcl SCRIPT_PDN_INPUTS=four_lane/grid.tcl \
	SCRIPT_PLACE=grade/place.tcl SCRIPT_PLACE_INPUTS=grade/spare_groups.tcl \
	STAGE_EXTRA='$(SPARE_SETTINGS)'

four-lane-synth: $(FOUR_RTL_STAMP)
	$(FOUR_MAKE) synth

four-lane-floorplan: four-lane-synth
	$(FOUR_MAKE) $(FOUR_FLOW_DIR)/1_floorplan.odb

four-lane-place: four-lane-synth
	$(FOUR_MAKE) $(FOUR_FLOW_DIR)/3_place.odb

four-lane-cts: four-lane-synth
	$(FOUR_MAKE) $(FOUR_FLOW_DIR)/4_cts.odb

four-lane-route: four-lane-synth
	$(FOUR_MAKE) $(FOUR_FLOW_DIR)/5_route.odb

four-lane-layout: four-lane-synth
	$(FOUR_MAKE) gds layout-image

# Trial report of a stage of the derivative, by path class
FOUR_REPORT_STAGE ?= 3_place
.PHONY: four-lane-report
four-lane-report: grade/trial_report.tcl
	@echo "== report of the derivative's stage $(FOUR_REPORT_STAGE)"
	test -f $(FOUR_FLOW_DIR)/$(FOUR_REPORT_STAGE).odb
	mkdir -p $(FOUR_DIR)/report/$(FOUR_REPORT_STAGE)
	FLOW_FROM=$(FOUR_REPORT_STAGE) FLOW_RESULTS=$(FOUR_FLOW_DIR) FLOW_REPORTS=$(FOUR_DIR)/report/$(FOUR_REPORT_STAGE) \
		FLOW_SDC=$(FOUR_SYNTH_DIR)/$(TOP).sdc FLOW_LANES=$(FOUR_LANES) FLOW_THREADS=$(FOUR_THREADS) \
		$(PNR) $(PNR_FLAGS) grade/trial_report.tcl \
		> $(FOUR_DIR)/report/$(FOUR_REPORT_STAGE)/trial_report.log 2>&1 \
		|| { tail -20 $(FOUR_DIR)/report/$(FOUR_REPORT_STAGE)/trial_report.log; exit 1; }
	grep -E '^(trial|class|cells|setup|port)' $(FOUR_DIR)/report/$(FOUR_REPORT_STAGE)/trial_report.log

# Feed points of the supply bumps, from the derivative's own M9 straps
# The file is committed; this rule writes it again from the placement.
.PHONY: four-lane-bumps
four-lane-bumps:
	test -f $(FOUR_FLOW_DIR)/3_place.def
	python3 scripts/bump_sources.py $(FOUR_FLOW_DIR)/3_place.def > signoff/bump_sources_4lane.toml

# Own checks of the derivative's layout, in folders of their own
# The routed netlist is proved against the derivative's synthesized netlist
# and its RTL copy, with LANES = 4 given to the reference.
FOUR_CHECK_MAKE = $(FOUR_MAKE) CHECKS_DIR=$(FOUR_DIR)/checks XPROP_DIR=$(FOUR_DIR)/xprop PINS_DIR=$(FOUR_DIR)/pins \
	EQUIV_DIR=$(FOUR_DIR)/equiv ROUTED_GOLDEN=$(FOUR_SYNTH_DIR)/$(TOP).v \
	ROUTED_RTL_HINTS=$(FOUR_SYNTH_DIR)/run/hints
FOUR_OWN_CHECKS := xprop vt-share flow-check scan-shift clock-report equiv-routed equiv-routed-rtl spare-clocks \
	spare-distance pin-order

.PHONY: four-lane-xprop four-lane-checks

# One own check or fault target on the derivative, such as four-lane-check-scan-shift-fault
four-lane-check-%:
	$(FOUR_CHECK_MAKE) $*

four-lane-xprop: $(FOUR_RTL_STAMP)
	$(FOUR_CHECK_MAKE) xprop

four-lane-checks:
	@failed=""; \
	for check in $(FOUR_OWN_CHECKS); do \
	    $(FOUR_CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "four-lane-checks: failed:$$failed"; exit 1; fi; \
	echo "four-lane-checks: every own check passed on the derivative's layout"

# Routing use in the macro channels and slot mouths at global route
CHANNEL_STAGE ?= 5_1_grt
.PHONY: four-lane-channels channel-report
four-lane-channels:
	$(FOUR_MAKE) channel-report

channel-report: four_lane/channel_report.tcl
	@echo "== routing use in the channels of $(FLOW_RESULTS)/$(CHANNEL_STAGE).odb"
	test -f $(FLOW_RESULTS)/$(CHANNEL_STAGE).odb
	mkdir -p $(FLOW_REPORTS)
	FLOW_FROM=$(CHANNEL_STAGE) $(PNR) $(PNR_FLAGS) four_lane/channel_report.tcl > $(FLOW_REPORTS)/channels.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/channels.log; exit 1; }
	grep '^channel' $(FLOW_REPORTS)/channels.log

# Early sign-off of the derivative's placement
.PHONY: four-lane-early ci-four-lane
four-lane-early: four-lane-place
	@echo "== early sign-off of the derivative's placement"
	$(SIGNOFF) run $(FOUR_CONFIG) --early $(FOUR_FLOW_DIR)/3_place.def --out build/signoff/four_lane_early

# Continuous integration of the derivative
# Its design and bench run on the RTL copy at four lanes; it is synthesized
# and placed, and its placement gets the early sign-off and the floorplan
# check. Routing, the whole sign-off run and the own checks on the routed
# layout run in make signoff only.
ci-four-lane: four-lane-rtl
	@echo "== sign-off of the derivative's design and bench"
	$(SIGNOFF) run $(FOUR_CONFIG) --only lock,design,bench --out build/signoff/ci_four_lane
	$(MAKE) --no-print-directory four-lane-early
	$(FOUR_CHECK_MAKE) flow-check

# Drop map of the derivative's last whole sign-off run
# The box is the east 36 um, lane 3's macros, which no VSS bump column
# reaches.
FOUR_DROP_BOX ?= 140.256 0 176.256 246.240
.PHONY: four-lane-drop-map
four-lane-drop-map:
	$(FOUR_CHECK_MAKE) drop-map DROP_MAP_IR=build/signoff/$(TOP)_4lane/ir DROP_MAP_SOURCES=signoff/bump_sources_4lane.toml \
		DROP_MAP_BOX="$(FOUR_DROP_BOX)" DROP_MAP_OUT=$(FOUR_DIR)/pins/drop_map.png
# Bench at four lanes
include four_lane/bench.mk
include four_lane/hold_difference.mk

# Frame of release 1.3
# Release 1.3's netlist is no longer the RTL's. Run this target at commit
# 2efe8b1 after make four-lane-place, or give it RELEASE_1_3_LAYOUT, the flow
# folder of that placement, to write the committed frame again.
RELEASE_1_3_LAYOUT ?= $(FOUR_FLOW_DIR)
.PHONY: frame-1-3-record
frame-1-3-record:
	@echo "== frame of release 1.3 from $(RELEASE_1_3_LAYOUT)/3_place.def"
	test -s $(RELEASE_1_3_LAYOUT)/3_place.def
	python3 recovered/frame_reference.py --target frame-1-3-record \
		--source "release 1.3's four-lane placement (stage 3_place, commit 2efe8b1)" \
		--def $(RELEASE_1_3_LAYOUT)/3_place.def $(FRAME_1_3_DEF)
