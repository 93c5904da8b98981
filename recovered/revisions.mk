# Recovered base and final revisions

# Both revisions are laid out again from the fixed-RTL netlists that the
# 1.1 configurations name, in release 1.1's frame: outline, rows, macros,
# taps and pins are read from each revision's released layout and the grid
# is the released one. Placement, spares, chains, clock tree, repairs and
# routing are new, by the recovered derivative's stage scripts. Each
# revision has a folder, a configuration and targets of its own.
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
revision_released = $(if $(filter base,$(1)),build/flow,$(FINAL_FLOW_DIR))
revision_frame = $(call revision_flow,$(1))/released_frame.tcl
revision_config = $(if $(filter base,$(1)),signoff/$(TOP)_recovered.toml,signoff/$(TOP)_final_recovered.toml)
revision_signoff = build/signoff/$(if $(filter base,$(1)),$(TOP)-recovered,$(TOP)-final-recovered)

# Clock tree, chosen by trial on the base and taken by the final
REVISION_CLOCK_ROOT ?= BUFx12f_ASAP7_75t_L
REVISION_CLOCK_CELLS ?= BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
REVISION_CLOCK_LEAF ?= BUFx8_ASAP7_75t_L
REVISION_CLOCK_SLEW ?= 50

# Repair, in ps
# Hold is repaired to the flow's 3 ps plus the largest flow-to-sign-off
# difference measured per corner on each revision's 1.1 layout.
REVISION_SETUP_MARGIN ?= 25
BASE_RECOVERED_HOLD_DIFFERENCE ?= 4.5
FINAL_RECOVERED_HOLD_DIFFERENCE ?= 4.5
revision_hold_difference = $(if $(filter base,$(1)),$(BASE_RECOVERED_HOLD_DIFFERENCE),$(FINAL_RECOVERED_HOLD_DIFFERENCE))

revision_settings = RECOVERED_CLOCK_ROOT=$(REVISION_CLOCK_ROOT) RECOVERED_CLOCK_CELLS="$(REVISION_CLOCK_CELLS)" \
	RECOVERED_CLOCK_SLEW=$(REVISION_CLOCK_SLEW) RECOVERED_CLOCK_LEAF=$(REVISION_CLOCK_LEAF) RECOVERED_GATE_LEAVES= \
	RECOVERED_SRAM_CLOCK_CELL=$(RECOVERED_SRAM_CLOCK_CELL) RECOVERED_SRAM_HOLD_AIM=$(RECOVERED_SRAM_HOLD_AIM) \
	RECOVERED_SRAM_SHORT_ALLOWED=$(RECOVERED_SRAM_SHORT_ALLOWED) RECOVERED_SRAM_SETUP_FLOOR=$(RECOVERED_SRAM_SETUP_FLOOR) \
	RECOVERED_SRAM_HOLD_OUT_FLOOR=$(RECOVERED_SRAM_HOLD_OUT_FLOOR) \
	RECOVERED_HOLD_DIFFERENCE=$(call revision_hold_difference,$(1)) RECOVERED_HOLD_PASSES=$(RECOVERED_HOLD_PASSES) \
	RECOVERED_HOLD_OPTIONS="$(RECOVERED_HOLD_OPTIONS)" RECOVERED_HOLD_CELLS="$(RECOVERED_HOLD_CELLS)"

# Sub-make of one revision
# The frame reaches the floorplan script through FINAL_FRAME, which is set
# inside the sub-make so that the final revision's frame rule stays as it is.
revision_make = $(MAKE) --no-print-directory SYNTH_DIR=$(call revision_synth,$(1)) \
	RTL_FILES="$(call revision_rtl,$(1))" SYNTH_RTL_FILES="$(call revision_rtl,$(1))" SYNTH_RTL_DEPS= \
	FLOW_RESULTS=$(call revision_flow,$(1)) FLOW_REPORTS=$(call revision_flow,$(1))/reports \
	FLOW_LOGS=$(call revision_flow,$(1))/logs LAYOUT_STAGE=$(REVISION_LAYOUT_STAGE) PNR_THREADS=$(REVISION_THREADS) \
	FLOORPLAN_SCRIPT=eco/final_floorplan.tcl FLOORPLAN_INPUTS=$(call revision_frame,$(1)) \
	REVISION_FRAME=$(call revision_frame,$(1)) \
	SCRIPT_PLACE=grade/place.tcl SCRIPT_PLACE_INPUTS=grade/spare_groups.tcl \
	SCRIPT_CTS=recovered/cts.tcl SCRIPT_CTS_INPUTS="recovered/clock_levels.tcl recovered/sram_clock.tcl" \
	SCRIPT_ROUTE=recovered/route.tcl SCRIPT_ROUTE_INPUTS=recovered/extraction.tcl \
	SETUP_MARGIN=$(REVISION_SETUP_MARGIN) HOLD_MARGIN=$(shell echo "3 + $(call revision_hold_difference,$(1))" | bc) \
	STAGE_EXTRA='$(SPARE_SETTINGS) $(call revision_settings,$(1))' \
	$(call revision_settings,$(1)) RECOVERED_SUBMAKE=1 REVISION_SUBMAKE=1

ifdef REVISION_SUBMAKE
FINAL_FRAME := $(REVISION_FRAME)
endif

# Frame of each released layout
# The frame file is replaced only when its content changes.
define revision_frame_rules
$(call revision_flow,$(1))/frame.sha: FORCE
	$$(call stamp_inputs,,$(call revision_released,$(1))/8_eco.def eco/layout_frame.tcl)

$(call revision_frame,$(1)): $(call revision_flow,$(1))/frame.sha
	@echo "== frame of the released $(1) layout"
	FRAME_DB=$(call revision_released,$(1))/8_eco.odb FRAME_FILE=$$@.query $$(PNR) $$(PNR_FLAGS) eco/layout_frame.tcl
	if cmp -s <(tail -n +2 $$@.query) <(tail -n +2 $$@ 2> /dev/null); then rm $$@.query; touch $$@; else mv $$@.query $$@; fi

endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_frame_rules,$(revision))))

# Released layouts and netlists that each revision starts from
base_recovered_released := $(FINAL_DEF) synth-fixed
final_recovered_released := final-layout final-synth-fixed

# Stages of each revision
define revision_rules
.PHONY: $(1)-recovered-frame $(1)-recovered-place $(1)-recovered-cts $(1)-recovered-route $(1)-recovered-layout

$(1)-recovered-frame: $$($(1)_recovered_released)
	$$(MAKE) --no-print-directory $(call revision_frame,$(1))

$(1)-recovered-place: $(1)-recovered-frame
	$$(call revision_make,$(1)) $(call revision_flow,$(1))/3_place.odb

$(1)-recovered-cts: $(1)-recovered-frame
	$$(call revision_make,$(1)) $(call revision_flow,$(1))/4_cts.odb

$(1)-recovered-route: $(1)-recovered-frame
	$$(call revision_make,$(1)) $(call revision_flow,$(1))/5_route.odb

$(1)-recovered-layout: $(1)-recovered-frame
	$$(call revision_make,$(1)) gds layout-image

endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_rules,$(revision))))

# Clock tree trial on the base's placement
# Give REVISION_TRIAL a name and the REVISION_CLOCK_* settings to try; the
# tree is built on a copy of the base's placement in a folder of its own.
# Trials share the base's stamps, so run them one after another.
REVISION_TRIAL ?= trial
REVISION_TRIAL_DIR = $(call revision_dir,base)/trials/$(REVISION_TRIAL)
.PHONY: base-recovered-tree-trial
base-recovered-tree-trial:
	test -f $(call revision_flow,base)/3_place.odb
	$(call revision_make,base) FLOW_RESULTS=$(REVISION_TRIAL_DIR) FLOW_REPORTS=$(REVISION_TRIAL_DIR)/reports \
		FLOW_LOGS=$(REVISION_TRIAL_DIR)/logs START_PLACE=$(call revision_flow,base)/3_place \
		$(REVISION_TRIAL_DIR)/4_cts.odb
	grep -E '^(sram clock gen|clock level)|CTS-0901|worst slack|^Clock ' $(REVISION_TRIAL_DIR)/logs/4_cts.log

# Clock balance of both recovered revisions
# A chip balances one tree for whichever revision it carries, so the mean
# clock arrival at the port registers of both must agree within the
# limit at every corner. Each own clock report writes the means, and
# release 1.1's are listed beside them.
REVISION_BALANCE_LIMIT := 5
revision_balance = python3 scripts/clock_balance.py --limit-ps $(1) \
	--layout base-recovered $(call revision_dir,base)/checks/clock \
	--layout final-recovered $(call revision_dir,final)/checks/clock \
	--layout "base 1.1" build/checks/clock --layout "final 1.1" $(FINAL_DIR)/checks/clock

.PHONY: revisions-balance revisions-balance-fault
revisions-balance:
	@echo "== clock balance of the recovered base and final revisions"
	$(call revision_balance,$(REVISION_BALANCE_LIMIT))

# Expect a limit below the measured difference to fail
revisions-balance-fault:
	@echo "== clock balance with a limit of 0.01 ps"
	! $(call revision_balance,0.01)
