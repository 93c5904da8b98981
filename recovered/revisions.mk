# Layouts of the base and final revisions

# Both revisions are laid out from their RTL in release 1.1's frame:
# outline, rows, macros, taps and pins come from the committed frame
# (flow/frame/, make frame-1-1-record) and the grid is 1.1's, from the same
# grid script. Placement, spares, chains, clock tree, repairs and routing
# are the recipe first used for the recovered derivative: the tree sized by
# level, each SRAM clocked below its lane's gate before its port registers,
# every spare flop on the ungated clock, and one hold repair on extracted
# wires. Each revision has a folder, a configuration and targets of its own
# (base-recovered-*, final-recovered-*, after the recipe).
ifndef RECOVERED_MAKE
$(error recovered/revisions.mk must be included after recovered/recovered.mk)
endif

REVISIONS := base final
REVISION_LAYOUT_STAGE := 6_final
# Threads of the flow, fixed so that runs repeat exactly
REVISION_THREADS ?= 8

# Per revision: folder, netlist folder, RTL, released layout, configuration
revision_dir = build/$(1)_recovered
revision_flow = $(call revision_dir,$(1))/flow
revision_synth = $(if $(filter base,$(1)),$(SYNTH_FIXED_DIR),$(FINAL_SYNTH_FIXED_DIR))
revision_rtl = $(if $(filter base,$(1)),$(RTL_FILES),$(FINAL_RTL_FILES))
revision_rtl_stamp = $(if $(filter final,$(1)),$(FINAL_RTL_STAMP))
revision_frame = $(FRAME_1_1)
revision_config = $(if $(filter base,$(1)),$(SIGNOFF_CONFIG),$(SIGNOFF_FINAL_CONFIG))
revision_signoff = build/signoff/$(if $(filter base,$(1)),$(TOP),$(TOP)-final)

# Clock tree, chosen by trial on the base and taken by the final
# Levels without BUFx12f drew 0.18 mW less clock power on the base, but
# gave the final a tree 35 ps later at its port registers, so the levels
# keep BUFx12f, which balanced both revisions within 5 ps.
REVISION_CLOCK_ROOT ?= BUFx12f_ASAP7_75t_L
REVISION_CLOCK_CELLS ?= BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
REVISION_CLOCK_LEAF ?= BUFx8_ASAP7_75t_L
REVISION_CLOCK_SLEW ?= 50
# A single SRAM clock pin needs no BUFx8, and 1.1 drove each with a BUFx4f
REVISION_SRAM_CLOCK_CELL ?= BUFx4f_ASAP7_75t_L

# Repair, in ps
# Setup repair overshot its margin by about 20 ps at the tree, and sign-off
# read the base 8.6 ps better than the flow's routed layout (+40.9 ps at a
# margin of 10 ps), so the flow's own margin of 0 ps still holds sign-off
# above +25 ps, with fewer cells sized up. Hold is repaired to the flow's
# 3 ps plus the largest flow-to-sign-off difference measured per corner on
# each revision's 1.1 layout.
REVISION_SETUP_MARGIN ?= 0
# Further options of every setup repair
REVISION_SETUP_OPTIONS ?=
BASE_RECOVERED_HOLD_DIFFERENCE ?= 4.5
FINAL_RECOVERED_HOLD_DIFFERENCE ?= 4.5
revision_hold_difference = $(if $(filter base,$(1)),$(BASE_RECOVERED_HOLD_DIFFERENCE),$(FINAL_RECOVERED_HOLD_DIFFERENCE))

revision_settings = RECOVERED_CLOCK_ROOT=$(REVISION_CLOCK_ROOT) RECOVERED_CLOCK_CELLS="$(REVISION_CLOCK_CELLS)" \
	RECOVERED_CLOCK_SLEW=$(REVISION_CLOCK_SLEW) RECOVERED_CLOCK_LEAF=$(REVISION_CLOCK_LEAF) RECOVERED_GATE_LEAVES= \
	RECOVERED_SRAM_CLOCK_CELL=$(REVISION_SRAM_CLOCK_CELL) RECOVERED_SRAM_HOLD_AIM=$(RECOVERED_SRAM_HOLD_AIM) \
	RECOVERED_SRAM_SHORT_ALLOWED=$(RECOVERED_SRAM_SHORT_ALLOWED) RECOVERED_SRAM_SETUP_FLOOR=$(RECOVERED_SRAM_SETUP_FLOOR) \
	RECOVERED_SRAM_HOLD_OUT_FLOOR=$(RECOVERED_SRAM_HOLD_OUT_FLOOR) \
	RECOVERED_HOLD_DIFFERENCE=$(call revision_hold_difference,$(1)) RECOVERED_HOLD_PASSES=$(RECOVERED_HOLD_PASSES) \
	RECOVERED_HOLD_OPTIONS="$(RECOVERED_HOLD_OPTIONS)" RECOVERED_HOLD_CELLS="$(RECOVERED_HOLD_CELLS)" \
	REVISION_SETUP_OPTIONS="$(REVISION_SETUP_OPTIONS)"

# Sub-make of one revision
# The frame reaches the floorplan script through FINAL_FRAME, which is set
# inside the sub-make so that the final revision's frame rule stays as it is.
revision_make = $(MAKE) --no-print-directory SYNTH_DIR=$(call revision_synth,$(1)) \
	RTL_FILES="$(call revision_rtl,$(1))" SYNTH_RTL_FILES="$(call revision_rtl,$(1))" SYNTH_RTL_DEPS= \
	FLOW_RESULTS=$(call revision_flow,$(1)) FLOW_REPORTS=$(call revision_flow,$(1))/reports \
	FLOW_LOGS=$(call revision_flow,$(1))/logs LAYOUT_STAGE=$(REVISION_LAYOUT_STAGE) PNR_THREADS=$(REVISION_THREADS) FLOW_THREADS=$(REVISION_THREADS) \
	FLOORPLAN_SCRIPT=eco/final_floorplan.tcl FLOORPLAN_INPUTS=$(call revision_frame,$(1)) \
	REVISION_FRAME=$(call revision_frame,$(1)) \
	SCRIPT_PLACE=grade/place.tcl SCRIPT_PLACE_INPUTS=grade/spare_groups.tcl \
	SCRIPT_CTS=recovered/revision_cts.tcl \
	SCRIPT_CTS_INPUTS="recovered/revision_repair.tcl recovered/cts.tcl recovered/clock_levels.tcl recovered/sram_clock.tcl" \
	SCRIPT_ROUTE=recovered/revision_route.tcl \
	SCRIPT_ROUTE_INPUTS="recovered/revision_repair.tcl recovered/route.tcl recovered/extraction.tcl" \
	SETUP_MARGIN=$(REVISION_SETUP_MARGIN) HOLD_MARGIN=$(shell echo "3 + $(call revision_hold_difference,$(1))" | bc) \
	STAGE_EXTRA='$(SPARE_SETTINGS) $(call revision_settings,$(1))' \
	$(call revision_settings,$(1)) RECOVERED_SUBMAKE=1 REVISION_SUBMAKE=1

ifdef REVISION_SUBMAKE
FINAL_FRAME := $(REVISION_FRAME)
export REVISION_SETUP_OPTIONS
endif

# Frame of release 1.1
# Release 1.1's layouts were ECO'd layouts of netlists that the RTL no longer
# gives; they build at commit 2efe8b1. Run this target there, or give it
# RELEASE_1_1_LAYOUT, the flow folder of the base layout built at that commit,
# to write the committed frame again from its stage 8_eco.
RELEASE_1_1_LAYOUT ?= build/flow
.PHONY: frame-1-1-record
frame-1-1-record:
	@echo "== frame of release 1.1 from $(RELEASE_1_1_LAYOUT)/8_eco"
	test -s $(RELEASE_1_1_LAYOUT)/8_eco.odb && test -s $(RELEASE_1_1_LAYOUT)/8_eco.def
	mkdir -p build/frame_1_1
	FRAME_DB=$(RELEASE_1_1_LAYOUT)/8_eco.odb FRAME_FILE=build/frame_1_1/frame.tcl $(PNR) $(PNR_FLAGS) \
		eco/layout_frame.tcl > build/frame_1_1/frame.log 2>&1 || { tail -3 build/frame_1_1/frame.log; exit 1; }
	COMPARE_PINS=1 COMPARE_DB=$(RELEASE_1_1_LAYOUT)/8_eco.odb COMPARE_LISTING=build/frame_1_1/listing.txt \
		$(PNR) $(PNR_FLAGS) recovered/compare_layouts.tcl > build/frame_1_1/listing.log 2>&1 \
		|| { tail -3 build/frame_1_1/listing.log; exit 1; }
	python3 recovered/frame_reference.py --target frame-1-1-record \
		--source "release 1.1's base layout (stage 8_eco, commit 2efe8b1)" \
		--frame build/frame_1_1/frame.tcl $(FRAME_1_1) --listing build/frame_1_1/listing.txt $(FRAME_1_1_LISTING) \
		--def $(RELEASE_1_1_LAYOUT)/8_eco.def $(FRAME_1_1_DEF)

# Netlists that each revision starts from
base_recovered_netlist := synth-fixed
final_recovered_netlist := final-synth-fixed

# Stages of each revision
define revision_rules
.PHONY: $(1)-recovered-frame $(1)-recovered-place $(1)-recovered-cts $(1)-recovered-route $(1)-recovered-layout \
	$(1)-recovered-early

$(1)-recovered-frame: $$($(1)_recovered_netlist)
	test -s $(call revision_frame,$(1))

$(1)-recovered-place: $(1)-recovered-frame
	$$(call revision_make,$(1)) $(call revision_flow,$(1))/3_place.odb

$(1)-recovered-cts: $(1)-recovered-frame
	$$(call revision_make,$(1)) $(call revision_flow,$(1))/4_cts.odb

$(1)-recovered-route: $(1)-recovered-frame
	$$(call revision_make,$(1)) $(call revision_flow,$(1))/5_route.odb

$(1)-recovered-layout: $(1)-recovered-frame
	$$(call revision_make,$(1)) gds layout-image

# Placement checks that CI runs: the placed netlist proved equal to the
# synthesized one, sign-off's early checks and the floorplan check
$(1)-recovered-early: $(1)-recovered-frame
	$$(call revision_make,$(1)) -o $(call revision_flow,$(1))/3_place.odb equiv early flow-check

endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_rules,$(revision))))

# Clock tree and repair trials on a revision's placement
# Give REVISION_TRIAL a name and the REVISION_* settings to try; the tree is
# built on a copy of the revision's placement in a folder of its own.
# Trials share the revision's stamps, so run them one after another. A
# trial of the repair settings gives a later REVISION_TRIAL_STAGE.
REVISION_TRIAL ?= trial
REVISION_TRIAL_STAGE ?= 4_cts
revision_trial_dir = $(call revision_dir,$(1))/trials/$(REVISION_TRIAL)

define revision_trial_rules
.PHONY: $(1)-recovered-tree-trial
$(1)-recovered-tree-trial:
	test -f $(call revision_flow,$(1))/3_place.odb
	$$(call revision_make,$(1)) FLOW_RESULTS=$$(call revision_trial_dir,$(1)) \
		FLOW_REPORTS=$$(call revision_trial_dir,$(1))/reports FLOW_LOGS=$$(call revision_trial_dir,$(1))/logs \
		START_PLACE=$(call revision_flow,$(1))/3_place $$(call revision_trial_dir,$(1))/$$(REVISION_TRIAL_STAGE).odb
	grep -E '^(sram clock gen|clock level)|CTS-0901|worst slack|^Clock ' $$(call revision_trial_dir,$(1))/logs/4_cts.log

endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_trial_rules,$(revision))))

# Clock balance of both revisions
# A chip balances one tree for whichever revision it carries, so the mean
# clock arrival at the port registers of both must agree within the
# limit at every corner. Each own clock report writes the means.
REVISION_BALANCE_LIMIT := 5
revision_balance = python3 scripts/clock_balance.py --limit-ps $(1) \
	--layout base $(call revision_dir,base)/checks/clock \
	--layout final $(call revision_dir,final)/checks/clock

.PHONY: revisions-balance revisions-balance-fault
revisions-balance:
	@echo "== clock balance of the base and final revisions"
	$(call revision_balance,$(REVISION_BALANCE_LIMIT))

# Expect a limit below the measured difference to fail
revisions-balance-fault:
	@echo "== clock balance with a limit of 0.01 ps"
	! $(call revision_balance,0.01)

include recovered/revision_checks.mk
