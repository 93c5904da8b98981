# Final RTL drop

# The bench and file settings of the top Makefile must come first.
ifndef BENCH_TOP
$(error eco/eco.mk must be included after the bench settings of the Makefile)
endif

FINAL_DIR := build/final
FINAL_PATCH := eco/third_candidate.patch
FINAL_RTL_DIR := $(FINAL_DIR)/rtl
FINAL_RTL_STAMP := $(FINAL_RTL_DIR)/.patched
FINAL_RTL_FILES = $(patsubst rtl/%,$(FINAL_RTL_DIR)/%,$(RTL_FILES))
FINAL_BENCH_DIR := $(FINAL_DIR)/bench
FINAL_BENCH_BIN := $(FINAL_BENCH_DIR)/obj/V$(BENCH_TOP)
FINAL_BENCH_ARGS := +third_candidate
FINAL_SYNTH_DIR := $(FINAL_DIR)/synth
FINAL_FLOW_DIR := $(FINAL_DIR)/flow

.PHONY: final-rtl final-bench final-synth final-place

# Patched copy of the RTL
final-rtl: $(FINAL_RTL_STAMP)

$(FINAL_DIR)/rtl.sha: FORCE
	$(call stamp_inputs,$(FINAL_PATCH),$(FINAL_PATCH) $(sort $(shell find rtl -type f)))

$(FINAL_RTL_STAMP): $(FINAL_DIR)/rtl.sha
	@echo "== patching a copy of rtl/ with $(FINAL_PATCH)"
	rm -rf $(FINAL_RTL_DIR)
	cp -r rtl $(FINAL_RTL_DIR)
	patch -p1 -d $(FINAL_DIR) --batch --forward --no-backup-if-mismatch < $(FINAL_PATCH)
	touch $@

# Patched copy of the 1.0 RTL, which the final 1.0 layout is synthesized from
FINAL_RTL_1_0_BASE := $(FINAL_DIR)/release_1_0
FINAL_RTL_1_0_DIR := $(FINAL_RTL_1_0_BASE)/rtl
FINAL_RTL_1_0_STAMP := $(FINAL_RTL_1_0_DIR)/.patched
FINAL_RTL_1_0_FILES = $(patsubst rtl/%,$(FINAL_RTL_1_0_DIR)/%,$(DESIGN_RTL_FILES))

$(FINAL_RTL_1_0_BASE)/rtl.sha: $(RTL_1_0_STAMP) FORCE
	$(call stamp_inputs,$(FINAL_PATCH),$(FINAL_PATCH) $(RTL_1_0_FILES))

$(FINAL_RTL_1_0_STAMP): $(FINAL_RTL_1_0_BASE)/rtl.sha
	@echo "== patching a copy of the 1.0 RTL with $(FINAL_PATCH)"
	rm -rf $(FINAL_RTL_1_0_DIR)
	cp -r $(RTL_1_0_DIR) $(FINAL_RTL_1_0_DIR)
	rm -f $(FINAL_RTL_1_0_DIR)/.patched
	patch -p1 -d $(FINAL_RTL_1_0_BASE) --batch --forward --no-backup-if-mismatch < $(FINAL_PATCH)
	touch $@

# Bench on the patched RTL, with the model's third candidate
final-bench: $(FINAL_BENCH_BIN)
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
	| { failed=0; passed=0; \
	    while read -r args; do \
	        name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	        log=$(FINAL_BENCH_DIR)/$$name.log; \
	        if $(FINAL_BENCH_BIN) $$args $(FINAL_BENCH_ARGS) +period_ns=1.111 +verilator+quiet \
	                < /dev/null > $$log 2>&1 \
	            && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	            && ! grep -q 'BENCH FAIL' $$log; then \
	            passed=$$((passed + 1)); echo "final-bench: $$name pass"; \
	        else \
	            failed=$$((failed + 1)); echo "final-bench: $$name FAIL"; tail -5 $$log; \
	        fi; \
	    done; \
	    echo "final-bench: $$passed passed, $$failed failed"; \
	    [ $$failed -eq 0 ]; }

$(FINAL_BENCH_DIR)/inputs.sha: FORCE
	$(call stamp_inputs,$(BENCH_TOP) $(BENCH_FLAGS) $(shell verilator --version),$(BENCH_FILES) $(FINAL_PATCH) $(RTL_FILES) $(SRAM_MODELS))

$(FINAL_BENCH_BIN): $(FINAL_BENCH_DIR)/inputs.sha $(FINAL_RTL_STAMP)
	@echo "== building the bench on the patched RTL"
	rm -rf $(FINAL_BENCH_DIR)/obj
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) \
		--Mdir $(FINAL_BENCH_DIR)/obj -v $(BENCH_CELLS) $(SRAM_MODELS) $(FINAL_RTL_FILES) $(BENCH_FILES) \
		> $(FINAL_BENCH_DIR)/build.log 2>&1 || { tail -20 $(FINAL_BENCH_DIR)/build.log; exit 1; }

# Synthesis and layout of the patched RTL
# Both rerun the base rules with the paths moved under $(FINAL_DIR), so the
# final netlist and layout are built by the same command lines as the base
# ones. Only the floorplan differs: it takes the base's routed frame.
FINAL_FRAME := $(FINAL_FLOW_DIR)/base_frame.tcl
FINAL_BASE_LAYOUT ?= $(FLOW_RESULTS)
FINAL_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(FINAL_SYNTH_DIR) RTL_FILES="$(FINAL_RTL_FILES)" \
	SYNTH_RTL_FILES="$(FINAL_RTL_1_0_FILES)" SYNTH_RTL_DEPS=$(FINAL_RTL_1_0_STAMP) \
	FLOW_RESULTS=$(FINAL_FLOW_DIR) FLOW_REPORTS=$(FINAL_FLOW_DIR)/reports FLOW_LOGS=$(FINAL_FLOW_DIR)/logs \
	FLOORPLAN_SCRIPT=eco/final_floorplan.tcl FLOORPLAN_INPUTS=$(FINAL_FRAME) FINAL_FRAME=$(FINAL_FRAME) \
	FINAL_BASE_LAYOUT=$(FINAL_BASE_LAYOUT)
export FINAL_FRAME

# Own checks of the final layout, in folders of their own
FINAL_CHECK_MAKE = $(FINAL_MAKE) CHECKS_DIR=$(FINAL_DIR)/checks XPROP_DIR=$(FINAL_DIR)/xprop \
	EQUIV_DIR=$(FINAL_DIR)/equiv SYNTH_FIXED_DIR=$(FINAL_SYNTH_FIXED_DIR)

.PHONY: final-frame final-layout

final-synth: $(FINAL_RTL_1_0_STAMP)
	$(FINAL_MAKE) synth

# Netlist of the fixed final RTL, against which the final ECO'd layout is proved
FINAL_SYNTH_FIXED_DIR := $(FINAL_DIR)/synth_fixed
.PHONY: final-synth-fixed
final-synth-fixed: $(FINAL_RTL_STAMP)
	$(FINAL_MAKE) SYNTH_DIR=$(FINAL_SYNTH_FIXED_DIR) SYNTH_RTL_FILES="$(FINAL_RTL_FILES)" SYNTH_RTL_DEPS= synth

# Query the frame of the base's routed layout
# Outline, rows, macros, taps and pins are read from the base database. The
# frame file is replaced only when its content changes, so a base rebuilt
# to the same frame leaves the final layout as it is.
final-frame: $(FINAL_FRAME)

$(FINAL_FLOW_DIR)/frame.sha: FORCE
	$(call stamp_inputs,,$(FINAL_BASE_LAYOUT)/6_final.def eco/layout_frame.tcl)

$(FINAL_FRAME): $(FINAL_FLOW_DIR)/frame.sha $(FINAL_BASE_LAYOUT)/6_final.odb
	@echo "== frame of the base layout"
	FRAME_DB=$(FINAL_BASE_LAYOUT)/6_final.odb FRAME_FILE=$@.query $(PNR) $(PNR_FLAGS) eco/layout_frame.tcl
	if cmp -s <(tail -n +2 $@.query) <(tail -n +2 $@ 2> /dev/null); then rm $@.query; touch $@; else mv $@.query $@; fi

final-place: final-synth $(FINAL_FRAME)
	$(FINAL_MAKE) $(FINAL_FLOW_DIR)/3_place.odb

final-layout: final-synth $(FINAL_FRAME)
	$(FINAL_MAKE) gds layout-image

# Trial report of a placement
# Run it on the base placement too, into its own folder, for comparison.
.PHONY: final-report base-report

final_report = mkdir -p $(2) && FLOW_FROM=3_place FLOW_RESULTS=$(1) FLOW_REPORTS=$(2) FLOW_SDC=$(3) \
	$(PNR) $(PNR_FLAGS) eco/trial_report.tcl > $(2)/trial_report.log 2>&1 \
	|| { tail -20 $(2)/trial_report.log; exit 1; }; \
	grep -E '^(trial report|outline|cells|setup|lane|quantizer)' $(2)/trial_report.log

final-report: final-place eco/trial_report.tcl
	@echo "== report of the final trial placement"
	$(call final_report,$(FINAL_FLOW_DIR),$(FINAL_DIR)/report,$(FINAL_SYNTH_DIR)/$(TOP).sdc)

base-report: eco/trial_report.tcl
	@echo "== report of the base placement"
	$(call final_report,$(FLOW_RESULTS),$(FINAL_DIR)/base_report,$(SYNTH_SDC))

# Compare both routed layouts
# The frame of the final layout is queried as the base's was, and both are
# compared with each other, with the pin order file and grid by grid.
.PHONY: final-compare final-compare-fault
FINAL_LAYOUT_FRAME := $(FINAL_FLOW_DIR)/final_frame_$(LAYOUT_STAGE).tcl

$(FINAL_LAYOUT_FRAME): $(FINAL_FLOW_DIR)/$(LAYOUT_STAGE).odb eco/layout_frame.tcl
	@echo "== frame of the final layout"
	FRAME_DB=$< FRAME_FILE=$@ $(PNR) $(PNR_FLAGS) eco/layout_frame.tcl

final-compare: $(FINAL_FRAME) $(FINAL_LAYOUT_FRAME)
	@echo "== compare of the base and final layouts"
	tclsh scripts/compare_frames.tcl $(FINAL_FRAME) $(FINAL_LAYOUT_FRAME) $(FLOOR_PIN_ORDER) \
		$(FINAL_BASE_LAYOUT)/$(LAYOUT_STAGE).def $(FINAL_FLOW_DIR)/$(LAYOUT_STAGE).def | tee $(FINAL_DIR)/compare.log

# Move one macro by one database unit in a copy and expect the compare to fail
final-compare-fault: $(FINAL_FRAME) $(FINAL_LAYOUT_FRAME)
	@echo "== compare with one macro moved"
	sed '0,/fakeram_256x128 \([0-9]*\)/s//fakeram_256x128 1\1/' $(FINAL_LAYOUT_FRAME) > $(FINAL_DIR)/moved_frame.tcl
	! tclsh scripts/compare_frames.tcl $(FINAL_FRAME) $(FINAL_DIR)/moved_frame.tcl $(FLOOR_PIN_ORDER) \
		$(FINAL_BASE_LAYOUT)/$(LAYOUT_STAGE).def $(FINAL_FLOW_DIR)/$(LAYOUT_STAGE).def | tee $(FINAL_DIR)/compare_fault.log
	grep -q '^FAIL  macro places' $(FINAL_DIR)/compare_fault.log
	@echo "final-compare-fault: the moved macro was found"

# One own check or fault target on the final layout, such as
# final-check-equiv-routed-fault
final-check-%:
	$(FINAL_CHECK_MAKE) $*

# Own checks on the final layout, every one run even when one fails
.PHONY: final-checks
final-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(FINAL_CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "final-checks: failed:$$failed"; exit 1; fi; \
	echo "final-checks: every own check passed on the final layout"
