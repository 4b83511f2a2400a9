# Power of a layout stage on the workload in Poppy and laypnr

POWER_STAGE ?= 5_place
POWER_WIRES ?= auto
POWER_RUN ?= +test=workload
POWER_SEED ?= 1
POWER_DIR := $(BUILD)/power
POWER_NETLIST := $(POWER_DIR)/$(POWER_STAGE).v
POWER_SIM_DIR := $(POWER_DIR)/$(POWER_STAGE)_sim
POWER_ACTIVITY := $(POWER_DIR)/$(POWER_STAGE).saif
POWER_REPORT := $(POWER_DIR)/$(POWER_STAGE)$(if $(filter-out auto,$(POWER_WIRES)),_$(POWER_WIRES)).rpt
POWER_MACROS := $(wildcard $(SOURCE_DIR)models/fakeregfile_*.v)

# The harness names the bench's top lzc_tb, under which the bench's own lzc_tb lies.
POWER_SCOPE := lzc_tb/lzc_tb/dut

.PHONY: flow-power flow-power-ports

# Write the stage's netlist with its scan chains, which the bench holds still through scan_en.
$(POWER_NETLIST): $(BUILD)/$(POWER_STAGE).odb flow/netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	NETLIST_STAGE=$(POWER_STAGE) EQUIV_NETLIST=$(POWER_DIR)/$(POWER_STAGE)_noscan.v \
		$(layout_command) flow/netlist.tcl > $(LOGS)/$(POWER_STAGE)_power_netlist.log 2>&1 \
		|| { tail -20 $(LOGS)/$(POWER_STAGE)_power_netlist.log; exit 1; }
	cp $(BUILD)/$(POWER_STAGE).v $@

# Build the bench around the netlist with zero-delay cell models. Every net is traced.
$(POWER_SIM_DIR)/power_sim: $(NETSIM_DIR)/cells.f $(POWER_NETLIST) $(POWER_MACROS) $(SIM_BENCH) tools/power_saif.cpp
	@mkdir -p $(@D)
	{ cat $(NETSIM_DIR)/cells.f; printf '%s\n' $(POWER_MACROS) $(POWER_NETLIST) $(SIM_BENCH); } > $(@D)/files.f
	@start=$$(date +%s); \
	poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		--top-module lzc_tb --prefix Vpower -Mdir $(@D) -o power_sim -j $(THREADS) \
		--output-groups $(THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		-f $(@D)/files.f $(abspath tools/power_saif.cpp) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }; \
	echo "power: bench built in $$(( $$(date +%s) - start )) s"

# Run the workload at the grade's core clock. The run must pass, or its activity is not kept.
$(POWER_ACTIVITY): $(POWER_SIM_DIR)/power_sim
	@start=$$(date +%s); \
	$< $(POWER_RUN) +period_ns=$(SIM_PERIOD) +verilator+seed+$(POWER_SEED) +saif=$@.tmp \
		> $(POWER_DIR)/$(POWER_STAGE)_sim.log 2>&1; status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_DIR)/$(POWER_STAGE)_sim.log | tail -1); \
	echo "power: workload $${verdict:-no verdict} (exit $$status) in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && test "$$verdict" = "BENCH PASS" && mv $@.tmp $@

flow-power: $(POWER_ACTIVITY) flow/power.tcl $(FLOW_COMMON)
	@start=$$(date +%s); \
	POWER_STAGE=$(POWER_STAGE) POWER_WIRES=$(POWER_WIRES) POWER_ACTIVITY=$(POWER_ACTIVITY) \
		POWER_SCOPE=$(POWER_SCOPE) POWER_REPORT=$(POWER_REPORT) \
		$(layout_command) flow/power.tcl 2>&1 | grep -v STA-1212 > $(LOGS)/$(POWER_STAGE)_power.log; status=$$?; \
	grep -E '^power:' $(LOGS)/$(POWER_STAGE)_power.log; \
	test -f $(POWER_REPORT) && sed -n '/^figure/,/^without/p' $(POWER_REPORT); \
	echo "power: report in $$(( $$(date +%s) - start )) s, $(POWER_REPORT)"; \
	exit $$status

# The same figures from the RTL run's value dump, which the layout tool plays through the
# stage's netlist from the ports in about a minute.
flow-power-ports: $(SIM_DUMP) flow/power.tcl $(FLOW_COMMON)
	@mkdir -p $(POWER_DIR) $(LOGS)
	@start=$$(date +%s); \
	POWER_STAGE=$(POWER_STAGE) POWER_WIRES=$(POWER_WIRES) POWER_ACTIVITY=$(SIM_DUMP) \
		POWER_SCOPE=lzc_tb/dut POWER_REPORT=$(POWER_DIR)/$(POWER_STAGE)_ports.rpt \
		$(layout_command) flow/power.tcl 2>&1 | grep -v STA-1212 > $(LOGS)/$(POWER_STAGE)_power_ports.log; status=$$?; \
	grep -E '^power:' $(LOGS)/$(POWER_STAGE)_power_ports.log; \
	test -f $(POWER_DIR)/$(POWER_STAGE)_ports.rpt && sed -n '/^figure/,/^without/p' $(POWER_DIR)/$(POWER_STAGE)_ports.rpt; \
	echo "power: report in $$(( $$(date +%s) - start )) s, $(POWER_DIR)/$(POWER_STAGE)_ports.rpt"; \
	exit $$status
