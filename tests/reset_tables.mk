# Lambda table after reset

ifndef FOUR_RTL_STAMP
$(error tests/reset_tables.mk must be included after four_lane/four_lane.mk)
endif

RESET_TABLES_DIR ?= build/reset_tables
RESET_TABLES_TOP := reset_tables_tb
RESET_TABLES_FILES := model/rdoq_model_pkg.sv tb/rdoq_stimulus_pkg.sv tests/reset_tables_tb.sv
RESET_TABLES_SEEDS ?= 1 2
# Copy of rtl/ with the one-line fault of tests/cases/lambda_reset_kept.sed
RESET_TABLES_FAULT_RTL := $(RESET_TABLES_DIR)/fault/rtl
RESET_TABLES_FAULT_FILES = $(patsubst rtl/%,$(RESET_TABLES_FAULT_RTL)/%,$(DESIGN_RTL_FILES))

.PHONY: reset-tables reset-tables-3 reset-tables-4 reset-tables-fault

$(RESET_TABLES_DIR)/lanes_3/inputs.sha: FORCE
	$(call stamp_inputs,$(RESET_TABLES_TOP) $(BENCH_FLAGS) $(shell verilator --version),$(RESET_TABLES_FILES) $(RTL_FILES) $(SRAM_MODELS))

$(RESET_TABLES_DIR)/lanes_4/inputs.sha: $(FOUR_RTL_STAMP) FORCE
	$(call stamp_inputs,$(RESET_TABLES_TOP) $(BENCH_FLAGS) $(shell verilator --version),$(RESET_TABLES_FILES) $(FOUR_RTL_FILES) $(SRAM_MODELS))

$(RESET_TABLES_DIR)/fault/inputs.sha: FORCE
	$(call stamp_inputs,$(RESET_TABLES_TOP) $(BENCH_FLAGS) $(shell verilator --version),$(RESET_TABLES_FILES) $(RTL_FILES) $(SRAM_MODELS) tests/cases/lambda_reset_kept.sed)

# Build the bench on the RTL files $(1) in folder $(2)
define reset_tables_build
	@echo "== building the lambda reset bench in $(2)"
	rm -rf $(2)/obj
	verilator $(BENCH_FLAGS) --top-module $(RESET_TABLES_TOP) --Mdir $(2)/obj -v $(BENCH_CELLS) $(SRAM_MODELS) \
		$(1) $(RESET_TABLES_FILES) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

$(RESET_TABLES_DIR)/lanes_3/obj/V$(RESET_TABLES_TOP): $(RESET_TABLES_DIR)/lanes_3/inputs.sha
	$(call reset_tables_build,$(RTL_FILES),$(RESET_TABLES_DIR)/lanes_3)

$(RESET_TABLES_DIR)/lanes_4/obj/V$(RESET_TABLES_TOP): $(RESET_TABLES_DIR)/lanes_4/inputs.sha
	$(call reset_tables_build,$(FOUR_RTL_FILES),$(RESET_TABLES_DIR)/lanes_4)

# The fault's copy must differ from rtl/ in exactly one line
$(RESET_TABLES_DIR)/fault/obj/V$(RESET_TABLES_TOP): $(RESET_TABLES_DIR)/fault/inputs.sha
	rm -rf $(RESET_TABLES_FAULT_RTL)
	mkdir -p $(dir $(RESET_TABLES_FAULT_RTL))
	cp -r rtl $(RESET_TABLES_FAULT_RTL)
	sed -f tests/cases/lambda_reset_kept.sed rtl/cfg_regs.sv > $(RESET_TABLES_FAULT_RTL)/cfg_regs.sv
	test "$$(diff rtl/cfg_regs.sv $(RESET_TABLES_FAULT_RTL)/cfg_regs.sv | grep -c '^>')" = 1
	$(call reset_tables_build,$(RESET_TABLES_FAULT_FILES),$(RESET_TABLES_DIR)/fault)

# Run the bench in folder $(1) with seeds $(2); a run passes only on its pass line
define reset_tables_run
	failed=0; \
	for seed in $(2); do \
	    log=$(1)/seed_$$seed.log; \
	    echo "== lambda reset bench, $(1), seed $$seed"; \
	    if $(1)/obj/V$(RESET_TABLES_TOP) +seed=$$seed +verilator+quiet < /dev/null > $$log 2>&1 \
	        && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "RESET TABLES PASS" ]; then \
	        grep 'runs 2 and 3' $$log; \
	    else \
	        failed=$$((failed + 1)); tail -4 $$log; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]
endef

reset-tables-3: $(RESET_TABLES_DIR)/lanes_3/obj/V$(RESET_TABLES_TOP)
	@$(call reset_tables_run,$(RESET_TABLES_DIR)/lanes_3,$(RESET_TABLES_SEEDS))
	@echo "reset-tables-3: lambda zero after reset at three lanes"

reset-tables-4: $(RESET_TABLES_DIR)/lanes_4/obj/V$(RESET_TABLES_TOP)
	@$(call reset_tables_run,$(RESET_TABLES_DIR)/lanes_4,$(RESET_TABLES_SEEDS))
	@echo "reset-tables-4: lambda zero after reset at four lanes"

reset-tables: reset-tables-3 reset-tables-4

# The RTL with the lambda table kept through reset must fail on the costs of
# run 3, and the bench must refuse a run 2 that loads zeros
reset-tables-fault: $(RESET_TABLES_DIR)/fault/obj/V$(RESET_TABLES_TOP) $(RESET_TABLES_DIR)/lanes_3/obj/V$(RESET_TABLES_TOP)
	@echo "== lambda reset bench on the RTL whose lambda table keeps its entries, which must fail"
	@! ( $(call reset_tables_run,$(RESET_TABLES_DIR)/fault,1) )
	grep -q '^RESET TABLES FAIL' $(RESET_TABLES_DIR)/fault/seed_1.log
	grep -q 'TU .* cost_status 0 cost' $(RESET_TABLES_DIR)/fault/seed_1.log
	@echo "== lambda reset bench with zeros loaded in run 2, which must fail"
	$(RESET_TABLES_DIR)/lanes_3/obj/V$(RESET_TABLES_TOP) +seed=1 +lambda_zero +verilator+quiet < /dev/null \
	    > $(RESET_TABLES_DIR)/fault/lambda_zero.log 2>&1 || true
	tail -4 $(RESET_TABLES_DIR)/fault/lambda_zero.log
	grep -q '^RESET TABLES FAIL' $(RESET_TABLES_DIR)/fault/lambda_zero.log
	grep -q 'so the run cannot show a lambda table kept through reset' $(RESET_TABLES_DIR)/fault/lambda_zero.log
	@echo "reset-tables-fault: both faults were found"
