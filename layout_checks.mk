# Layout figures against the specification's limits

LAYOUT_DB ?= $(BUILD)/9_final.odb

.PHONY: layout-checks layout-checks-selftest

# Measure the final layout on extracted wires. The script exits 1 on any miss.
layout-checks: $(LAYOUT_DB)
	@mkdir -p $(LOGS)
	LAYOUT_DB=$(LAYOUT_DB) $(layout_command) scripts/measure_layout.tcl 2>&1 | tee $(LOGS)/layout_checks.log

# Show the checks failing on two bad inputs: the clock tree database, which has no routes, and
# the final layout against limits that no figure can meet. It passes only if both runs fail.
layout-checks-selftest: $(BUILD)/6_cts.odb $(BUILD)/9_final.odb
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "selftest: measuring $(BUILD)/6_cts.odb, which has no routes"
	if LAYOUT_DB=$(BUILD)/6_cts.odb LAYOUT_FIGURES=$(BUILD)/reports/layout_figures_unrouted.txt \
		$(layout_command) scripts/measure_layout.tcl > $(LOGS)/layout_checks_unrouted.log 2>&1; then \
		echo "selftest: FAIL, the checks passed on a database without routes"; exit 1; fi
	grep -E '^(FAIL|layout checks:)' $(LOGS)/layout_checks_unrouted.log
	grep -q '^FAIL routing' $(LOGS)/layout_checks_unrouted.log
	@echo "selftest: measuring $(BUILD)/9_final.odb against limits that no figure can meet"
	printf 'set %s\n' 'core_clk_insertion_limit -1' 'core_clk_skew_limit -1' 'rx_fclk_insertion_limit -1' \
		'tx_skew_limit -1' 'tx_window_slack_limit 1e6' 'rx_capture_slack_limit 1e6' \
		'slvt_share_limit_pct -1' 'utilization_limit_pct -1' > $(BUILD)/reports/layout_limits_unmet.tcl
	if LAYOUT_LIMITS=$(BUILD)/reports/layout_limits_unmet.tcl LAYOUT_FIGURES=$(BUILD)/reports/layout_figures_unmet.txt \
		$(layout_command) scripts/measure_layout.tcl > $(LOGS)/layout_checks_unmet.log 2>&1; then \
		echo "selftest: FAIL, the checks passed against limits that no figure can meet"; exit 1; fi
	grep -E '^(FAIL|PASS|layout checks:)' $(LOGS)/layout_checks_unmet.log
	grep -qE '^layout checks: 0 passed, [1-9][0-9]* failed$$' $(LOGS)/layout_checks_unmet.log
	! grep -q '^FAIL .* not measured' $(LOGS)/layout_checks_unmet.log
	@echo "selftest: passed, every check failed on a bad input"

.PHONY: paths

# Report the worst setup path at SS and hold path at FF into each clock, in both modes.
paths: $(LAYOUT_DB)
	@mkdir -p $(LOGS)
	for mode in func shift; do \
		LAYOUT_DB=$(LAYOUT_DB) PATHS_MODE=$$mode $(layout_command) scripts/report_paths.tcl \
			2>&1 | tee $(LOGS)/paths_$$mode.log || exit 1; \
	done

.PHONY: port-wires

# List every port with the wire to the cell at its other end, on extracted wires.
port-wires: $(LAYOUT_DB)
	@mkdir -p $(LOGS)
	LAYOUT_DB=$(LAYOUT_DB) $(layout_command) scripts/port_wires.tcl 2>&1 | tee $(LOGS)/port_wires.log

.PHONY: clock-insertion

# Measure the mean and spread of each clock's insertion on extracted wires. The script exits 1
# on a figure that it cannot measure.
clock-insertion: $(LAYOUT_DB)
	@mkdir -p $(LOGS)
	LAYOUT_DB=$(LAYOUT_DB) $(layout_command) scripts/clock_insertion.tcl 2>&1 | tee $(LOGS)/clock_insertion.log

.PHONY: failing-paths

# List every endpoint that fails setup at SS or hold at FF under this build's constraints, by
# cause. LAYOUT_DB may name another build's layout, such as release 1.1's under the grade's.
FAILING_PATHS := $(BUILD)/reports/failing_$(subst /,_,$(basename $(LAYOUT_DB)))
failing-paths: $(LAYOUT_DB) scripts/failing_paths.tcl scripts/group_paths.py
	@mkdir -p $(LOGS) $(BUILD)/reports
	LAYOUT_DB=$(LAYOUT_DB) PATHS_OUT=$(FAILING_PATHS).tsv $(layout_command) scripts/failing_paths.tcl \
		2>&1 | tee $(LOGS)/failing_paths.log
	python3 scripts/group_paths.py $(FAILING_PATHS).tsv | tee $(FAILING_PATHS).txt
