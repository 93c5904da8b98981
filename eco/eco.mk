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

# The final revision keeps the outline of the base floorplan.
FINAL_OUTLINE_DEF ?= build/flow/3_place.def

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

# Synthesis and trial placement of the patched RTL
# Both rerun the base rules with the paths moved under $(FINAL_DIR), so the
# final netlist is built by the same command lines as the base one.
FINAL_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(FINAL_SYNTH_DIR) RTL_FILES="$(FINAL_RTL_FILES)" \
	FLOW_RESULTS=$(FINAL_FLOW_DIR) FLOW_REPORTS=$(FINAL_FLOW_DIR)/reports FLOW_LOGS=$(FINAL_FLOW_DIR)/logs

final-synth: $(FINAL_RTL_STAMP)
	$(FINAL_MAKE) synth

# Hold the outline of the base floorplan
# The outline file changes only when the base die area does. The final
# floorplan is removed then, because the flow rules do not see the outline.
$(FINAL_FLOW_DIR)/outline.txt: FORCE
	@mkdir -p $(@D)
	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	    /^DIEAREA/ { if ($$3 != 0 || $$4 != 0) exit 1; printf "%.3f %.3f\n", $$7 / units, $$8 / units; found = 1; exit } \
	    END { if (!found) exit 1 }' $(FINAL_OUTLINE_DEF) > $@.new \
	    || { echo "final-place: no die area in $(FINAL_OUTLINE_DEF)"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else \
	    mv $@.new $@; rm -f $(FINAL_FLOW_DIR)/1_floorplan.odb; echo "== base outline changed: $$(cat $@) um"; fi

final-place: final-synth $(FINAL_FLOW_DIR)/outline.txt
	@echo "== trial placement in the base outline $$(cat $(FINAL_FLOW_DIR)/outline.txt) um"
	$(FINAL_MAKE) FLOOR_WIDTH=$$(cut -d' ' -f1 $(FINAL_FLOW_DIR)/outline.txt) \
		FLOOR_HEIGHT=$$(cut -d' ' -f2 $(FINAL_FLOW_DIR)/outline.txt) $(FINAL_FLOW_DIR)/3_place.odb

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

# Compare the outline, pins and macros of both placements
.PHONY: final-compare
final-compare: final-place
	@echo "== outline, pins and macros of $(FLOW_RESULTS)/3_place.def and $(FINAL_FLOW_DIR)/3_place.def"
	@for revision in base final; do \
	    def=$(FLOW_RESULTS)/3_place.def; \
	    [ $$revision = final ] && def=$(FINAL_FLOW_DIR)/3_place.def; \
	    awk '/^DIEAREA/ { print } /^PINS/ { pins = 1 } pins { print } /^END PINS/ { pins = 0 } \
	        /^ *- .* fake(ram|regfile)/ { print }' $$def > $(FINAL_DIR)/$${revision}_frame.txt; \
	done
	diff -q $(FINAL_DIR)/base_frame.txt $(FINAL_DIR)/final_frame.txt \
	    || { echo "final-compare: the final placement leaves the base outline, pins or macros"; exit 1; }
	@echo "final-compare: outline, $$(grep -c '^ *- .* + NET' $(FINAL_DIR)/final_frame.txt) pins and $$(grep -cE 'fake(ram|regfile)' $(FINAL_DIR)/final_frame.txt) macros identical"
