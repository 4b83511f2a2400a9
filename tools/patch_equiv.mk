# eqcheck of release 1.3's gated modules against release 1.1's

.PHONY: patch-equiv

PATCH_EQUIV_MODULES := tx_checkpoint tx_packer core_regs tx_lanes
PATCH_EQUIV_DIR := $(BUILD)/patch_equiv
PATCH_EQUIV_BUDGET_S ?= 900

ifeq ($(GRADE),1600_lp)
PATCH_EQUIV_BASE := build/$(DESIGN)_$(firstword $(subst _, ,$(GRADE)))/src/rtl
PATCH_EQUIV_SHARED := clock_gate.sv clock_inverter.sv synchronizer.sv

# eqcheck compares a netlist with a reference, so the patched module is synthesized and
# release 1.1's is written as the reference. The reference gets the patch's scan_en input,
# unused, because eqcheck refuses ports that only one side has.
$(PATCH_EQUIV_DIR)/in/%_ref.v: $(BUILD)/sources.stamp tools/patch_equiv.mk
	$(MAKE) --no-print-directory GRADE=$(firstword $(subst _, ,$(GRADE))) grade-sources
	@mkdir -p $(@D) $(PATCH_EQUIV_DIR)/base $(LOGS)
	sed '/^  input  logic *rst_n,$$/a\  input  logic        scan_en,' $(PATCH_EQUIV_BASE)/$*.sv > $(PATCH_EQUIV_DIR)/base/$*.sv
	$(SYNTH_TOOL) ref --top $* $(addprefix --lib ,$(equiv_libraries)) --ignore-assertions \
		--findings $(@D)/$*_findings.txt -o $@ $(PATCH_EQUIV_DIR)/base/$*.sv \
		$(addprefix $(PATCH_EQUIV_BASE)/,$(PATCH_EQUIV_SHARED)) 2>&1 | tee $(LOGS)/patch_equiv_$*_ref.log

$(PATCH_EQUIV_DIR)/in/%_net.v: $(BUILD)/sources.stamp tools/patch_equiv.mk
	@mkdir -p $(@D) $(LOGS)
	$(SYNTH_TOOL) --top $* $(addprefix --lib ,$(equiv_libraries)) --threads $(THREADS) --same-polarity \
		--stages $(@D)/$*_stages -o $@ $(SOURCE_DIR)rtl/$*.sv \
		$(addprefix $(SOURCE_DIR)rtl/,$(PATCH_EQUIV_SHARED)) 2>&1 | tee $(LOGS)/patch_equiv_$*_net.log

# The broken copy gates later_beats on sending alone and must be found different.
$(PATCH_EQUIV_DIR)/in/broken_net.v: $(BUILD)/sources.stamp tools/patch_equiv.mk
	@mkdir -p $(PATCH_EQUIV_DIR)/broken $(LOGS)
	sed 's/(sending | start_free)/(sending)/' $(SOURCE_DIR)rtl/tx_lanes.sv > $(PATCH_EQUIV_DIR)/broken/tx_lanes.sv
	$(SYNTH_TOOL) --top tx_lanes $(addprefix --lib ,$(equiv_libraries)) --threads $(THREADS) --same-polarity \
		--stages $(@D)/broken_stages -o $@ $(PATCH_EQUIV_DIR)/broken/tx_lanes.sv \
		$(addprefix $(SOURCE_DIR)rtl/,$(PATCH_EQUIV_SHARED)) 2>&1 | tee $(LOGS)/patch_equiv_broken_net.log

# Registers are free, since later_beats holds other values between flits. In mode replace
# every power-up of the patched module, after two cycles of reset, must act as some power-up
# of release 1.1's.
patch_equiv_job = { \
	echo "input_paths:"; \
	echo "  - ['in/$(1)_ref.v', 'in/$(1)_ref.v.boxes']"; \
	echo "  - ['in/$(2)_net.v', 'in/$(1)_ref.v.boxes']"; \
	echo "verilog_design1_top: $(1)"; \
	echo "verilog_design2_top: $(1)"; \
	echo "liberty_files: [$$(echo $(equiv_libraries) | sed 's/ /, /g')]"; \
	echo "registers: free"; \
	echo "mode: replace"; \
	echo "reset: {rst_n: 0}"; \
	echo "reset_cycles: 2"; \
	echo "coarse_cells: true"; \
	echo "golden_x: free"; \
	echo "clock: [clk]"; \
	echo "constants: {scan_en: 0}"; \
	echo "hints: ['in/$(2)_stages']"; \
	echo "threads: $(THREADS)"; \
	echo "budget_wall_s: $(PATCH_EQUIV_BUDGET_S)"; \
	echo "report_json: $(2).json"; \
	echo "log_file: $(2).log"; \
	} > $(PATCH_EQUIV_DIR)/$(2).yaml

# Only exit 0 proves a module, and only exit 1 passes the broken copy.
patch-equiv: $(foreach module,$(PATCH_EQUIV_MODULES),$(PATCH_EQUIV_DIR)/in/$(module)_ref.v $(PATCH_EQUIV_DIR)/in/$(module)_net.v) \
		$(PATCH_EQUIV_DIR)/in/broken_net.v
	@$(call patch_equiv_job,tx_lanes,broken)
	@cd $$(realpath $(PATCH_EQUIV_DIR)) && start=$$(date +%s); \
	eqcheck --config broken.yaml > broken.out 2>&1; status=$$?; \
	echo "patch-equiv: broken tx_lanes exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 1 || { tail -n 3 broken.out; echo "patch-equiv: the broken copy was not found different"; exit 1; }
	@failed=0; for module in $(PATCH_EQUIV_MODULES); do \
		$(call patch_equiv_job,$${module},$${module}); \
		( cd $$(realpath $(PATCH_EQUIV_DIR)) && start=$$(date +%s); \
		eqcheck --config $$module.yaml > $$module.out 2>&1; status=$$?; \
		echo "patch-equiv: $$module exit $$status after $$(( $$(date +%s) - start )) s"; \
		grep -h "Verdict" $$module.out | sed 's/.*\] //' | cut -c1-160; exit $$status ) || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "patch-equiv: not every module was proved"; exit 1; }
	@echo "patch-equiv: all $(words $(PATCH_EQUIV_MODULES)) modules proved"
else
patch-equiv:
	@echo "patch-equiv: the patch belongs to GRADE=1600_lp"; exit 1
endif
