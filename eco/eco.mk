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
FINAL_SYNTH_FIXED_DIR := $(FINAL_DIR)/synth_fixed

.PHONY: final-rtl final-bench final-synth-fixed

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

# Synthesis of the patched RTL
# It reruns the base rule with the netlist folder under $(FINAL_DIR), so the
# final netlist is built by the same command line as the base's. Its layout
# is in recovered/revisions.mk.
FINAL_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(FINAL_SYNTH_FIXED_DIR) RTL_FILES="$(FINAL_RTL_FILES)"

# The floorplan script of every layout in release 1.1's frame reads it here
FINAL_FRAME := $(FRAME_1_1)
export FINAL_FRAME

# The netlist folder keeps the name that it had when the RTL carried the
# level-bus fix alone
final-synth-fixed: $(FINAL_RTL_STAMP)
	$(FINAL_MAKE) SYNTH_RTL_FILES="$(FINAL_RTL_FILES)" SYNTH_RTL_DEPS= synth
