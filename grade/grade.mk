# 1 GHz speed grade of the base revision

# The grade is built from rtl/ (the base revision with the level-bus pause
# fixed) and its own patch, on a copy, with its own constraints at 1,000 ps,
# in release 1.1's frame: outline, rows, macros, taps and pins are read from
# the committed frame (flow/frame/).
ifndef BENCH_TOP
$(error grade/grade.mk must be included after the bench settings of the Makefile)
endif

GRADE_DIR := build/grade
GRADE_PATCH := grade/speed_1ghz.patch
GRADE_RTL_DIR := $(GRADE_DIR)/rtl
GRADE_RTL_STAMP := $(GRADE_RTL_DIR)/.patched
GRADE_RTL_FILES = $(patsubst rtl/%,$(GRADE_RTL_DIR)/%,$(DESIGN_RTL_FILES))
GRADE_SDC_FILES := constraints/$(TOP)_1ghz.sdc constraints/func_1ghz.sdc constraints/shift_1ghz.sdc
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_FRAME := $(FRAME_1_1)
# The base revision's layout, whose grid on M8 and M9 the grade keeps
GRADE_BASE_LAYOUT := build/base_recovered/flow
GRADE_BASE_STAGE ?= 6_final
GRADE_CONFIG := signoff/$(TOP)_1ghz.toml

.PHONY: grade-rtl grade-synth grade-frame grade-place grade-cts grade-route grade-report grade-layout

# Patched copy of the RTL
grade-rtl: $(GRADE_RTL_STAMP)

$(GRADE_DIR)/rtl.sha: FORCE
	$(call stamp_inputs,$(GRADE_PATCH),$(wildcard $(GRADE_PATCH)) $(sort $(shell find rtl -type f)))

$(GRADE_RTL_STAMP): $(GRADE_DIR)/rtl.sha
	@echo "== copy of rtl/ for the 1 GHz grade"
	rm -rf $(GRADE_RTL_DIR)
	cp -r rtl $(GRADE_RTL_DIR)
	if [ -s $(GRADE_PATCH) ]; then \
	    patch -p1 -d $(GRADE_DIR) --batch --forward --no-backup-if-mismatch < $(GRADE_PATCH); fi
	touch $@

# Synthesis and layout of the grade
# Both rerun the base rules with the paths moved under $(GRADE_DIR) and the
# grade's constraints, so that the grade is built by the same command lines.
GRADE_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(GRADE_SYNTH_DIR) \
	RTL_FILES="$(GRADE_RTL_FILES)" SYNTH_RTL_FILES="$(GRADE_RTL_FILES)" SYNTH_RTL_DEPS=$(GRADE_RTL_STAMP) \
	SDC_FILES="$(GRADE_SDC_FILES)" SYNTH_FUNC_SDC=constraints/func_1ghz.sdc \
	SDC_FLOW_SOURCE=constraints/$(TOP)_1ghz.sdc \
	FLOW_RESULTS=$(GRADE_FLOW_DIR) FLOW_REPORTS=$(GRADE_FLOW_DIR)/reports FLOW_LOGS=$(GRADE_FLOW_DIR)/logs \
	FLOORPLAN_SCRIPT=eco/final_floorplan.tcl FLOORPLAN_INPUTS=$(GRADE_FRAME) GRADE_SUBMAKE=1 \
	GRADE_BASE_LAYOUT=$(GRADE_BASE_LAYOUT) LAYOUT_STAGE=6_final $(GRADE_FLOW_SETTINGS)
# Stage scripts of the grade: its grid below M8, and spare cells placed
# ahead of the clock tree
GRADE_FLOW_SETTINGS ?= SCRIPT_PDN=grade/pdn.tcl SCRIPT_PDN_INPUTS=grade/grid.tcl \
	SCRIPT_PLACE=grade/place.tcl SCRIPT_PLACE_INPUTS=grade/spare_groups.tcl \
	STAGE_EXTRA='$(SPARE_SETTINGS)'

# The floorplan script reads the frame from FINAL_FRAME. Set after eco.mk
# has made its rules, this leaves the final revision's frame rule as it is.
ifdef GRADE_SUBMAKE
FINAL_FRAME := $(GRADE_FRAME)
endif

grade-synth: $(GRADE_RTL_STAMP)
	$(GRADE_MAKE) synth

# Frame of release 1.1, committed
grade-frame:
	test -s $(GRADE_FRAME)

grade-place: grade-synth $(GRADE_FRAME)
	$(GRADE_MAKE) $(GRADE_FLOW_DIR)/3_place.odb

grade-cts: grade-synth $(GRADE_FRAME)
	$(GRADE_MAKE) $(GRADE_FLOW_DIR)/4_cts.odb

grade-route: grade-synth $(GRADE_FRAME)
	$(GRADE_MAKE) $(GRADE_FLOW_DIR)/5_route.odb

grade-layout: grade-synth $(GRADE_FRAME)
	$(GRADE_MAKE) gds layout-image

# Trial report of the grade's placement, by path class
# GRADE_REPORT_STAGE names a later stage to report that one instead.
GRADE_REPORT_STAGE ?= 3_place
grade-report: grade/trial_report.tcl $(if $(filter 3_place,$(GRADE_REPORT_STAGE)),grade-place)
	@echo "== report of the grade's stage $(GRADE_REPORT_STAGE)"
	test -f $(GRADE_FLOW_DIR)/$(GRADE_REPORT_STAGE).odb
	mkdir -p $(GRADE_DIR)/report/$(GRADE_REPORT_STAGE)
	FLOW_FROM=$(GRADE_REPORT_STAGE) FLOW_RESULTS=$(GRADE_FLOW_DIR) FLOW_REPORTS=$(GRADE_DIR)/report/$(GRADE_REPORT_STAGE) \
		FLOW_SDC=$(GRADE_SYNTH_DIR)/$(TOP).sdc $(PNR) $(PNR_FLAGS) grade/trial_report.tcl \
		> $(GRADE_DIR)/report/$(GRADE_REPORT_STAGE)/trial_report.log 2>&1 \
		|| { tail -20 $(GRADE_DIR)/report/$(GRADE_REPORT_STAGE)/trial_report.log; exit 1; }
	grep -E '^(trial|class|cells|setup|port)' $(GRADE_DIR)/report/$(GRADE_REPORT_STAGE)/trial_report.log

# Own checks of the grade's layout, in folders of their own
# The routed netlist is proved against the grade's own synthesized netlist
# and RTL, since the grade has no metal-only change.
GRADE_CHECK_MAKE = $(GRADE_MAKE) CHECKS_DIR=$(GRADE_DIR)/checks XPROP_DIR=$(GRADE_DIR)/xprop \
	EQUIV_DIR=$(GRADE_DIR)/equiv ROUTED_GOLDEN=$(GRADE_SYNTH_DIR)/$(TOP).v \
	ROUTED_RTL_HINTS=$(GRADE_SYNTH_DIR)/run/hints
GRADE_OWN_CHECKS := xprop vt-share flow-check scan-shift clock-report equiv-routed equiv-routed-rtl spare-clocks \
	spare-distance

.PHONY: grade-xprop grade-checks grade-compare grade-compare-fault

# One own check or fault target on the grade, such as grade-check-scan-shift-fault
grade-check-%:
	$(GRADE_CHECK_MAKE) $*

grade-xprop: $(GRADE_RTL_STAMP)
	$(GRADE_CHECK_MAKE) xprop

grade-checks:
	@failed=""; \
	for check in $(GRADE_OWN_CHECKS); do \
	    $(GRADE_CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory grade-compare || failed="$$failed grade-compare"; \
	if [ -n "$$failed" ]; then echo "grade-checks: failed:$$failed"; exit 1; fi; \
	echo "grade-checks: every own check passed on the grade's layout"

# Compare the grade's frame with release 1.1's and its grid with the base's
# Die, core, rows, macros, taps, pins and pin order must be the base's, and
# so must the grid lines on M8 and M9 with the cuts between them, where the
# bump pads land. M1 to M7 and the cuts from M7 to M8 may differ.
GRADE_LAYOUT_FRAME := $(GRADE_FLOW_DIR)/grade_frame_6_final.tcl
GRADE_KEPT_GRID := M8 M9

$(GRADE_LAYOUT_FRAME): $(GRADE_FLOW_DIR)/6_final.odb eco/layout_frame.tcl
	@echo "== frame of the grade's layout"
	FRAME_DB=$< FRAME_FILE=$@ $(PNR) $(PNR_FLAGS) eco/layout_frame.tcl

grade-compare: $(GRADE_FRAME) $(GRADE_LAYOUT_FRAME)
	@echo "== compare of the grade's layout with release 1.1's frame and the base's grid"
	tclsh scripts/compare_frames.tcl -grid_layers "$(GRADE_KEPT_GRID)" -name grade $(GRADE_FRAME) $(GRADE_LAYOUT_FRAME) \
		$(FLOOR_PIN_ORDER) $(GRADE_BASE_LAYOUT)/$(GRADE_BASE_STAGE).def $(GRADE_FLOW_DIR)/6_final.def \
		| tee $(GRADE_DIR)/compare.log

# Move one M8 strap of the grade by one database unit in a copy and expect
# the compare to fail
grade-compare-fault: $(GRADE_FRAME) $(GRADE_LAYOUT_FRAME)
	@echo "== compare with one M8 strap moved"
	mkdir -p $(GRADE_DIR)/compare_fault
	sed '0,/NEW M8 1600 + SHAPE STRIPE ( \([0-9]*\) \([0-9]*\) )/s//NEW M8 1600 + SHAPE STRIPE ( \1 1\2 )/' \
		$(GRADE_FLOW_DIR)/6_final.def > $(GRADE_DIR)/compare_fault/6_final.def
	! cmp -s $(GRADE_FLOW_DIR)/6_final.def $(GRADE_DIR)/compare_fault/6_final.def
	! tclsh scripts/compare_frames.tcl -grid_layers "$(GRADE_KEPT_GRID)" -name grade $(GRADE_FRAME) $(GRADE_LAYOUT_FRAME) \
		$(FLOOR_PIN_ORDER) $(GRADE_BASE_LAYOUT)/$(GRADE_BASE_STAGE).def $(GRADE_DIR)/compare_fault/6_final.def \
		| tee $(GRADE_DIR)/compare_fault/check.log
	grep -q '^FAIL  power grid on M8, M9' $(GRADE_DIR)/compare_fault/check.log
	@echo "grade-compare-fault: the moved strap was found"

# Drop of the released grid and the grade's on the grade's placement
# The released grid is cut out of the released grid script. The flow's drop
# is a relative measure: its layer resistances of M8 and M9 are those of
# the extraction rules, not sign-off's, and its cell powers are estimates.
.PHONY: grade-grid-trial
grade-grid-trial: grade/grid_trial.tcl grade/grid_sources.py grade/grid.tcl
	@echo "== grid trial on $(GRADE_FLOW_DIR)/3_place.odb"
	test -f $(GRADE_FLOW_DIR)/3_place.odb
	mkdir -p $(GRADE_DIR)/grid_trial
	python3 grade/grid_sources.py signoff/bump_sources.toml $(GRADE_DIR)/grid_trial
	sed -n '/^# Core grid/,/^# Build and check/p' flow/pdn.tcl | grep -v '^# Build and check' \
		> $(GRADE_DIR)/grid_trial/released_grid.tcl
	grep -q 'add_pdn_stripe -grid core -layer M7' $(GRADE_DIR)/grid_trial/released_grid.tcl
	FLOW_FROM=3_place FLOW_RESULTS=$(GRADE_FLOW_DIR) FLOW_REPORTS=$(GRADE_DIR)/grid_trial \
		FLOW_SDC=$(GRADE_SYNTH_DIR)/$(TOP).sdc GRID_SOURCES=$(GRADE_DIR)/grid_trial \
		GRID_BEFORE=$(GRADE_DIR)/grid_trial/released_grid.tcl GRID_AFTER=grade/grid.tcl \
		$(PNR) $(PNR_FLAGS) grade/grid_trial.tcl > $(GRADE_DIR)/grid_trial/trial.log 2>&1 \
		|| { tail -20 $(GRADE_DIR)/grid_trial/trial.log; exit 1; }
	python3 grade/grid_map.py $(GRADE_DIR)/grid_trial

# Views of the grade
# They are built by the rules of the released views, in a folder of their
# own and from the grade's constraints. Their margin step also counts the
# corners of the drive and load range that the integration notes state, so
# the delivered models stay pessimistic over that range.
GRADE_VIEWS_DIR := $(GRADE_DIR)/views
GRADE_RANGE_DRIVERS := HB1xp67_ASAP7_75t_R BUFx12f_ASAP7_75t_L
GRADE_RANGE_LOADS := 1 64
GRADE_VIEWS_MAKE = $(GRADE_MAKE) VIEWS_DIR=$(GRADE_VIEWS_DIR) HANDOFF_DIR=$(GRADE_DIR)/handoff \
	VIEWS_REVISIONS=grade VIEWS_SDC_SOURCE=constraints/$(TOP)_1ghz.sdc \
	VIEWS_MODE_SDC_DIR=$(GRADE_VIEWS_DIR)/sdc/modes VIEWS_RANGE_grade=1 \
	WRAPPER_RANGE_DRIVERS="$(GRADE_RANGE_DRIVERS)" WRAPPER_RANGE_LOADS="$(GRADE_RANGE_LOADS)"

.PHONY: grade-views grade-views-sdc grade-handoff
grade-views-sdc: $(GRADE_VIEWS_DIR)/sdc/modes/func.sdc $(GRADE_VIEWS_DIR)/sdc/modes/shift.sdc

# Self-contained constraints of each mode
$(GRADE_VIEWS_DIR)/sdc/modes/%.sdc: constraints/$(TOP)_1ghz.sdc
	mkdir -p $(@D)
	{ echo "set ::sdc_mode $*"; cat $<; } > $@

grade-views: grade-views-sdc
	$(GRADE_VIEWS_MAKE) views check-views wrapper-timing wrapper-range

# Hand-off of the grade, after its whole sign-off run
grade-handoff: grade-views
	$(GRADE_VIEWS_MAKE) handoff
