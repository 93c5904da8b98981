# Hand-off views

VIEWS_DIR ?= build/views
HANDOFF_DIR ?= build/handoff
VIEWS_REVISIONS ?= base final
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_CASES := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(corner)_$(mode)))

# The outside clock of the wrapper varies by the 5% of the constraints' derates.
WRAPPER_CLOCK_VARIATION ?= 0.05

# Routed layout, sign-off configuration and last whole sign-off run of each revision
VIEWS_FLOW_base ?= build/flow
VIEWS_FLOW_final ?= build/final/flow
VIEWS_SIGNOFF_base ?= signoff/$(TOP).toml
VIEWS_SIGNOFF_final ?= signoff/$(TOP)_final.toml
VIEWS_REPORT_base ?= build/signoff/$(TOP)/report.json
VIEWS_REPORT_final ?= build/signoff/$(TOP)-final/report.json

VIEWS_FILES = $(TOP).gds $(TOP).lef $(TOP).v $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc)

# One session of the router on a revision: revision, script, log name, settings
views_session = mkdir -p $(VIEWS_DIR)/$(1)/logs && \
	VIEWS_DB=$(VIEWS_FLOW_$(1))/6_final.odb VIEWS_OUT=$(VIEWS_DIR)/$(1) $(4) \
	$(PNR) $(PNR_FLAGS) $(2) > $(VIEWS_DIR)/$(1)/logs/$(3).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/$(1)/logs/$(3).log; echo "$(1): $(3) failed"; exit 1; }

.PHONY: views check-views check-views-fault wrapper-timing wrapper-timing-fault handoff

views: $(addprefix views-,$(VIEWS_REVISIONS))
wrapper-timing: $(addprefix wrapper-timing-,$(VIEWS_REVISIONS))

# Constraints of the timing models
# The models are written with scan_en free and without set_driving_cell,
# which write_timing_model would otherwise count into every arc.
$(VIEWS_DIR)/sdc/model.sha: FORCE
	$(call stamp_inputs,flow,constraints/$(TOP).sdc)

$(VIEWS_DIR)/sdc/model.sdc: $(VIEWS_DIR)/sdc/model.sha
	{ echo "set ::sdc_mode flow"; sed '/^ *set_driving_cell/d' constraints/$(TOP).sdc; } > $@
	! grep -q set_driving_cell $@

define views_rules
.PHONY: views-$(1) wrapper-timing-$(1) handoff-$(1)

views-$(1): $(addprefix $(VIEWS_DIR)/$(1)/,$(VIEWS_FILES))
	@echo "views-$(1): $(words $(VIEWS_FILES)) views in $(VIEWS_DIR)/$(1)"

# Stamps of the routed layout and of the scripts
$(VIEWS_DIR)/$(1)/db.sha: FORCE
	@for file in $(addprefix $(VIEWS_FLOW_$(1))/,6_final.odb 6_final.def 6_final.gds); do \
	    test -s $$$$file || { echo "views-$(1): $$$$file is missing"; exit 1; }; \
	done
	$$(call stamp_inputs,$(1),$(addprefix $(VIEWS_FLOW_$(1))/,6_final.odb 6_final.def))

$(VIEWS_DIR)/$(1)/gds.sha: $(VIEWS_DIR)/$(1)/db.sha FORCE
	$$(call stamp_inputs,$(1),$(VIEWS_FLOW_$(1))/6_final.gds)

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
	cp $(VIEWS_FLOW_$(1))/6_final.gds $$@

$(addprefix $(VIEWS_DIR)/$(1)/,$(TOP).lef $(TOP).v $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).spef)) &: \
		$(VIEWS_DIR)/$(1)/layout.sha
	@echo "== views-$(1): abstract, netlist and parasitics"
	$$(call views_session,$(1),$(FLOW_DIR)/views.tcl,layout,)

# Timing models, one corner a session
# With several corners loaded, the fast model takes the slow clock-to-output
# and hides hold misses at the top.
$(VIEWS_DIR)/$(1)/$(TOP)_%.lib: $(VIEWS_DIR)/$(1)/model.sha $(VIEWS_DIR)/$(1)/$(TOP)_%.spef
	@echo "== views-$(1): timing model at $$*"
	$$(call views_session,$(1),$(FLOW_DIR)/views_model.tcl,model_$$*,VIEWS_CORNER=$$* VIEWS_SDC=$(VIEWS_DIR)/sdc/model.sdc)

# Constraints of each mode, resolved on the routed tree at the slow corner
$(VIEWS_DIR)/$(1)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(1)/sdc.sha $(VIEWS_DIR)/$(1)/$(TOP)_SS.spef
	@echo "== views-$(1): constraints of $$*"
	$$(call views_session,$(1),$(FLOW_DIR)/views_sdc.tcl,sdc_$$*,VIEWS_CORNER=SS VIEWS_MODE=$$* VIEWS_SDC_DIR=constraints)

# Port timing of the flat layout and of the model in a wrapper
wrapper-timing-$(1): $(VIEWS_DIR)/$(1)/wrapper/summary.txt
	@cat $$<
	@echo "wrapper-timing-$(1): every port check met in the wrapper"

$(VIEWS_DIR)/$(1)/wrapper/flat_%.txt: $(VIEWS_DIR)/$(1)/wrapper.sha \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(TOP)_$(corner).spef)
	@mkdir -p $$(@D)
	$$(call views_session,$(1),scripts/wrapper_timing.tcl,wrapper_flat_$$*,WRAPPER_VIEW=flat \
		VIEWS_CORNER=$$(word 1,$$(subst _, ,$$*)) WRAPPER_MODE=$$(word 2,$$(subst _, ,$$*)) \
		WRAPPER_OUT=$$(@D) WRAPPER_SDC_DIR=constraints WRAPPER_DEF=$(VIEWS_FLOW_$(1))/6_final.def \
		WRAPPER_SPEF=$(VIEWS_DIR)/$(1)/$(TOP)_$$(word 1,$$(subst _, ,$$*)).spef)
	@grep '^wrapper-timing' $(VIEWS_DIR)/$(1)/logs/wrapper_flat_$$*.log

$(VIEWS_DIR)/$(1)/wrapper/compare_%.txt: $(VIEWS_DIR)/$(1)/wrapper/flat_%.txt \
		$(addprefix $(VIEWS_DIR)/$(1)/,$(TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib))
	$$(call views_session,$(1),scripts/wrapper_timing.tcl,wrapper_block_$$*,WRAPPER_VIEW=block \
		VIEWS_CORNER=$$(word 1,$$(subst _, ,$$*)) WRAPPER_MODE=$$(word 2,$$(subst _, ,$$*)) \
		WRAPPER_OUT=$$(@D) WRAPPER_SDC_DIR=constraints WRAPPER_CLOCK_VARIATION=$(WRAPPER_CLOCK_VARIATION) \
		WRAPPER_LEF=$(VIEWS_DIR)/$(1)/$(TOP).lef WRAPPER_LIB=$(VIEWS_DIR)/$(1)/$(TOP)_$$(word 1,$$(subst _, ,$$*)).lib)
	@grep '^wrapper-timing' $(VIEWS_DIR)/$(1)/logs/wrapper_block_$$*.log

.SECONDARY: $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/$(1)/wrapper/flat_$(case).txt)

$(VIEWS_DIR)/$(1)/wrapper/summary.txt: $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/$(1)/wrapper/compare_$(case).txt)
	{ printf '%-3s %-6s %-7s %-6s %9s %9s %9s\n' corner mode path check flat wrapper change; cat $$^; } > $$@

# Hand-off of the revision
handoff-$(1): views-$(1)
	@echo "== handoff-$(1)"
	@test -s $(VIEWS_SIGNOFF_$(1)) || { echo "handoff-$(1): $(VIEWS_SIGNOFF_$(1)) is missing"; exit 1; }
	@test -s $(VIEWS_REPORT_$(1)) || { echo "handoff-$(1): $(VIEWS_REPORT_$(1)) is missing"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/$(1)/views $(HANDOFF_DIR)/$(1)/signoff
	$$(call copy_changed,$(addprefix $(VIEWS_FLOW_$(1))/,6_final.odb 6_final.def),$(HANDOFF_DIR)/$(1))
	$$(call copy_changed,$(addprefix $(VIEWS_DIR)/$(1)/,$(VIEWS_FILES)),$(HANDOFF_DIR)/$(1)/views)
	$$(call copy_changed,$(VIEWS_SIGNOFF_$(1)) \
		$$$$(python3 -c '$$(toml_includes)' $(VIEWS_SIGNOFF_$(1))),$(HANDOFF_DIR)/$(1)/signoff)
	$$(call copy_changed,$(VIEWS_REPORT_$(1)),$(HANDOFF_DIR)/$(1))
endef

$(foreach revision,base final,$(eval $(call views_rules,$(revision))))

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
check-views: $(addprefix views-,$(VIEWS_REVISIONS))
	@echo "== pins of the views of $(VIEWS_REVISIONS)"
	python3 scripts/check_views.py --design $(TOP) \
		$(foreach revision,$(VIEWS_REVISIONS),--revision $(revision) $(VIEWS_DIR)/$(revision) $(VIEWS_FLOW_$(revision))/6_final.def)

# Move one pin of the base abstract to another layer and expect the check to fail
check-views-fault: views-base
	@echo "== pin check on an abstract with coef_cfg moved to M5"
	rm -rf $(VIEWS_DIR)/fault
	mkdir -p $(VIEWS_DIR)/fault
	cp $(addprefix $(VIEWS_DIR)/base/,$(TOP).v $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib)) $(VIEWS_DIR)/fault/
	sed '/^  PIN coef_cfg$$/,/^  END coef_cfg$$/s/LAYER M4 ;/LAYER M5 ;/' $(VIEWS_DIR)/base/$(TOP).lef > $(VIEWS_DIR)/fault/$(TOP).lef
	! cmp -s $(VIEWS_DIR)/base/$(TOP).lef $(VIEWS_DIR)/fault/$(TOP).lef
	! python3 scripts/check_views.py --design $(TOP) \
		--revision base $(VIEWS_DIR)/fault $(VIEWS_FLOW_base)/6_final.def | tee $(VIEWS_DIR)/fault/check.log
	grep -q 'coef_cfg' $(VIEWS_DIR)/fault/check.log
	@echo "check-views-fault: the moved pin was found"

# Raise the cost bus budget past the period and expect the wrapper to fail
wrapper-timing-fault: $(VIEWS_DIR)/base/wrapper/flat_SS_func.txt
	@echo "== wrapper timing with a cost bus budget of 1000 ps"
	rm -rf $(VIEWS_DIR)/fault/wrapper
	mkdir -p $(VIEWS_DIR)/fault/wrapper/sdc
	cp $(SDC_FILES) $(VIEWS_DIR)/fault/wrapper/sdc/
	sed -i 's/set cost_budget 610/set cost_budget 1000/' $(VIEWS_DIR)/fault/wrapper/sdc/$(TOP).sdc
	! cmp -s constraints/$(TOP).sdc $(VIEWS_DIR)/fault/wrapper/sdc/$(TOP).sdc
	cp $< $(VIEWS_DIR)/fault/wrapper/
	! ( $(call views_session,base,scripts/wrapper_timing.tcl,wrapper_fault,WRAPPER_VIEW=block \
		VIEWS_CORNER=SS WRAPPER_MODE=func WRAPPER_OUT=$(VIEWS_DIR)/fault/wrapper \
		WRAPPER_SDC_DIR=$(VIEWS_DIR)/fault/wrapper/sdc WRAPPER_CLOCK_VARIATION=$(WRAPPER_CLOCK_VARIATION) \
		WRAPPER_LEF=$(VIEWS_DIR)/base/$(TOP).lef WRAPPER_LIB=$(VIEWS_DIR)/base/$(TOP)_SS.lib) > /dev/null )
	grep '^wrapper-timing' $(VIEWS_DIR)/base/logs/wrapper_fault.log
	grep -q 'FAIL' $(VIEWS_DIR)/base/logs/wrapper_fault.log
	@echo "wrapper-timing-fault: the missed budget was found"

# Gather the hand-off
handoff: $(addprefix handoff-,$(VIEWS_REVISIONS))
	@echo "== handoff manifest"
	$(call copy_changed,$(FLOOR_PIN_ORDER),$(HANDOFF_DIR))
	@outline=$$(for revision in $(VIEWS_REVISIONS); do awk '$(die_outline)' $(HANDOFF_DIR)/$$revision/6_final.def; done | sort -u); \
	[ $$(echo "$$outline" | wc -l) -eq 1 ] || { echo "handoff: the outlines of $(VIEWS_REVISIONS) differ"; exit 1; }; \
	runs=""; \
	for revision in $(VIEWS_REVISIONS); do \
	    verdict=$$(python3 -c '$(report_verdict)' $(HANDOFF_DIR)/$$revision/report.json $(HANDOFF_DIR)/$$revision/6_final.def) \
	        || exit 1; \
	    runs="$$runs$$(printf '%-9s %s' $$revision "$$verdict")\n"; \
	done; \
	{ \
	    echo "design    $(TOP)"; \
	    echo "lanes     $(LANES)"; \
	    echo "outline   $$outline"; \
	    echo "commit    $$(git rev-parse HEAD)"; \
	    printf "$$runs"; \
	} > $(HANDOFF_DIR)/manifest.txt
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"
