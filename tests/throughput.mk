# Throughput by TU size and configuration drain

ifndef FOUR_RTL_STAMP
$(error tests/throughput.mk must be included after four_lane/four_lane.mk)
endif

THROUGHPUT_DIR ?= build/throughput
THROUGHPUT_SIZES ?= 0 1 2 3
THROUGHPUT_TOP := throughput_tb
THROUGHPUT_FILES := model/rdoq_model_pkg.sv tb/rdoq_stimulus_pkg.sv tests/throughput_tb.sv
THROUGHPUT_BIN_3 := $(THROUGHPUT_DIR)/lanes_3/obj/V$(THROUGHPUT_TOP)
THROUGHPUT_BIN_4 := $(THROUGHPUT_DIR)/lanes_4/obj/V$(THROUGHPUT_TOP)

.PHONY: throughput throughput-fault

# Build the bench at three and four lanes
$(THROUGHPUT_DIR)/lanes_3/inputs.sha: FORCE
	$(call stamp_inputs,$(THROUGHPUT_TOP) $(BENCH_FLAGS) $(shell verilator --version),$(THROUGHPUT_FILES) $(RTL_FILES) $(SRAM_MODELS))

$(THROUGHPUT_DIR)/lanes_4/inputs.sha: $(FOUR_RTL_STAMP) FORCE
	$(call stamp_inputs,$(THROUGHPUT_TOP) $(BENCH_FLAGS) $(shell verilator --version),$(THROUGHPUT_FILES) $(FOUR_RTL_FILES) $(SRAM_MODELS))

$(THROUGHPUT_BIN_3): $(THROUGHPUT_DIR)/lanes_3/inputs.sha
	@echo "== building the throughput bench at 3 lanes"
	rm -rf $(@D)
	verilator $(BENCH_FLAGS) --top-module $(THROUGHPUT_TOP) --Mdir $(@D) -v $(BENCH_CELLS) $(SRAM_MODELS) \
		$(RTL_FILES) $(THROUGHPUT_FILES) > $(THROUGHPUT_DIR)/lanes_3/build.log 2>&1 \
		|| { tail -20 $(THROUGHPUT_DIR)/lanes_3/build.log; exit 1; }

$(THROUGHPUT_BIN_4): $(THROUGHPUT_DIR)/lanes_4/inputs.sha
	@echo "== building the throughput bench at 4 lanes"
	rm -rf $(@D)
	verilator $(BENCH_FLAGS) --top-module $(THROUGHPUT_TOP) --Mdir $(@D) -v $(BENCH_CELLS) $(SRAM_MODELS) \
		$(FOUR_RTL_FILES) $(THROUGHPUT_FILES) > $(THROUGHPUT_DIR)/lanes_4/build.log 2>&1 \
		|| { tail -20 $(THROUGHPUT_DIR)/lanes_4/build.log; exit 1; }

# Run every size in $(1) at both lane counts and write the table $(2)
# A run that ends without its figure fails the table, which is then not written.
define throughput_table
	mkdir -p $(dir $(2)); \
	failed=0; \
	printf '%-8s %8s %8s\n' size 3_lanes 4_lanes > $(2).new; \
	for size in $(1); do \
	    row=$$(printf '%-8s' "$$((4 << size))x$$((4 << size))"); \
	    for lanes in 3 4; do \
	        log=$(THROUGHPUT_DIR)/lanes_$$lanes/size_$$size.log; \
	        echo "== throughput, size $$size, $$lanes lanes"; \
	        $(THROUGHPUT_DIR)/lanes_$$lanes/obj/V$(THROUGHPUT_TOP) +size=$$size +lanes=$$lanes +verilator+quiet \
	            < /dev/null > $$log 2>&1 || true; \
	        figure=$$(sed -n 's/^FIGURE lane_throughput //p' $$log); \
	        if [ -n "$$figure" ] && grep -q '^THROUGHPUT PASS' $$log; then \
	            row="$$row $$(printf '%8s' $$figure)"; \
	        else \
	            failed=$$((failed + 1)); row="$$row $$(printf '%8s' none)"; tail -3 $$log; \
	        fi; \
	    done; \
	    echo "$$row" >> $(2).new; \
	done; \
	cat $(2).new; \
	if [ $$failed -eq 0 ]; then mv $(2).new $(2); else rm -f $(2).new $(2); echo "throughput: $$failed runs gave no figure"; exit 1; fi
endef

throughput: $(THROUGHPUT_BIN_3) $(THROUGHPUT_BIN_4)
	@$(call throughput_table,$(THROUGHPUT_SIZES),$(THROUGHPUT_DIR)/table.txt)

# Ask for a TU size that the block does not have and for 32x32 TUs on three
# lanes counted as two, and expect both to fail
throughput-fault: $(THROUGHPUT_BIN_3) $(THROUGHPUT_BIN_4)
	@echo "== throughput table with size 4, which must fail"
	mkdir -p $(THROUGHPUT_DIR)/fault
	@! ( $(call throughput_table,4,$(THROUGHPUT_DIR)/fault/table.txt) ) | tee $(THROUGHPUT_DIR)/fault/table.log
	grep -q 'runs gave no figure' $(THROUGHPUT_DIR)/fault/table.log
	@echo "== 32x32 TUs on three lanes counted as two, which must fail"
	$(THROUGHPUT_BIN_3) +size=3 +lanes=2 +verilator+quiet < /dev/null | tee $(THROUGHPUT_DIR)/fault/lanes.log
	grep -q 'is above one' $(THROUGHPUT_DIR)/fault/lanes.log
	! grep -q '^THROUGHPUT PASS' $(THROUGHPUT_DIR)/fault/lanes.log
	@echo "throughput-fault: both faults were found"

# Configuration drain
DRAIN_SEEDS ?= 1 2 3 4

# Run the drain bench with seeds $(1) and options $(2) at both lane counts,
# logs in $(3), and write the largest figures of each lane count to $(4)
# A run that fails or ends without its figures fails the table, which is then not written.
define drain_table
	mkdir -p $(3); \
	failed=0; \
	printf '%-6s %12s %10s %20s\n' lanes delay_cycles ready_low ready_low_no_packet > $(4).new; \
	for lanes in 3 4; do \
	    row=""; delay=0; low=0; steady=0; \
	    for seed in $(1); do \
	        log=$(3)/lanes_$${lanes}_seed_$$seed.log; \
	        echo "== drain, $$lanes lanes, seed $$seed"; \
	        $(THROUGHPUT_DIR)/lanes_$$lanes/obj/V$(THROUGHPUT_TOP) +drain +seed=$$seed $(2) +verilator+quiet \
	            < /dev/null > $$log 2>&1 || true; \
	        figures=$$(sed -n 's/^FIGURE \(lanes\|drain_delay\|drain_ready_low\|steady_ready_low\) //p' $$log | tr '\n' ' '); \
	        if [ $$(echo $$figures | wc -w) -eq 4 ] && grep -q '^DRAIN PASS' $$log; then \
	            set -- $$figures; \
	            row=$$1; \
	            delay=$$(($$2 > delay ? $$2 : delay)); \
	            low=$$(($$3 > low ? $$3 : low)); \
	            steady=$$(($$4 > steady ? $$4 : steady)); \
	            grep ' packet: ' $$log; \
	        else \
	            failed=$$((failed + 1)); tail -3 $$log; \
	        fi; \
	    done; \
	    printf '%-6s %12s %10s %20s\n' "$${row:-none}" $$delay $$low $$steady >> $(4).new; \
	done; \
	cat $(4).new; \
	if [ $$failed -eq 0 ]; then mv $(4).new $(4); else rm -f $(4).new $(4); echo "drain: $$failed runs gave no figure"; exit 1; fi
endef

.PHONY: drain drain-fault

drain: $(THROUGHPUT_BIN_3) $(THROUGHPUT_BIN_4)
	@$(call drain_table,$(DRAIN_SEEDS),,$(THROUGHPUT_DIR)/drain,$(THROUGHPUT_DIR)/drain.txt)

# Leave one TU behind the last packet, so that the delay cannot be seen to
# stop growing, and give each stream too few cycles; expect both to fail
drain-fault: $(THROUGHPUT_BIN_3) $(THROUGHPUT_BIN_4)
	@echo "== drain table with one TU behind the last packet, which must fail"
	mkdir -p $(THROUGHPUT_DIR)/fault
	@! ( $(call drain_table,1,+settle=1,$(THROUGHPUT_DIR)/fault/drain,$(THROUGHPUT_DIR)/fault/drain.txt) ) \
	    | tee $(THROUGHPUT_DIR)/fault/drain.log
	grep -q 'drain: 2 runs gave no figure' $(THROUGHPUT_DIR)/fault/drain.log
	grep -q 'the delay still grows' $(THROUGHPUT_DIR)/fault/drain/lanes_3_seed_1.log
	grep -q 'the delay still grows' $(THROUGHPUT_DIR)/fault/drain/lanes_4_seed_1.log
	@echo "== drain with 2,000 cycles for each stream, which must fail"
	$(THROUGHPUT_BIN_3) +drain +limit=2000 +verilator+quiet < /dev/null | tee $(THROUGHPUT_DIR)/fault/drain_limit.log
	grep -q 'TUs left on the level bus' $(THROUGHPUT_DIR)/fault/drain_limit.log
	! grep -q '^DRAIN PASS' $(THROUGHPUT_DIR)/fault/drain_limit.log
	@echo "drain-fault: both faults were found"
