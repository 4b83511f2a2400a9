# Clock slew on the final layout

CLOCK_SLEW_DB ?= $(BUILD)/9_final.odb
CLOCK_SLEW_SDC := $(FUNC_SDC) $(SHIFT_SDC)

.PHONY: clock-slew clock-slew-selftest

# Measure every clock tree pin in both modes at SS, FF and TT. The script exits 1 on any miss.
clock-slew: $(CLOCK_SLEW_DB) $(CLOCK_SLEW_SDC)
	@mkdir -p $(LOGS)
	LAYOUT_DB=$(CLOCK_SLEW_DB) $(layout_command) scripts/measure_clock_slew.tcl 2>&1 | tee $(LOGS)/clock_slew.log

# Show the check failing on two bad inputs: the final layout against a limit below any real
# slew, and the clock tree database, which has no routes. It passes only if both runs fail.
clock-slew-selftest: $(BUILD)/6_cts.odb $(BUILD)/9_final.odb $(CLOCK_SLEW_SDC)
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "selftest: measuring $(BUILD)/9_final.odb against a limit of 1 ps"
	if CLOCK_SLEW_LIMIT=1 CLOCK_SLEW_FIGURES=$(BUILD)/reports/clock_slew_unmet.txt \
		$(layout_command) scripts/measure_clock_slew.tcl > $(LOGS)/clock_slew_unmet.log 2>&1; then \
		echo "selftest: FAIL, the check passed against a limit of 1 ps"; exit 1; fi
	grep -E '^(FAIL|PASS|clock slew checks:)' $(LOGS)/clock_slew_unmet.log
	grep -qE '^clock slew checks: 0 passed, [1-9][0-9]* failed$$' $(LOGS)/clock_slew_unmet.log
	! grep -q 'not measured' $(LOGS)/clock_slew_unmet.log
	@echo "selftest: measuring $(BUILD)/6_cts.odb, which has no routes"
	if LAYOUT_DB=$(BUILD)/6_cts.odb CLOCK_SLEW_FIGURES=$(BUILD)/reports/clock_slew_unrouted.txt \
		$(layout_command) scripts/measure_clock_slew.tcl > $(LOGS)/clock_slew_unrouted.log 2>&1; then \
		echo "selftest: FAIL, the check passed on a database without routes"; exit 1; fi
	grep -E '^(FAIL|clock slew checks:)' $(LOGS)/clock_slew_unrouted.log
	grep -q '^FAIL routing' $(LOGS)/clock_slew_unrouted.log
	@echo "selftest: passed, the check failed on both bad inputs"
