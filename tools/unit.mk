# Unit testbench of the transmit checkpoint table in Poppy

UNIT_DIR := $(BUILD)/unit
CHECKPOINT_UNIT_BENCH := tests/unit/tx_checkpoint_tb.sv
CHECKPOINT_UNIT_RTL := $(SOURCE_DIR)rtl/tx_checkpoint.sv
CHECKPOINT_UNIT_GATE := $(SOURCE_DIR)rtl/clock_gate.sv

# Entries whose gate clock the self-test holds at 0, one mutant each
CHECKPOINT_UNIT_MUTANTS := 51 0 63

# Sources beside the table: the clock gate and its kit cells where the table has gated
# entries, and the scan_en port where it has one. Expanded when the recipe runs, after the
# grade's sources are written.
checkpoint_unit_cells = $(sort $(foreach cell,$(shell grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[RLS]*\b' $(CHECKPOINT_UNIT_GATE)),\
	$(shell grep -l "^module $(cell) " $(SIM_CELL_DIR)/*.v)))
checkpoint_unit_support = $(if $(shell grep -l '\bclock_gate\b' $(CHECKPOINT_UNIT_RTL)),$(checkpoint_unit_cells) $(CHECKPOINT_UNIT_GATE)) \
	$(if $(shell grep -l '\bscan_en\b' $(CHECKPOINT_UNIT_RTL)),+define+CHECKPOINT_SCAN_EN)

# Run the bench on table $(1) with log $(2) and the options $(3); the status is the simulator's.
checkpoint_unit_run = poppy sim --timescale 1ns/1ps --seed $(SIM_SEED) $(3) $(checkpoint_unit_support) $(1) \
	$(CHECKPOINT_UNIT_BENCH) --top tx_checkpoint_tb +seed=$(SIM_SEED) > $(2) 2>&1

.PHONY: checkpoint-unit checkpoint-unit-selftest

checkpoint-unit: $(CHECKPOINT_UNIT_RTL) $(CHECKPOINT_UNIT_BENCH)
	@mkdir -p $(UNIT_DIR)
	@echo "checkpoint-unit: $(CHECKPOINT_UNIT_RTL)"
	@start=$$(date +%s.%N); \
	$(call checkpoint_unit_run,$(CHECKPOINT_UNIT_RTL),$(UNIT_DIR)/checkpoint.log); status=$$?; \
	grep '^checkpoint unit: ' $(UNIT_DIR)/checkpoint.log; \
	printf 'checkpoint-unit: exit %d after %.1f s, %s\n' $$status $$(echo "$$(date +%s.%N) - $$start" | bc) "$$(tail -n 1 $(UNIT_DIR)/checkpoint.log)"; \
	test $$status -eq 0 && tail -n 1 $(UNIT_DIR)/checkpoint.log | grep -qx 'CHECKPOINT UNIT PASS'

# Each mutant holds one entry's gate clock at 0, so that entry is never written. The table's
# own assertions are turned off, so the bench's checks alone must find it, in four states and
# from a random start. The self-test passes only if every run fails on that entry's rewind point.
checkpoint-unit-selftest: $(CHECKPOINT_UNIT_RTL) $(CHECKPOINT_UNIT_BENCH)
	@mkdir -p $(UNIT_DIR)
	@grep -q '^ *\.clk *(clk),' $(CHECKPOINT_UNIT_RTL) && grep -q '\bclock_gate\b' $(CHECKPOINT_UNIT_RTL) || \
		{ echo "checkpoint-unit-selftest: no gated entries in $(CHECKPOINT_UNIT_RTL) (release 1.3 has them, GRADE=1600_lp)"; exit 1; }
	@caught=0; missed=0; \
	for entry in $(CHECKPOINT_UNIT_MUTANTS); do \
		mutant=$(UNIT_DIR)/tx_checkpoint_entry$$entry.sv; \
		sed "s/^\( *\.clk *\)(clk),/\1((e == $$entry) ? 1'b0 : clk),/" $(CHECKPOINT_UNIT_RTL) > $$mutant; \
		grep -q "(e == $$entry) ? 1'b0 : clk" $$mutant || { echo "checkpoint-unit-selftest: entry $$entry not mutated"; exit 1; }; \
		for mode in four-state random; do \
			options="+no_rtl_asserts"; \
			test $$mode = random && options="$$options --two-state=random:$(SIM_SEED) --two-state-module tx_checkpoint"; \
			log=$(UNIT_DIR)/mutant_entry$${entry}_$$mode.log; \
			start=$$(date +%s.%N); \
			$(call checkpoint_unit_run,$$mutant,$$log,$$options); status=$$?; \
			seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
			first=$$(grep -m 1 "rewind_pos .*head entry $$entry\b" $$log); \
			if [ $$status -ne 0 ] && grep -q '^CHECKPOINT UNIT FAIL' $$log && [ -n "$$first" ]; then \
				caught=$$((caught + 1)); printf 'entry %-3s %-10s caught  %5.1f s  %s\n' $$entry $$mode $$seconds "$${first#checkpoint unit: }"; \
			else \
				missed=$$((missed + 1)); printf 'entry %-3s %-10s MISSED  %5.1f s  exit %d, %s\n' $$entry $$mode $$seconds $$status "$$(tail -n 1 $$log)"; \
			fi; \
		done; \
	done; \
	echo "checkpoint-unit-selftest: $$caught mutant runs caught, $$missed missed"; \
	test $$missed -eq 0
