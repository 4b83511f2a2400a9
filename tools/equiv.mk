# Equivalence of a layout netlist to the RTL

EQUIV_TOOL ?= eqcheck
EQUIV_STAGE ?= 5_place
EQUIV_BUDGET_S ?= 1800
EQUIV_DIR := $(BUILD)/equiv
EQUIV_FAULT_STAGE ?= 9_final
EQUIV_FAULT ?= eco1_hash_5_0
EQUIV_FAULT_BUDGET_S ?= 600
EQUIV_FAULT_NETLIST := $(EQUIV_DIR)/$(EQUIV_FAULT_STAGE)_fault
EQUIV_CONTROL_NETLIST := $(EQUIV_DIR)/$(EQUIV_FAULT_STAGE)_control
EQUIV_MODE ?= replace
EQUIV_CLOCKS := core_clk, rx_fclk0, rx_fclk1, ring_clk
EQUIV_RESETS := core_rst_n: 0, rx0_rst_n: 0, rx1_rst_n: 0, ring_rst_n: 0

# Kit and register file libraries, as the flow reads them
equiv_libraries = $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)

.PHONY: equiv equiv-fault

# Write the stage's netlist and its copy without the scan outputs.
$(EQUIV_DIR)/%.v: $(BUILD)/%.odb flow/netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	NETLIST_STAGE=$* EQUIV_NETLIST=$@ $(layout_command) flow/netlist.tcl 2>&1 | tee $(LOGS)/$*_netlist.log

# Write the reference from the RTL without the scan outputs, which the RTL ties low.
$(EQUIV_DIR)/ref.v: $(RTL_FILES) flow/settings.tcl
	@mkdir -p $(@D) $(LOGS)
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(equiv_libraries)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/findings.txt -o $@ $(RTL_FILES) 2>&1 | tee $(LOGS)/equiv_ref.log

# The reference holds x as the default of a few parallel selects, so x is a don't care.
# The check reads its inputs below its own folder, which must be the real build folder.
$(EQUIV_DIR)/%.yaml: tools/equiv.mk flow/settings.tcl
	@mkdir -p $(@D)
	{ \
	echo "input_paths:"; \
	echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"; \
	echo "  - ['equiv/$*.v', 'equiv/ref.v.boxes']"; \
	echo "verilog_design1_top: $(DESIGN)"; \
	echo "verilog_design2_top: $(DESIGN)"; \
	echo "liberty_files: [$$(echo $(equiv_libraries) | sed 's/ /, /g')]"; \
	echo "mode: $(EQUIV_MODE)"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock: [$(EQUIV_CLOCKS)]"; \
	$(if $(filter settled,$(EQUIV_MODE)),,echo "reset: {$(EQUIV_RESETS)}"; echo "reset_cycles: 6";) \
	$(if $(EQUIV_TRACE),echo "trace_vcd: equiv/$*.vcd";) \
	echo "constants: {scan_en: 0}"; \
	echo "control_rule: off"; \
	echo "hints: ['synth/stages']"; \
	echo "threads: $(THREADS)"; \
	echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	echo "report_json: equiv/$*.json"; \
	echo "log_file: equiv/$*.log"; \
	} > $@

# Prove the stage's netlist equal to the RTL, the placed one unless EQUIV_STAGE names
# another. Only exit 0 passes.
equiv: $(EQUIV_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/ref.v $(EQUIV_DIR)/$(EQUIV_STAGE).yaml
	@start=$$(date +%s); \
	cd $$(realpath $(BUILD)) && $(EQUIV_TOOL) --config equiv/$(EQUIV_STAGE).yaml; status=$$?; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Copy the final netlist with one gate of the ECO swapped between XOR2 and XNOR2, and copy it
# unchanged as the control. The copies are written on every run, so that the fault is always
# the gate that EQUIV_FAULT names.
$(EQUIV_FAULT_NETLIST).v: $(EQUIV_DIR)/$(EQUIV_FAULT_STAGE).v scripts/fault_netlist.py FORCE
	python3 scripts/fault_netlist.py $< $@ $(EQUIV_FAULT)

$(EQUIV_CONTROL_NETLIST).v: $(EQUIV_DIR)/$(EQUIV_FAULT_STAGE).v FORCE
	cp $< $@

# Both copies are judged in mode settled, from any start state once a few ticks have passed,
# which needs no reset. In mode replace the faults ended with no answer after 1,800 s.
$(EQUIV_FAULT_NETLIST).yaml $(EQUIV_CONTROL_NETLIST).yaml: EQUIV_BUDGET_S = $(EQUIV_FAULT_BUDGET_S)
$(EQUIV_FAULT_NETLIST).yaml $(EQUIV_CONTROL_NETLIST).yaml: EQUIV_MODE = settled
$(EQUIV_FAULT_NETLIST).yaml: EQUIV_TRACE = 1

FORCE:

# Pass only if the control is proved (exit 0) and the faulty copy is found different (exit 1)
# at a named point.
define equiv_fault_verdict
import json, sys

control, control_status, fault, fault_status = sys.argv[1], int(sys.argv[2]), sys.argv[3], int(sys.argv[4])
reports = {}
for name, path in (("control", control), ("fault", fault)):
    try:
        reports[name] = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"equiv-fault: FAIL, no report of the {name} ({error})")
    print(f"equiv-fault: {name}: {reports[name].get('verdict')}: {reports[name].get('why') or 'no reason given'}")
differences = reports["fault"].get("comparison", {}).get("differences", [])
for difference in differences:
    print(f"equiv-fault: golden {difference['golden']} and candidate {difference['candidate']}"
          f" differ in frame {difference['frames']}, witness {'complete' if difference.get('witness_complete') else 'incomplete'}")
if control_status != 0 or reports["control"].get("verdict") != "EQUIVALENT":
    sys.exit(f"equiv-fault: FAIL, the unchanged copy was not proved (exit {control_status})")
if fault_status != 1 or reports["fault"].get("verdict") != "NOT-EQUIVALENT" or not differences:
    sys.exit(f"equiv-fault: FAIL, exit {fault_status} and {len(differences)} differences on the faulty copy")
print(f"equiv-fault: passed, the unchanged copy proved and the faulty copy found different at {len(differences)} points")
endef
export equiv_fault_verdict

# Show the check failing with a counterexample on the faulty copy, beside a proof of the
# unchanged one. No answer (exit 2), an error, or a proof of the fault fails the target.
equiv-fault: $(EQUIV_FAULT_NETLIST).v $(EQUIV_CONTROL_NETLIST).v $(EQUIV_DIR)/ref.v \
		$(EQUIV_FAULT_NETLIST).yaml $(EQUIV_CONTROL_NETLIST).yaml
	@start=$$(date +%s); \
	cd $$(realpath $(BUILD)) && rm -f equiv/$(notdir $(EQUIV_FAULT_NETLIST)).json equiv/$(notdir $(EQUIV_CONTROL_NETLIST)).json && \
	{ $(EQUIV_TOOL) --config equiv/$(notdir $(EQUIV_CONTROL_NETLIST)).yaml; control=$$?; \
	echo "equiv-fault: control exit $$control after $$(( $$(date +%s) - start )) s"; \
	$(EQUIV_TOOL) --config equiv/$(notdir $(EQUIV_FAULT_NETLIST)).yaml; fault=$$?; \
	echo "equiv-fault: fault exit $$fault after $$(( $$(date +%s) - start )) s"; \
	python3 -c "$$equiv_fault_verdict" equiv/$(notdir $(EQUIV_CONTROL_NETLIST)).json $$control \
		equiv/$(notdir $(EQUIV_FAULT_NETLIST)).json $$fault; }
