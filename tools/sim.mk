# Testbench runs in Poppy and Verilator

SIM_BUILD := $(if $(SOURCE_DIR),$(BUILD)/sim,build/sim)
SIM_SEED ?= 1
SIM_THREADS ?= 4

# Design and bench files, the bench runs and the core clock period, from design.json
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
SIM_RTL := $(addprefix $(SOURCE_DIR),$(call design_field,"\n".join(d["files"])))
SIM_BENCH := $(addprefix $(SOURCE_DIR),$(call design_field,"\n".join(d["bench"]["files"])))
# A patched build takes the bench runs of its own design.json, which its sources stamp writes,
# so they are read when a recipe runs.
SIM_RUNS = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print("\n".join(a.replace(" ", ",") for a in d["bench"]["plusargs"]))')
SIM_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')

# Rule checks bound into the transmit units. They join the RTL runs here only, because the
# sign-off bench may not reach inside the design and its netlists have no such units.
SIM_RULES := $(SOURCE_DIR)tb/lzc_tx_rules.sv

# Models of the macros and of the kit cells that the RTL instantiates
SIM_MACROS := $(filter-out $(SIM_RTL),$(wildcard models/fakeregfile_*.v))
SIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS = $(sort $(shell grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[RLS]*\b' $(SIM_RTL)))
SIM_CELL_MODELS = $(sort $(foreach cell,$(SIM_CELLS),$(shell grep -l "^module $(cell) " $(SIM_CELL_DIR)/*.v)))

.PHONY: sim sim-poppy sim-random sim-verilator

sim: sim-poppy sim-random

$(SIM_BUILD)/files.f: design.json $(SIM_RTL) $(SIM_BENCH) $(SIM_RULES)
	@mkdir -p $(@D)
	@test -n "$(SIM_CELL_MODELS)" || { echo "no kit model found for $(SIM_CELLS)"; exit 1; }
	printf '%s\n' $(SIM_CELL_MODELS) $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) $(SIM_RULES) > $@

# Run every bench run once; $(1) is the log folder, $(2) the simulator command
# that takes the run's plusargs last. The verdict is the run's last BENCH line.
define sim_runs
	@mkdir -p $(1)
	@test -n "$(strip $(SIM_RUNS))" || { echo "no bench run in $(DESIGN_FILE)"; exit 1; }
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
		args="$${run//,/ } +period_ns=$(SIM_PERIOD)"; \
		name=$$(echo "$${run//+/}" | tr '=' '-'); \
		start=$$(date +%s.%N); \
		$(2) $$args > $(1)/$$name.log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$$name.log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
			passed=$$((passed + 1)); printf '%-28s pass  %6.2f s\n' $$name $$seconds; \
		else \
			failed=$$((failed + 1)); printf '%-28s FAIL  %6.2f s  %s\n' $$name $$seconds "$${verdict:-no verdict, exit $$status}"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

sim-poppy: $(SIM_BUILD)/files.f
	$(call sim_runs,$(SIM_BUILD)/poppy,poppy sim -f $(SIM_BUILD)/files.f --timescale 1ns/1ps --top lzc_tb --seed $(SIM_SEED) +seed=$(SIM_SEED))

# Every run again from a random start state of the design. SIM_SEED also goes to the bench as
# +seed, which changes its data.
sim-random: $(SIM_BUILD)/files.f
	$(call sim_runs,$(SIM_BUILD)/poppy-random,poppy sim -f $(SIM_BUILD)/files.f --timescale 1ns/1ps --top lzc_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) --two-state=random:$(SIM_SEED) --two-state-module lzc)

# Verilator, as the sign-off bench check builds it, with the model split into groups that
# compile side by side at light optimization; the runs must stay under 40 seconds together.
$(SIM_BUILD)/verilator/Vlzc_tb: $(SIM_BUILD)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--output-groups $(SIM_THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		-j $(SIM_THREADS) --top-module lzc_tb -Mdir $(@D) -f $(SIM_BUILD)/files.f \
		> $(SIM_BUILD)/verilator.log 2>&1 || { tail -20 $(SIM_BUILD)/verilator.log; exit 1; }

sim-verilator: $(SIM_BUILD)/verilator/Vlzc_tb
	@start=$$(date +%s.%N); \
	$(MAKE) --no-print-directory sim-verilator-runs; status=$$?; \
	total=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	printf 'all runs %.1f s (limit 40 s)\n' $$total; \
	test $$status -eq 0 && echo "$$total < 40" | bc | grep -q 1

.PHONY: sim-verilator-runs
sim-verilator-runs:
	$(call sim_runs,$(SIM_BUILD)/verilator,$(SIM_BUILD)/verilator/Vlzc_tb)

# The workload run with every signal of the design dumped, for the register load table
SIM_DUMP := $(SIM_BUILD)/workload.vcd

$(SIM_DUMP): $(SIM_BUILD)/files.f scripts/register_dump.sv
	poppy sim -f $(SIM_BUILD)/files.f scripts/register_dump.sv --timescale 1ns/1ps --top lzc_tb --top register_dump \
		--seed $(SIM_SEED) --threads $(SIM_THREADS) +vcd_arrays +register_vcd=$@ +test=workload +period_ns=$(SIM_PERIOD) \
		> $(SIM_BUILD)/workload_dump.log 2>&1 || { tail -20 $(SIM_BUILD)/workload_dump.log; exit 1; }
	@grep -qx 'BENCH PASS' $(SIM_BUILD)/workload_dump.log || { echo "workload run failed, see $(SIM_BUILD)/workload_dump.log"; rm -f $@; exit 1; }

# The sizes run at SIM_SEED, which also goes to the bench as +seed, with every signal of the
# design dumped, and the continuation trace of its periodic flits of TRACE_PERIOD bytes. A
# failing run still gives its trace, so only a run without a verdict stops here.
TRACE_PERIOD ?= 23
SIZES_DUMP := $(SIM_BUILD)/sizes_seed$(SIM_SEED).vcd
SIZES_TRACE := $(SIM_BUILD)/sizes_seed$(SIM_SEED)_period$(TRACE_PERIOD).txt

.PHONY: sizes-trace
sizes-trace: $(SIM_BUILD)/files.f scripts/register_dump.sv scripts/trace_periodic.py
	@echo "sizes-trace: sizes run, seed $(SIM_SEED), dump in $(SIZES_DUMP)"
	-poppy sim -f $(SIM_BUILD)/files.f scripts/register_dump.sv --timescale 1ns/1ps --top lzc_tb --top register_dump \
		--seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +register_vcd=$(SIZES_DUMP) \
		+test=sizes +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/sizes_dump.log 2>&1
	@grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/sizes_dump.log || { echo "sizes-trace: no verdict, see $(SIM_BUILD)/sizes_dump.log"; exit 1; }
	python3 scripts/trace_periodic.py --period $(TRACE_PERIOD) $(SIZES_DUMP) > $(SIZES_TRACE)
	@grep -E '^period ' $(SIZES_TRACE)
	@echo "sizes-trace: beats in $(SIZES_TRACE)"

# The sizes run once for each of SIZES_SEEDS, which go to the bench as +seed, in parallel, and
# a table of every figure and verdict by seed.
SIZES_SEEDS ?= $(shell seq 1 20)
SIZES_TABLE := $(SIM_BUILD)/sizes_seeds.tsv

.PHONY: sizes-seeds
sizes-seeds: $(SIM_BUILD)/files.f scripts/sizes_table.py
	@mkdir -p $(SIM_BUILD)/sizes_seeds
	@rm -f $(SIM_BUILD)/sizes_seeds/*.log
	printf '%s\n' $(SIZES_SEEDS) | xargs -P $(SIM_THREADS) -I{} sh -c 'poppy sim -f $(SIM_BUILD)/files.f \
		--timescale 1ns/1ps --top lzc_tb --seed {} +test=sizes +seed={} +period_ns=$(SIM_PERIOD) \
		> $(SIM_BUILD)/sizes_seeds/seed{}.log 2>&1; echo "EXIT $$?" >> $(SIM_BUILD)/sizes_seeds/seed{}.log'
	python3 scripts/sizes_table.py $(addprefix $(SIM_BUILD)/sizes_seeds/seed,$(addsuffix .log,$(SIZES_SEEDS))) > $(SIZES_TABLE)
	@echo "sizes-seeds: $(words $(SIZES_SEEDS)) seeds in $(SIZES_TABLE)"
