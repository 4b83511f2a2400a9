# Scan shift and reset simulations in Poppy

NETSIM_TOOL ?= poppy
NETSIM_STAGE ?= 9_final
NETSIM_SEED ?= 1
NETSIM_DIR := $(BUILD)/netsim
NETSIM_NETLIST := $(NETSIM_DIR)/$(NETSIM_STAGE).v
NETSIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_MACROS := $(wildcard models/fakeregfile_*.v)
SCAN_REPORT := $(BUILD)/reports/scan_chains.txt

# Chains broken on purpose by the self-test: chain and stage, counted from scan_in
SCAN_BREAK_TIE := 7 300
SCAN_BREAK_SWAP := 1 400 2 400
RESET_X_SKIP ?= core_rst_n

netsim_command = $(NETSIM_TOOL) sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --seed $(NETSIM_SEED) \
	-f $(NETSIM_DIR)/cells.f $(NETSIM_MACROS)
netsim_period = $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_FILE)"))["clocks"] if c["port"] == "$(1)"))')

.PHONY: scan-sim scan-sim-selftest reset-x-sim reset-x-sim-selftest

# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions,
# so copies of the RVT models are made under their names. dff.v is left out because it
# models the RVT flops a second time.
$(NETSIM_DIR)/cells.f: $(wildcard $(NETSIM_CELL_DIR)/*.v)
	@mkdir -p $(NETSIM_DIR)/cells
	@models="$$(ls $(NETSIM_CELL_DIR)/asap7sc7p5t_*.v $(NETSIM_CELL_DIR)/empty.v)" || exit 1; \
	for model in $$models; do \
		echo $$model; \
		for flavour in L SL; do \
			copy=$(NETSIM_DIR)/cells/$$(basename $$model .v)_$$flavour.v; \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy || exit 1; \
			echo $$copy; \
		done; \
	done > $@.tmp && mv $@.tmp $@

# Write the stage's netlist with its scan chains.
$(NETSIM_NETLIST): $(BUILD)/$(NETSIM_STAGE).odb flow/netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	NETLIST_STAGE=$(NETSIM_STAGE) EQUIV_NETLIST=$(NETSIM_DIR)/$(NETSIM_STAGE)_noscan.v \
		$(layout_command) flow/netlist.tcl 2>&1 | tee $(LOGS)/$(NETSIM_STAGE)_netlist.log
	cp $(BUILD)/$(NETSIM_STAGE).v $@

# Trace every chain through the netlist and check it against the chain report. A missing
# report is left to the script, which fails on it.
$(NETSIM_DIR)/chains.txt: $(NETSIM_NETLIST) $(wildcard $(SCAN_REPORT)) scripts/scan_chain_table.py
	python3 scripts/scan_chain_table.py $(SCAN_REPORT) $(NETSIM_NETLIST) $@

# Shift netlist $(1) with the log in $(2); the status is the simulator's.
scan_shift = $(netsim_command) $(1) tb/scan_shift_tb.sv --top scan_shift_tb \
	+chains=$(NETSIM_DIR)/chains.txt 2>&1 | tee $(2)

scan-sim: $(NETSIM_DIR)/chains.txt $(NETSIM_DIR)/cells.f
	@start=$$(date +%s); \
	$(call scan_shift,$(NETSIM_NETLIST),$(NETSIM_DIR)/scan_sim.log); status=$$?; \
	chains=$$(wc -l < $(NETSIM_DIR)/chains.txt); \
	echo "scan-sim: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q "^$$chains passed, 0 failed$$" $(NETSIM_DIR)/scan_sim.log

# Break a copy named $(1) with the arguments $(2) of scripts/break_scan_chain.sh and shift it.
# Exactly the chains $(3) must fail, and the run must reach its closing line.
define scan_break
	@echo "== $(1): $(2)"; \
	scripts/break_scan_chain.sh $(NETSIM_NETLIST) $(SCAN_REPORT) $(NETSIM_DIR)/$(1).v $(2) || exit 1; \
	$(call scan_shift,$(NETSIM_DIR)/$(1).v,$(NETSIM_DIR)/$(1).log); status=$$?; \
	failing=$$(sed -n 's/^chain *\([0-9]*\) .* FAIL .*/\1/p' $(NETSIM_DIR)/$(1).log | sort -n | xargs); \
	if [ $$status -ne 0 ] && grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(NETSIM_DIR)/$(1).log \
			&& [ "$$failing" = "$(3)" ]; then \
		echo "$(1): failed as it must, on chains $$failing"; \
	else \
		echo "$(1): NOT caught (exit $$status, failing chains: $${failing:-none}, expected $(3))"; \
		exit 1; \
	fi
endef

scan-sim-selftest: $(NETSIM_DIR)/chains.txt $(NETSIM_DIR)/cells.f scripts/break_scan_chain.sh
	$(call scan_break,scan_tie,tie $(SCAN_BREAK_TIE),$(word 1,$(SCAN_BREAK_TIE)))
	$(call scan_break,scan_swap,swap $(SCAN_BREAK_SWAP),$(sort $(word 1,$(SCAN_BREAK_SWAP)) $(word 3,$(SCAN_BREAK_SWAP))))
	@echo "scan-sim-selftest: both broken netlists caught"

# Reset design $(1) from unknown state with the log in $(2) and plusargs $(3).
reset_x = $(netsim_command) $(1) tb/reset_x_tb.sv --top reset_x_tb \
	+period_ns=$(call netsim_period,core_clk) +ring_period_ns=$(call netsim_period,ring_clk) $(3) \
	2>&1 | tee $(2)

# The RTL and the netlist both run, and either failing fails the target.
reset-x-sim: $(NETSIM_DIR)/cells.f $(NETSIM_NETLIST)
	@failed=0; \
	echo "== RTL"; \
	$(call reset_x,$(RTL_FILES),$(NETSIM_DIR)/reset_x_rtl.log) || failed=$$((failed + 1)); \
	echo "== netlist $(NETSIM_STAGE)"; \
	$(call reset_x,$(NETSIM_NETLIST),$(NETSIM_DIR)/reset_x_netlist.log) || failed=$$((failed + 1)); \
	echo "reset-x-sim: $$((2 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Skipping a reset must leave more control outputs unknown than the normal run does.
reset-x-sim-selftest: $(NETSIM_DIR)/cells.f
	@echo "== RTL, every reset"; \
	$(call reset_x,$(RTL_FILES),$(NETSIM_DIR)/reset_x_normal.log) >/dev/null; \
	normal=$$(sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/\1/p' $(NETSIM_DIR)/reset_x_normal.log); \
	echo "$${normal:-no closing line} unknown with every reset asserted"; \
	echo "== RTL, $(RESET_X_SKIP) never asserted"; \
	$(call reset_x,$(RTL_FILES),$(NETSIM_DIR)/reset_x_skip.log,+skip_reset=$(RESET_X_SKIP)); status=$$?; \
	skipped=$$(sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/\1/p' $(NETSIM_DIR)/reset_x_skip.log); \
	if [ -n "$$normal" ] && [ -n "$$skipped" ] && [ $$status -ne 0 ] && [ $$skipped -gt $$normal ]; then \
		echo "reset-x-sim-selftest: caught, $$skipped unknown against $$normal"; \
	else \
		echo "reset-x-sim-selftest: NOT caught (exit $$status, $${skipped:-no closing line} unknown against $${normal:-none})"; \
		exit 1; \
	fi
