# Four-lane bench

# The runs come from the derivative's design file, and the bench is built on
# the RTL copy at four lanes with BENCH_LANES matching its LANES default.
FOUR_BENCH_DESIGN := designs/four_lane.json
FOUR_BENCH_DIR := build/four_lane/bench

.PHONY: four-lane-bench
four-lane-bench: four-lane-rtl
	@echo "== bench of the four-lane derivative"
	$(MAKE) --no-print-directory BENCH_DESIGN=$(FOUR_BENCH_DESIGN) BENCH_DIR=$(FOUR_BENCH_DIR) \
		BENCH_RTL_FILES="$(FOUR_RTL_FILES)" BENCH_DEFINES=BENCH_LANES=$(FOUR_LANES) bench
