# Hand-off views

VIEWS_DIR ?= build/views
HANDOFF_DIR ?= build/handoff
# Each configuration's make include names its own revision
VIEWS_REVISIONS ?=
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

# The wrapper also times the flow mode, with scan_en free at the func period,
# because no other mode times the scan_en arcs that the models hold.
WRAPPER_MODES := $(VIEWS_MODES) flow
WRAPPER_CASES := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(WRAPPER_MODES),$(corner)_$(mode)))

# The outside clock of the wrapper varies by the 5% of the constraints' derates.
WRAPPER_CLOCK_VARIATION ?= 0.05

# Pessimism of the delivered models over the flat layout, in ps
VIEWS_LIBERTY_MARGIN ?= 2

# Drive and load range of the delivered models
# Every input is driven from each driver and every output loaded with each
# load (fF) in turn. A point is named DRIVER-LOADfF.
WRAPPER_RANGE_DRIVERS ?= BUFx2_ASAP7_75t_R BUFx8_ASAP7_75t_L
WRAPPER_RANGE_LOADS ?= 1 64
WRAPPER_RANGE_POINTS = $(foreach driver,$(WRAPPER_RANGE_DRIVERS),$(foreach load,$(WRAPPER_RANGE_LOADS),$(driver)-$(load)fF))
# A point outside the range, at which the base models read optimistic
WRAPPER_RANGE_FAULT ?= HB1xp67_ASAP7_75t_R-16fF

# Constraints of the views
# VIEWS_SDC_SOURCE is the constraint file that the models and the wrapper's
# flow mode read, and VIEWS_MODE_SDC_DIR holds the func.sdc and shift.sdc
# of the modes.
VIEWS_SDC_SOURCE ?= constraints/$(TOP).sdc
VIEWS_MODE_SDC_DIR ?= constraints

# Routed layout, sign-off configuration and last whole sign-off run of each revision
# Every view is written from the stage VIEWS_STAGE of the layout.
VIEWS_STAGE ?= $(LAYOUT_STAGE)
VIEWS_FLOW_grade ?= build/grade/flow
VIEWS_SIGNOFF_grade ?= signoff/$(TOP)_1ghz.toml
VIEWS_REPORT_grade ?= build/signoff/$(TOP)_1ghz/report.json
VIEWS_FLOW_four ?= build/four_lane/flow
VIEWS_SIGNOFF_four ?= signoff/$(TOP)_4lane.toml
VIEWS_REPORT_four ?= build/signoff/$(TOP)_4lane/report.json

# Revision on whose views the fault targets run, and the constraint files
# that the budget fault copies, of which it raises the cost bus budget in
# VIEWS_FAULT_BUDGET_SOURCE
VIEWS_FAULT_REVISION ?= $(firstword $(VIEWS_REVISIONS))
VIEWS_FAULT_SDC_FILES ?= $(SDC_FILES)
VIEWS_FAULT_BUDGET_SOURCE ?= constraints/$(TOP).sdc

# Line of the manifest that names the layout, for a configuration whose
# netlist and outline are another's; none when empty
HANDOFF_LAYOUT ?=

VIEWS_FILES = $(TOP).gds $(TOP).lef $(TOP).v $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc)

# One session of the router on a revision: revision, script, log name, settings
views_session = mkdir -p $(VIEWS_DIR)/$(1)/logs && \
	VIEWS_DB=$(VIEWS_FLOW_$(1))/$(VIEWS_STAGE).odb VIEWS_OUT=$(VIEWS_DIR)/$(1) $(4) \
	$(PNR) $(PNR_FLAGS) $(2) > $(VIEWS_DIR)/$(1)/logs/$(3).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/$(1)/logs/$(3).log; echo "$(1): $(3) failed"; exit 1; }

# Corner and mode of a wrapper case such as SS_func
case_corner = $(word 1,$(subst _, ,$(1)))
case_mode = $(word 2,$(subst _, ,$(1)))

# One wrapper session: revision, view, case, settings
wrapper_session = $(call views_session,$(1),scripts/wrapper_timing.tcl,wrapper_$(2)_$(3),WRAPPER_VIEW=$(2) \
	VIEWS_CORNER=$(call case_corner,$(3)) WRAPPER_MODE=$(call case_mode,$(3)) \
	WRAPPER_OUT=$(VIEWS_DIR)/$(1)/wrapper WRAPPER_RESULT=$(VIEWS_DIR)/$(1)/wrapper/$(2)_$(3).txt \
	WRAPPER_SDC_DIR=$(if $(filter flow,$(call case_mode,$(3))),$(VIEWS_DIR)/sdc,$(VIEWS_MODE_SDC_DIR)) \
	WRAPPER_CLOCK_VARIATION=$(WRAPPER_CLOCK_VARIATION) $(4)) && \
	grep '^wrapper-timing' $(VIEWS_DIR)/$(1)/logs/wrapper_$(2)_$(3).log

# Driver and load of a range point such as BUFx2_ASAP7_75t_L-4fF
point_driver = $(word 1,$(subst -, ,$(1)))
point_load = $(patsubst %fF,%,$(word 2,$(subst -, ,$(1))))

# One wrapper session at a range point: revision, view, point, case, settings
range_session = $(call views_session,$(1),scripts/wrapper_timing.tcl,range_$(3)_$(2)_$(4),WRAPPER_VIEW=$(2) \
	VIEWS_CORNER=$(call case_corner,$(4)) WRAPPER_MODE=$(call case_mode,$(4)) \
	WRAPPER_OUT=$(VIEWS_DIR)/$(1)/wrapper_range WRAPPER_RESULT=$(VIEWS_DIR)/$(1)/wrapper_range/$(3)/$(2)_$(4).txt \
	WRAPPER_SDC_DIR=$(if $(filter flow,$(call case_mode,$(4))),$(VIEWS_DIR)/sdc,$(VIEWS_MODE_SDC_DIR)) \
	WRAPPER_CLOCK_VARIATION=$(WRAPPER_CLOCK_VARIATION) \
	WRAPPER_DRIVER=$(call point_driver,$(3)) WRAPPER_LOAD=$(call point_load,$(3)) $(5)) && \
	grep '^wrapper-timing.* PASS' $(VIEWS_DIR)/$(1)/logs/range_$(3)_$(2)_$(4).log

.PHONY: views check-views check-views-fault check-views-fault-pin check-views-fault-corners wrapper-timing wrapper-timing-fault handoff
.PHONY: wrapper-timing-fault-margin wrapper-timing-fault-budget wrapper-range wrapper-range-fault

# A target of several revisions fails when none is named
.PHONY: views-revisions-named
views-revisions-named:
	@test -n "$(VIEWS_REVISIONS)" || { echo "views: no revision named; use a configuration's view target" \
	    "(base-recovered-views, final-recovered-views, grade-views, four-lane-views, recovered-views)"; exit 1; }

views: views-revisions-named $(addprefix views-,$(VIEWS_REVISIONS))
wrapper-timing: views-revisions-named $(addprefix wrapper-timing-,$(VIEWS_REVISIONS))
wrapper-range: views-revisions-named $(addprefix wrapper-range-,$(VIEWS_REVISIONS))

# Constraints of the timing models
# The models are written with scan_en free and without set_driving_cell,
# which write_timing_model would otherwise count into every arc.
$(VIEWS_DIR)/sdc/model.sha: FORCE
	$(call stamp_inputs,flow,$(VIEWS_SDC_SOURCE))

$(VIEWS_DIR)/sdc/model.sdc: $(VIEWS_DIR)/sdc/model.sha
	{ echo "set ::sdc_mode flow"; sed '/^ *set_driving_cell/d' $(VIEWS_SDC_SOURCE); } > $@
	! grep -q set_driving_cell $@

# Constraints of the flow mode in the wrapper
$(VIEWS_DIR)/sdc/flow.sdc: $(VIEWS_DIR)/sdc/model.sha
	{ echo "set ::sdc_mode flow"; cat $(VIEWS_SDC_SOURCE); } > $@

# Port timing of the flat layout, the raw and the delivered models at one
# range point: revision, point
define range_rules
$(VIEWS_DIR)/$(1)/wrapper_range/$(2)/flat_%.txt: $(VIEWS_DIR)/$(1)/wrapper.sha $(VIEWS_DIR)/sdc/flow.sdc \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(TOP)_$(corner).spef)
	@mkdir -p $$(@D)
	$$(call range_session,$(1),flat,$(2),$$*,WRAPPER_DEF=$(VIEWS_FLOW_$(1))/$(VIEWS_STAGE).def \
		WRAPPER_SPEF=$(VIEWS_DIR)/$(1)/$(TOP)_$$(call case_corner,$$*).spef)

$(VIEWS_DIR)/$(1)/wrapper_range/$(2)/raw_%.txt: $(VIEWS_DIR)/$(1)/wrapper.sha $(VIEWS_DIR)/sdc/flow.sdc \
		$(addprefix $(VIEWS_DIR)/$(1)/,$(TOP).lef $(foreach corner,$(VIEWS_CORNERS),raw/$(TOP)_$(corner).lib))
	@mkdir -p $$(@D)
	$$(call range_session,$(1),raw,$(2),$$*,WRAPPER_LEF=$(VIEWS_DIR)/$(1)/$(TOP).lef \
		WRAPPER_LIB=$(VIEWS_DIR)/$(1)/raw/$(TOP)_$$(call case_corner,$$*).lib)

$(VIEWS_DIR)/$(1)/wrapper_range/$(2)/block_%.txt: $(VIEWS_DIR)/$(1)/wrapper.sha $(VIEWS_DIR)/sdc/flow.sdc \
		$(addprefix $(VIEWS_DIR)/$(1)/,$(TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib))
	@mkdir -p $$(@D)
	$$(call range_session,$(1),block,$(2),$$*,WRAPPER_LEF=$(VIEWS_DIR)/$(1)/$(TOP).lef \
		WRAPPER_LIB=$(VIEWS_DIR)/$(1)/$(TOP)_$$(call case_corner,$$*).lib)

.SECONDARY: $(foreach view,flat raw block,$(foreach case,$(WRAPPER_CASES),$(VIEWS_DIR)/$(1)/wrapper_range/$(2)/$(view)_$(case).txt))
endef

# Range runs that the margin step of a revision counts: revision, views, corner
margin_range_files = $(if $(VIEWS_RANGE_$(1)),$(foreach point,$(WRAPPER_RANGE_POINTS),$(foreach view,$(2), \
	$(foreach mode,$(WRAPPER_MODES),$(VIEWS_DIR)/$(1)/wrapper_range/$(point)/$(view)_$(3)_$(mode).txt))))

define views_rules
.PHONY: views-$(1) wrapper-timing-$(1) wrapper-range-$(1) handoff-$(1)

views-$(1): $(addprefix $(VIEWS_DIR)/$(1)/,$(VIEWS_FILES))
	@echo "views-$(1): $(words $(VIEWS_FILES)) views in $(VIEWS_DIR)/$(1)"

# Stamps of the routed layout and of the scripts
$(VIEWS_DIR)/$(1)/db.sha: FORCE
	@for file in $(addprefix $(VIEWS_FLOW_$(1))/$(VIEWS_STAGE).,odb def gds); do \
	    test -s $$$$file || { echo "views-$(1): $$$$file is missing"; exit 1; }; \
	done
	$$(call stamp_inputs,$(1),$(addprefix $(VIEWS_FLOW_$(1))/$(VIEWS_STAGE).,odb def))

$(VIEWS_DIR)/$(1)/gds.sha: $(VIEWS_DIR)/$(1)/db.sha FORCE
	$$(call stamp_inputs,$(1),$(VIEWS_FLOW_$(1))/$(VIEWS_STAGE).gds)

$(VIEWS_DIR)/$(1)/layout.sha: $(VIEWS_DIR)/$(1)/db.sha FORCE
	$$(call stamp_inputs,$(PNR_VERSION),$$< flow/views.tcl)

$(VIEWS_DIR)/$(1)/model.sha: $(VIEWS_DIR)/$(1)/db.sha $(VIEWS_DIR)/sdc/model.sdc FORCE
	$$(call stamp_inputs,$(PNR_VERSION),$$(filter-out FORCE,$$^) flow/views_model.tcl flow/views_libs.tcl)

$(VIEWS_DIR)/$(1)/sdc.sha: $(VIEWS_DIR)/$(1)/db.sha FORCE
	$$(call stamp_inputs,$(PNR_VERSION),$$< flow/views_sdc.tcl flow/views_libs.tcl $(SDC_FILES))

$(VIEWS_DIR)/$(1)/wrapper.sha: $(VIEWS_DIR)/$(1)/db.sha FORCE
	$$(call stamp_inputs,$(PNR_VERSION) $(WRAPPER_CLOCK_VARIATION),$$< scripts/wrapper_timing.tcl flow/views_libs.tcl $(SDC_FILES))

# Layout views
$(VIEWS_DIR)/$(1)/$(TOP).gds: $(VIEWS_DIR)/$(1)/gds.sha
	cp $(VIEWS_FLOW_$(1))/$(VIEWS_STAGE).gds $$@

$(addprefix $(VIEWS_DIR)/$(1)/,$(TOP).lef $(TOP).v $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).spef)) &: \
		$(VIEWS_DIR)/$(1)/layout.sha
	@echo "== views-$(1): abstract, netlist and parasitics"
	$$(call views_session,$(1),$(FLOW_DIR)/views.tcl,layout,)

# Raw timing models, one corner a session
# With several corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the top.
$(VIEWS_DIR)/$(1)/raw/$(TOP)_%.lib: $(VIEWS_DIR)/$(1)/model.sha $(VIEWS_DIR)/$(1)/$(TOP)_%.spef
	@echo "== views-$(1): raw timing model at $$*"
	$$(call views_session,$(1),$(FLOW_DIR)/views_model.tcl,model_$$*,VIEWS_CORNER=$$* \
		VIEWS_SDC=$(VIEWS_DIR)/sdc/model.sdc VIEWS_RAW_LIB=$$@)

# Constraints of each mode, resolved on the routed tree at the slow corner
$(VIEWS_DIR)/$(1)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(1)/sdc.sha $(VIEWS_DIR)/$(1)/$(TOP)_SS.spef
	@echo "== views-$(1): constraints of $$*"
	$$(call views_session,$(1),$(FLOW_DIR)/views_sdc.tcl,sdc_$$*,VIEWS_CORNER=SS VIEWS_MODE=$$* VIEWS_SDC_DIR=$(VIEWS_MODE_SDC_DIR))

# Port timing of the flat layout
$(VIEWS_DIR)/$(1)/wrapper/flat_%.txt: $(VIEWS_DIR)/$(1)/wrapper.sha $(VIEWS_DIR)/sdc/flow.sdc \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(TOP)_$(corner).spef)
	@mkdir -p $$(@D)
	$$(call wrapper_session,$(1),flat,$$*,WRAPPER_DEF=$(VIEWS_FLOW_$(1))/$(VIEWS_STAGE).def \
		WRAPPER_SPEF=$(VIEWS_DIR)/$(1)/$(TOP)_$$(call case_corner,$$*).spef)

# Port timing of the raw models in a wrapper
$(VIEWS_DIR)/$(1)/wrapper/raw_%.txt: $(VIEWS_DIR)/$(1)/wrapper.sha $(VIEWS_DIR)/sdc/flow.sdc \
		$(addprefix $(VIEWS_DIR)/$(1)/,$(TOP).lef $(foreach corner,$(VIEWS_CORNERS),raw/$(TOP)_$(corner).lib))
	@mkdir -p $$(@D)
	$$(call wrapper_session,$(1),raw,$$*,WRAPPER_LEF=$(VIEWS_DIR)/$(1)/$(TOP).lef \
		WRAPPER_LIB=$(VIEWS_DIR)/$(1)/raw/$(TOP)_$$(call case_corner,$$*).lib)

# Delivered timing models
# Each arc of a port check is moved to the pessimistic side of the flat
# layout, by the largest gap of every mode in the wrapper. With
# VIEWS_RANGE_$(1) set, the gaps at every point of the drive and load range
# count as well.
$(VIEWS_DIR)/$(1)/$(TOP)_%.lib: $(VIEWS_DIR)/$(1)/raw/$(TOP)_%.lib $(VIEWS_DIR)/margin.sha $(VIEWS_DIR)/$(1)/range.sha \
		$(foreach view,flat raw,$(foreach mode,$(WRAPPER_MODES),$(VIEWS_DIR)/$(1)/wrapper/$(view)_%_$(mode).txt)) \
		$(call margin_range_files,$(1),flat raw,%)
	@echo "== views-$(1): timing model at $$* with $(VIEWS_LIBERTY_MARGIN) ps margin over the flat layout"
	python3 scripts/liberty_margin.py --model $$< --margin $(VIEWS_LIBERTY_MARGIN) \
		$(if $(VIEWS_EARLY_DERATE_$(1)),--early-derate $(VIEWS_EARLY_DERATE_$(1))) \
		--flat $(foreach mode,$(WRAPPER_MODES),$(VIEWS_DIR)/$(1)/wrapper/flat_$$*_$(mode).txt) \
		$(call margin_range_files,$(1),flat,$$*) \
		--raw $(foreach mode,$(WRAPPER_MODES),$(VIEWS_DIR)/$(1)/wrapper/raw_$$*_$(mode).txt) \
		$(call margin_range_files,$(1),raw,$$*) \
		--shifts $(VIEWS_DIR)/$(1)/wrapper/shifts_$$*.txt --out $$@

# Stamp of the range that the margin step counts
$(VIEWS_DIR)/$(1)/range.sha: FORCE
	@mkdir -p $$(@D)
	@echo "$(if $(VIEWS_RANGE_$(1)),$(WRAPPER_RANGE_POINTS),none)$(if $(VIEWS_EARLY_DERATE_$(1)), early derate $(VIEWS_EARLY_DERATE_$(1)))" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "== inputs changed: $$@"; fi

# Port timing of the delivered models in a wrapper
wrapper-timing-$(1): $(VIEWS_DIR)/$(1)/wrapper/summary.txt
	@cat $$<
	@echo "wrapper-timing-$(1): every port check met in the wrapper, and none above the flat slack"

$(VIEWS_DIR)/$(1)/wrapper/block_%.txt: $(VIEWS_DIR)/$(1)/wrapper.sha $(VIEWS_DIR)/sdc/flow.sdc \
		$(addprefix $(VIEWS_DIR)/$(1)/,$(TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib))
	$$(call wrapper_session,$(1),block,$$*,WRAPPER_LEF=$(VIEWS_DIR)/$(1)/$(TOP).lef \
		WRAPPER_LIB=$(VIEWS_DIR)/$(1)/$(TOP)_$$(call case_corner,$$*).lib)

.SECONDARY: $(foreach view,flat raw block,$(foreach case,$(WRAPPER_CASES),$(VIEWS_DIR)/$(1)/wrapper/$(view)_$(case).txt)) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/raw/$(TOP)_$(corner).lib)

$(VIEWS_DIR)/$(1)/wrapper/summary.txt: scripts/wrapper_compare.py scripts/liberty_margin.py \
		$(foreach view,flat raw block,$(foreach case,$(WRAPPER_CASES),$(VIEWS_DIR)/$(1)/wrapper/$(view)_$(case).txt))
	python3 scripts/wrapper_compare.py --wrapper $$(@D) --cases $(WRAPPER_CASES) --view block --before raw \
		--label $(1) --out $$@ > $(VIEWS_DIR)/$(1)/logs/wrapper_compare.log 2>&1 \
		|| { cat $(VIEWS_DIR)/$(1)/logs/wrapper_compare.log; exit 1; }
	@grep '^wrapper-compare' $(VIEWS_DIR)/$(1)/logs/wrapper_compare.log

# Port timing over the drive and load range
wrapper-range-$(1): $(foreach point,$(WRAPPER_RANGE_POINTS),$(foreach view,flat block, \
		$(foreach case,$(WRAPPER_CASES),$(VIEWS_DIR)/$(1)/wrapper_range/$(point)/$(view)_$(case).txt)))
	@echo "== wrapper timing of $(1) from $(WRAPPER_RANGE_DRIVERS) into $(WRAPPER_RANGE_LOADS) fF"
	python3 scripts/wrapper_range.py --range $(VIEWS_DIR)/$(1)/wrapper_range --points $(WRAPPER_RANGE_POINTS) \
		--cases $(WRAPPER_CASES) --view block --label $(1) --out $(VIEWS_DIR)/$(1)/wrapper_range/summary.txt

$(foreach point,$(sort $(WRAPPER_RANGE_POINTS) $(WRAPPER_RANGE_FAULT)),$(eval $(call range_rules,$(1),$(point))))

# Hand-off of the revision
handoff-$(1): views-$(1) wrapper-timing-$(1)
	@echo "== handoff-$(1)"
	@test -s $(VIEWS_SIGNOFF_$(1)) || { echo "handoff-$(1): $(VIEWS_SIGNOFF_$(1)) is missing"; exit 1; }
	@test -s $(VIEWS_REPORT_$(1)) || { echo "handoff-$(1): $(VIEWS_REPORT_$(1)) is missing"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/$(1)/views $(HANDOFF_DIR)/$(1)/signoff
	$$(call copy_changed,$(addprefix $(VIEWS_FLOW_$(1))/$(VIEWS_STAGE).,odb def),$(HANDOFF_DIR)/$(1))
	$$(call copy_changed,$(addprefix $(VIEWS_DIR)/$(1)/,$(VIEWS_FILES)),$(HANDOFF_DIR)/$(1)/views)
	$$(call copy_changed,$(VIEWS_SIGNOFF_$(1)) \
		$$$$(python3 -c '$$(toml_includes)' $(VIEWS_SIGNOFF_$(1))),$(HANDOFF_DIR)/$(1)/signoff)
	$$(call copy_changed,$(VIEWS_REPORT_$(1)),$(HANDOFF_DIR)/$(1))
endef

$(foreach revision,$(sort base final $(VIEWS_REVISIONS)),$(eval $(call views_rules,$(revision))))

# Stamp of the margin step
$(VIEWS_DIR)/margin.sha: FORCE
	$(call stamp_inputs,$(VIEWS_LIBERTY_MARGIN),scripts/liberty_margin.py)

# Copy files into a folder, each only when its content changed
copy_changed = for file in $(1); do \
	    test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	    cmp -s $$file $(2)/$$(basename $$file) || cp $$file $(2)/; \
	done

die_outline = /^UNITS DISTANCE MICRONS/ { units = $$4 } \
	/^DIEAREA/ { printf "%.3f x %.3f um\n", ($$7 - $$3) / units, ($$8 - $$4) / units; exit }

# Verdict of a sign-off report, which must be of a whole run on the same DEF
report_verdict = import hashlib, json, sys; \
	report = json.load(open(sys.argv[1])); \
	digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	digest in report["inputs"].values() or sys.exit(f"{sys.argv[1]} judged another DEF than {sys.argv[2]}"); \
	report["verdict"] != "PARTIAL" or sys.exit(f"{sys.argv[1]} is not of a whole run"); \
	print("SIGNOFF", report["verdict"] + ",", report["name"])

toml_includes = import sys, tomllib; \
	names = tomllib.load(open(sys.argv[1], "rb")).get("include", []); \
	print(" ".join([names] if isinstance(names, str) else names))

# Check the pins of every view
check-views: views-revisions-named $(addprefix views-,$(VIEWS_REVISIONS))
	@echo "== pins of the views of $(VIEWS_REVISIONS)"
	python3 scripts/check_views.py --design $(TOP) \
		$(foreach revision,$(VIEWS_REVISIONS),--revision $(revision) $(VIEWS_DIR)/$(revision) $(VIEWS_FLOW_$(revision))/$(VIEWS_STAGE).def)

# Expect both faults of the view check to be found
check-views-fault: check-views-fault-pin check-views-fault-corners
	@echo "check-views-fault: the moved pin and the slow fast model were found"

# Move one pin of the abstract to another layer and expect the check to fail
check-views-fault-pin: views-$(VIEWS_FAULT_REVISION)
	@echo "== pin check on an abstract with coef_cfg moved to M5"
	rm -rf $(VIEWS_DIR)/fault
	mkdir -p $(VIEWS_DIR)/fault
	cp $(addprefix $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/,$(TOP).v $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib)) $(VIEWS_DIR)/fault/
	sed '/^  PIN coef_cfg$$/,/^  END coef_cfg$$/s/LAYER M4 ;/LAYER M5 ;/' $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/$(TOP).lef > $(VIEWS_DIR)/fault/$(TOP).lef
	! cmp -s $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/$(TOP).lef $(VIEWS_DIR)/fault/$(TOP).lef
	! python3 scripts/check_views.py --design $(TOP) \
		--revision $(VIEWS_FAULT_REVISION) $(VIEWS_DIR)/fault $(VIEWS_FLOW_$(VIEWS_FAULT_REVISION))/$(VIEWS_STAGE).def | tee $(VIEWS_DIR)/fault/check.log
	grep -q 'coef_cfg' $(VIEWS_DIR)/fault/check.log
	@echo "check-views-fault-pin: the moved pin was found"

# Give the revision a fast model with the slow corner's delays, as a session with several
# corners loaded writes it, and expect the corner order to fail at FF
check-views-fault-corners: views-$(VIEWS_FAULT_REVISION)
	@echo "== corner order with the SS model delivered as FF"
	rm -rf $(VIEWS_DIR)/fault_corners
	mkdir -p $(VIEWS_DIR)/fault_corners
	cp $(addprefix $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/,$(TOP).lef $(TOP).v $(TOP)_SS.lib $(TOP)_TT.lib) $(VIEWS_DIR)/fault_corners/
	cp $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/$(TOP)_SS.lib $(VIEWS_DIR)/fault_corners/$(TOP)_FF.lib
	! python3 scripts/check_views.py --design $(TOP) \
		--revision $(VIEWS_FAULT_REVISION) $(VIEWS_DIR)/fault_corners $(VIEWS_FLOW_$(VIEWS_FAULT_REVISION))/$(VIEWS_STAGE).def | tee $(VIEWS_DIR)/fault_corners/check.log
	grep -q 'more at FF than at TT' $(VIEWS_DIR)/fault_corners/check.log
	@echo "check-views-fault-corners: the fast model with slow delays was found"

# Take the M3 obstruction out of the abstract and expect the check to fail
.PHONY: check-views-fault-obstruction
check-views-fault-obstruction: views-$(VIEWS_FAULT_REVISION)
	@echo "== abstract check with the obstruction on M3 taken out"
	rm -rf $(VIEWS_DIR)/fault_obstruction
	mkdir -p $(VIEWS_DIR)/fault_obstruction
	cp $(addprefix $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/,$(TOP).v $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib)) \
		$(VIEWS_DIR)/fault_obstruction/
	awk '$$1 == "OBS" { blocked = 1 } blocked && $$1 == "LAYER" { skip = ($$2 == "M3") } \
		blocked && $$1 == "END" { blocked = 0; skip = 0 } !skip' \
		$(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/$(TOP).lef > $(VIEWS_DIR)/fault_obstruction/$(TOP).lef
	! cmp -s $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/$(TOP).lef $(VIEWS_DIR)/fault_obstruction/$(TOP).lef
	! python3 scripts/check_views.py --design $(TOP) --revision $(VIEWS_FAULT_REVISION) $(VIEWS_DIR)/fault_obstruction \
		$(VIEWS_FLOW_$(VIEWS_FAULT_REVISION))/$(VIEWS_STAGE).def | tee $(VIEWS_DIR)/fault_obstruction/check.log
	grep -q 'no obstruction on M3$$' $(VIEWS_DIR)/fault_obstruction/check.log
	@echo "check-views-fault-obstruction: the missing obstruction was found"

# Expect both faults of the wrapper timing to be found
wrapper-timing-fault: wrapper-timing-fault-margin wrapper-timing-fault-budget
	@echo "wrapper-timing-fault: the raw models' optimism and the missed budget were found"

# Compare the raw models with the flat layout and expect their optimism to be found
wrapper-timing-fault-margin: $(foreach revision,$(VIEWS_REVISIONS),$(foreach view,flat raw, \
		$(foreach case,$(WRAPPER_CASES),$(VIEWS_DIR)/$(revision)/wrapper/$(view)_$(case).txt)))
	@echo "== wrapper compare of the raw models of $(VIEWS_REVISIONS)"
	@mkdir -p $(VIEWS_DIR)/fault
	@for revision in $(VIEWS_REVISIONS); do \
	    log=$(VIEWS_DIR)/fault/raw_$$revision.log; \
	    ! python3 scripts/wrapper_compare.py --wrapper $(VIEWS_DIR)/$$revision/wrapper --cases $(WRAPPER_CASES) \
	        --view raw --label $$revision > $$log 2>&1 || { cat $$log; echo "$$revision: the raw models passed"; exit 1; }; \
	    grep -q 'optimistic$$' $$log || { cat $$log; echo "$$revision: no optimistic port check named"; exit 1; }; \
	    grep '^wrapper-compare' $$log | tail -4; \
	done
	@echo "wrapper-timing-fault-margin: the raw models read more slack than the flat layout"

# Raise the cost bus budget past the period and expect the wrapper to fail
wrapper-timing-fault-budget: $(addprefix $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/,$(TOP).lef $(TOP)_SS.lib)
	@echo "== wrapper timing with a cost bus budget of 1000 ps"
	rm -rf $(VIEWS_DIR)/fault/wrapper
	mkdir -p $(VIEWS_DIR)/fault/wrapper/sdc
	cp $(VIEWS_FAULT_SDC_FILES) $(VIEWS_DIR)/fault/wrapper/sdc/
	sed -i 's/set cost_budget 610/set cost_budget 1000/' $(VIEWS_DIR)/fault/wrapper/sdc/$(notdir $(VIEWS_FAULT_BUDGET_SOURCE))
	! cmp -s $(VIEWS_FAULT_BUDGET_SOURCE) $(VIEWS_DIR)/fault/wrapper/sdc/$(notdir $(VIEWS_FAULT_BUDGET_SOURCE))
	! ( $(call views_session,$(VIEWS_FAULT_REVISION),scripts/wrapper_timing.tcl,wrapper_fault,WRAPPER_VIEW=block \
		VIEWS_CORNER=SS WRAPPER_MODE=func WRAPPER_OUT=$(VIEWS_DIR)/fault/wrapper \
		WRAPPER_RESULT=$(VIEWS_DIR)/fault/wrapper/block_SS_func.txt \
		WRAPPER_SDC_DIR=$(VIEWS_DIR)/fault/wrapper/sdc WRAPPER_CLOCK_VARIATION=$(WRAPPER_CLOCK_VARIATION) \
		WRAPPER_LEF=$(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/$(TOP).lef WRAPPER_LIB=$(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/$(TOP)_SS.lib) > /dev/null )
	grep '^wrapper-timing' $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/logs/wrapper_fault.log
	grep -q 'FAIL' $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/logs/wrapper_fault.log
	test ! -e $(VIEWS_DIR)/fault/wrapper/block_SS_func.txt
	@echo "wrapper-timing-fault-budget: the missed budget was found"

# Time the models at a point outside their range and expect optimism
wrapper-range-fault: $(foreach view,flat block,$(foreach case,$(WRAPPER_CASES), \
		$(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/wrapper_range/$(WRAPPER_RANGE_FAULT)/$(view)_$(case).txt))
	@echo "== wrapper timing of $(VIEWS_FAULT_REVISION) at $(WRAPPER_RANGE_FAULT), outside the range"
	! python3 scripts/wrapper_range.py --range $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/wrapper_range --points $(WRAPPER_RANGE_FAULT) \
		--cases $(WRAPPER_CASES) --view block --label $(VIEWS_FAULT_REVISION) > $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/logs/wrapper_range_fault.log 2>&1 \
		|| { cat $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/logs/wrapper_range_fault.log; echo "wrapper-range-fault: the check passed"; exit 1; }
	grep -q 'optimistic$$' $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/logs/wrapper_range_fault.log
	grep '^wrapper-range' $(VIEWS_DIR)/$(VIEWS_FAULT_REVISION)/logs/wrapper_range_fault.log | tail -4
	@echo "wrapper-range-fault: the optimism at $(WRAPPER_RANGE_FAULT) was found"

# Gather the hand-off
handoff: views-revisions-named $(addprefix handoff-,$(VIEWS_REVISIONS))
	@echo "== handoff manifest"
	$(call copy_changed,$(FLOOR_PIN_ORDER),$(HANDOFF_DIR))
	@outline=$$(for revision in $(VIEWS_REVISIONS); do awk '$(die_outline)' $(HANDOFF_DIR)/$$revision/$(VIEWS_STAGE).def; done | sort -u); \
	[ $$(echo "$$outline" | wc -l) -eq 1 ] || { echo "handoff: the outlines of $(VIEWS_REVISIONS) differ"; exit 1; }; \
	runs=""; \
	for revision in $(VIEWS_REVISIONS); do \
	    verdict=$$(python3 -c '$(report_verdict)' $(HANDOFF_DIR)/$$revision/report.json $(HANDOFF_DIR)/$$revision/$(VIEWS_STAGE).def) \
	        || exit 1; \
	    runs="$$runs$$(printf '%-9s %s' $$revision "$$verdict")\n"; \
	done; \
	{ \
	    echo "design    $(TOP)"; \
	    echo "lanes     $(LANES)"; \
	    echo "outline   $$outline"; \
	    echo "commit    $$(git rev-parse HEAD)"; \
	    $(if $(HANDOFF_LAYOUT),echo "layout    $(HANDOFF_LAYOUT)";) \
	    printf "$$runs"; \
	} > $(HANDOFF_DIR)/manifest.txt
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"
