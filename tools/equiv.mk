# Equivalence of a layout netlist to the RTL

EQUIV_TOOL ?= eqcheck
EQUIV_STAGE ?= 5_place
EQUIV_BUDGET_S ?= 1800
EQUIV_DIR := $(BUILD)/equiv
EQUIV_CLOCKS := core_clk, rx_fclk0, rx_fclk1, ring_clk
EQUIV_RESETS := core_rst_n: 0, rx0_rst_n: 0, rx1_rst_n: 0, ring_rst_n: 0

# Kit and register file libraries, as the flow reads them
equiv_libraries = $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)

.PHONY: equiv

# Write the stage's netlist and its copy without the scan outputs.
$(EQUIV_DIR)/$(EQUIV_STAGE).v: $(BUILD)/$(EQUIV_STAGE).odb flow/netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	NETLIST_STAGE=$(EQUIV_STAGE) EQUIV_NETLIST=$@ $(layout_command) flow/netlist.tcl 2>&1 | tee $(LOGS)/$(EQUIV_STAGE)_netlist.log

# Write the reference from the RTL without the scan outputs, which the RTL ties low.
$(EQUIV_DIR)/ref.v: $(RTL_FILES) flow/settings.tcl
	@mkdir -p $(@D) $(LOGS)
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(equiv_libraries)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/findings.txt -o $@ $(RTL_FILES) 2>&1 | tee $(LOGS)/equiv_ref.log

# The reference holds x as the default of a few parallel selects, so x is a don't care.
# The check reads its inputs below its own folder, which must be the real build folder.
$(EQUIV_DIR)/$(EQUIV_STAGE).yaml: tools/equiv.mk flow/settings.tcl
	@mkdir -p $(@D)
	{ \
	echo "input_paths:"; \
	echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"; \
	echo "  - ['equiv/$(EQUIV_STAGE).v', 'equiv/ref.v.boxes']"; \
	echo "verilog_design1_top: $(DESIGN)"; \
	echo "verilog_design2_top: $(DESIGN)"; \
	echo "liberty_files: [$$(echo $(equiv_libraries) | sed 's/ /, /g')]"; \
	echo "mode: replace"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock: [$(EQUIV_CLOCKS)]"; \
	echo "reset: {$(EQUIV_RESETS)}"; \
	echo "reset_cycles: 6"; \
	echo "constants: {scan_en: 0}"; \
	echo "control_rule: off"; \
	echo "hints: ['synth/stages']"; \
	echo "threads: $(THREADS)"; \
	echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	echo "report_json: equiv/$(EQUIV_STAGE).json"; \
	echo "log_file: equiv/$(EQUIV_STAGE).log"; \
	} > $@

# Prove the stage's netlist equal to the RTL, the placed one unless EQUIV_STAGE names
# another. Only exit 0 passes.
equiv: $(EQUIV_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/ref.v $(EQUIV_DIR)/$(EQUIV_STAGE).yaml
	@start=$$(date +%s); \
	cd $$(realpath $(BUILD)) && $(EQUIV_TOOL) --config equiv/$(EQUIV_STAGE).yaml; status=$$?; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
