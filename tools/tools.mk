# Brocket-RDOQ tool settings

# Threads for each tool, kept low because the machine is shared
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CLOCK_GATE ?= ICGx2_ASAP7_75t_R
SYNTH_TOOL_FILES = $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Place and route
PNR = laypnr
PNR_FLAGS = -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
# Repair options of the router's own: hold repair that pads only the ends
# that miss its margin, and setup repair that changes only the cells of
# failing paths
PNR_HOLD_MISSED_ONLY := -hold_missed_only
PNR_SETUP_FEW_CELLS := -few_cells

# Simulation
SIM = poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# Equivalence
EQUIV = eqcheck
EQUIV_SCRIPT = tools/eqcheck.sh
EQUIV_BUDGET_S ?= 1800
EQUIV_TOOL_FILES = $(EQUIV_SCRIPT)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# Command lines used by the Makefile
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) $(SYNTH) $(SYNTH_SCRIPT)
EQUIV_RUN = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) bash $(EQUIV_SCRIPT)
TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION) $(SIM_VERSION) $(EQUIV_VERSION)

# Fail early where a tool is missing
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "tool-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tool-check: $(TOOL_VERSIONS)"

# Names of the equivalence targets after the checker
.PHONY: eqcheck eqcheck-synth
eqcheck: equiv
eqcheck-synth: equiv-synth

# Four-state simulation of the project's own checks
SIM_THREADS ?= 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)
SIM_TOP = --top
