# Sign-off of every configuration, side by side

# make signoff first builds the RTL copies and the netlists of all five
# configurations, then runs their layouts, sign-off runs and own checks as
# units of a parallel make. A unit starts once the units that it reads are
# done, and at most SIGNOFF_UNITS run at once. Each layout stage keeps the
# thread count that its stamp holds, so the layouts rebuild as they were
# whatever the order.
#
# A whole sign-off run on all 15 cores peaked at 31 GB, and two runs at 7
# cores each, side by side, took all 47 GB of the machine until one was
# killed. The sign-off runs so go in one lane, each after the one before
# it, on every core, while layouts and own checks run beside them.
SIGNOFF_UNITS ?= 3
SCHEDULE_DIR := build/signoff/schedule

# Sign-off lane, in the order in which the layouts are ready
schedule_lane_four := base
schedule_lane_final := four
schedule_lane_recovered := final
schedule_lane_grade := recovered

# Each unit's makes run their own targets one at a time, as they do alone
SCHEDULE_MAKE = $(MAKE) --no-print-directory -j1

# Layouts, each after the layouts that it reads
SCHEDULE_LAYOUTS := base final grade four recovered
schedule_layout_base := $(SCHEDULE_MAKE) base-recovered-layout
schedule_layout_final := $(SCHEDULE_MAKE) final-recovered-layout
schedule_layout_grade := $(SCHEDULE_MAKE) grade-layout
schedule_layout_four := $(SCHEDULE_MAKE) four-lane-layout
schedule_layout_recovered := $(SCHEDULE_MAKE) recovered-layout RECOVERED_START=
schedule_after_recovered := four

# Sign-off run and own checks of each configuration
# The grade's own checks compare its grid with the base's layout.
schedule_config_base := $(SIGNOFF_CONFIG)
schedule_config_final := $(SIGNOFF_FINAL_CONFIG)
schedule_config_grade := $(GRADE_CONFIG)
schedule_config_four := $(FOUR_CONFIG)
schedule_config_recovered := $(RECOVERED_CONFIG)
schedule_flags_base := $(SIGNOFF_FLAGS)
schedule_flags_final := $(FINAL_SIGNOFF_FLAGS)
schedule_flags_grade := $(GRADE_SIGNOFF_FLAGS)
schedule_flags_four := $(FOUR_SIGNOFF_FLAGS)
schedule_flags_recovered := $(RECOVERED_SIGNOFF_FLAGS)
schedule_checks_base := base-recovered-checks
schedule_checks_final := final-recovered-checks
schedule_checks_grade := grade-checks
schedule_checks_four := four-lane-checks
schedule_checks_recovered := recovered-checks
schedule_checks_after_grade := base

# Command of a check
schedule_command = $(SCHEDULE_MAKE) $(1)

# Time a command into the schedule's log, and fail as it does
# Arguments: name, command.
schedule_timed = start=$$(date +%s); status=0; $(2) || status=$$?; \
	echo "$(1) $$start $$(date +%s) $$status" >> $(SCHEDULE_DIR)/times.txt; [ $$status -eq 0 ]

# Run a check of a unit and note its failure
# Arguments: unit, check.
schedule_check = { $(call schedule_timed,$(2),$(call schedule_command,$(2))) || echo "$(2)" >> $(SCHEDULE_DIR)/$(1).failed; };

.PHONY: signoff-sources signoff-units $(addprefix schedule-layout-,$(SCHEDULE_LAYOUTS)) \
	$(addprefix schedule-signoff-,$(SCHEDULE_LAYOUTS)) $(addprefix schedule-checks-,$(SCHEDULE_LAYOUTS)) \
	schedule-balance

# Copies of the RTL, then every netlist, three at a time
signoff-sources:
	$(MAKE) --no-print-directory $(FINAL_RTL_STAMP) $(GRADE_RTL_STAMP) $(FOUR_RTL_STAMP)
	$(MAKE) --no-print-directory -j3 synth-fixed final-synth-fixed grade-synth four-lane-synth

define schedule_rules
schedule-layout-$(1): $(addprefix schedule-layout-,$(schedule_after_$(1)))
	@echo "== layout of $(1)"
	@mkdir -p $(SCHEDULE_DIR)
	@$$(call schedule_timed,layout-$(1),$$(schedule_layout_$(1)))

# Runs and checks note each failure and go on, so that every check runs
schedule-signoff-$(1): schedule-layout-$(1) $(addprefix schedule-signoff-,$(schedule_lane_$(1)))
	@echo "== sign-off of $(1)"
	@rm -f $(SCHEDULE_DIR)/$(1)-signoff.failed $(SCHEDULE_DIR)/$(1)-signoff.done
	@{ $$(call schedule_timed,signoff-$(1),$(SIGNOFF) run $$(schedule_config_$(1)) \
	    $$(schedule_flags_$(1))) || echo "signoff-$(1)" >> $(SCHEDULE_DIR)/$(1)-signoff.failed; }
	@touch $(SCHEDULE_DIR)/$(1)-signoff.done

schedule-checks-$(1): schedule-layout-$(1) $(addprefix schedule-layout-,$(schedule_checks_after_$(1)))
	@echo "== own checks of $(1)"
	@rm -f $(SCHEDULE_DIR)/$(1)-checks.failed $(SCHEDULE_DIR)/$(1)-checks.done
	@$$(foreach check,$$(schedule_checks_$(1)),$$(call schedule_check,$(1)-checks,$$(check)))
	@touch $(SCHEDULE_DIR)/$(1)-checks.done

endef
$(foreach layout,$(SCHEDULE_LAYOUTS),$(eval $(call schedule_rules,$(layout))))

# Clock balance of the base and final revisions, once both clock reports stand
schedule-balance: schedule-checks-base schedule-checks-final
	@rm -f $(SCHEDULE_DIR)/balance.failed $(SCHEDULE_DIR)/balance.done
	@$(call schedule_check,balance,revisions-balance)
	@touch $(SCHEDULE_DIR)/balance.done

SCHEDULE_UNITS := $(foreach layout,$(SCHEDULE_LAYOUTS),$(layout)-signoff $(layout)-checks) balance
signoff-units: $(foreach layout,$(SCHEDULE_LAYOUTS),schedule-signoff-$(layout) schedule-checks-$(layout)) \
	schedule-balance

# Expect the times report to fail on a line that it cannot read
.PHONY: schedule-times-fault
schedule-times-fault:
	mkdir -p build/signoff/schedule_fault
	printf 'layout-base 1798220000 1798221800 0\nsignoff-base 1798221800\n' > build/signoff/schedule_fault/times.txt
	! python3 scripts/schedule_times.py build/signoff/schedule_fault/times.txt | tee build/signoff/schedule_fault/report.log
	grep -q 'FAIL .*times.txt:2: 2 fields, expected 4' build/signoff/schedule_fault/report.log
	@echo "schedule-times-fault: the short line was found"
