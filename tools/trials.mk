# Candidate organisations of release 1.6, each a set of defines of
# tests/trials/candidate_trials.patch over release 1.5's sources, run through sizes in the
# simulator at TRIAL_SEEDS

TRIAL_DIR := build/candidate_trials
TRIAL_SEEDS ?= $(shell seq 1 20)
TRIAL_JOBS ?= 4
TRIALS := \
  wrap:FIX_WRAP \
  flit_always:FIX_WRAP,FIXED64 \
  flit_displacing:FIX_WRAP,FIXED64,EXTRA_DISPLACE \
  flit_first_beat:FIX_WRAP,FIXED64,EXTRA_FREE,DEDUP,F64FIRST \
  flit_free:FIX_WRAP,FIXED64,EXTRA_FREE \
  last_copy:FIX_WRAP,STICKY \
  flit_free_last_copy:FIX_WRAP,FIXED64,STICKY,EXTRA_FREE,DEDUP \
  flit_free_unique_after:FIX_WRAP,FIXED64,EXTRA_FREE,DEDUP \
  flit_free_unique:FIX_WRAP,FIXED64,EXTRA_FREE,DEDUP2,XDUP \
  flit_free_unique_no_continuation:FIX_WRAP,FIXED64,EXTRA_FREE,DEDUP2,XDUP,NOCONTDEDUP \
  flit_and_1024_free_unique:FIX_WRAP,FIXED64,FIXED1024,EXTRA_FREE,DEDUP

.PHONY: candidate-trials
candidate-trials: tests/trials/candidate_trials.patch tests/trials/reads_monitor.sv tests/trials/beat_dump.sv \
		scripts/candidate_trials.sh scripts/trials_table.py scripts/prefix_count.py scripts/sizes_table.py
	scripts/candidate_trials.sh $(TRIAL_DIR)
	@for trial in $(TRIALS); do \
		name=$${trial%%:*}; defines=""; \
		for define in $$(echo $${trial#*:} | tr ',' ' '); do defines="$$defines +define+$$define"; done; \
		mkdir -p $(TRIAL_DIR)/$$name; \
		printf '%s\n' $(TRIAL_SEEDS) | xargs -P $(TRIAL_JOBS) -I{} sh -c "poppy sim -f $(TRIAL_DIR)/files.f \
			tests/trials/reads_monitor.sv $$defines --timescale 1ns/1ps --top lzc_tb --top reads_monitor --seed {} \
			+test=sizes +seed={} +period_ns=0.625 > $(TRIAL_DIR)/$$name/seed{}.log 2>&1; \
			echo \"EXIT \$$?\" >> $(TRIAL_DIR)/$$name/seed{}.log"; \
		python3 scripts/sizes_table.py $$(for seed in $(TRIAL_SEEDS); do echo $(TRIAL_DIR)/$$name/seed$$seed.log; done) \
			> $(TRIAL_DIR)/$$name.tsv || exit 1; \
		echo "candidate trials: $$name done"; \
	done
	python3 scripts/trials_table.py $(TRIAL_DIR) $(foreach trial,$(TRIALS),$(firstword $(subst :, ,$(trial)))) \
		| tee $(TRIAL_DIR)/summary.txt
	poppy sim -f $(TRIAL_DIR)/files.f tests/trials/beat_dump.sv +define+FIX_WRAP --timescale 1ns/1ps --top lzc_tb \
		--top beat_dump --seed 1 +test=sizes +seed=1 +period_ns=0.625 +beat_file=$(TRIAL_DIR)/beats.txt \
		> $(TRIAL_DIR)/beat_dump.log 2>&1
	@grep -qx 'BENCH PASS' $(TRIAL_DIR)/beat_dump.log || { echo "candidate trials: the dump run failed"; exit 1; }
	python3 scripts/prefix_count.py $(TRIAL_DIR)/beats.txt $(TRIAL_DIR)/src/rtl/tx_hash.sv | tee $(TRIAL_DIR)/prefix_count.txt

# Synthesize each trial's candidate stage alone at the slow corner, RVT, for its cells and
# registers; the chosen organisation is the release 1.6 RTL of the build's own sources.
TRIAL_COST_TRIALS := wrap flit_always flit_free last_copy flit_free_unique
TRIAL_COST_LIBS = $(addprefix --lib ,$(wildcard $(foreach kind,AO INVBUF OA SIMPLE SEQ,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_RVT_SS_nldm_2*.lib*)))

.PHONY: candidate-cost
candidate-cost: $(TRIAL_DIR)/files.f tests/trials/candidate_cost.sdc
	@mkdir -p $(TRIAL_DIR)/cost
	@for name in $(TRIAL_COST_TRIALS); do \
		defines=$$(echo "$(TRIALS)" | tr ' ' '\n' | grep "^$$name:" | cut -d: -f2 | tr ',' ' '); \
		{ for define in $$defines; do echo "\`define $$define"; done; cat $(TRIAL_DIR)/src/rtl/tx_candidate.sv; } \
			> $(TRIAL_DIR)/cost/$$name.sv; \
		$(SYNTH_TOOL) --top tx_candidate $(TRIAL_COST_LIBS) --threads $(THREADS) --dont-use '*x1p*_ASAP7*' \
			--dont-use '*xp*_ASAP7*' --sdc tests/trials/candidate_cost.sdc --same-polarity -o $(TRIAL_DIR)/cost/$$name.v \
			rtl/clock_gate.sv $(TRIAL_DIR)/cost/$$name.sv > $(TRIAL_DIR)/cost/$$name.log 2>&1 || exit 1; \
		echo "$$name: $$(grep -o '[0-9]* cells, [0-9]* of them registers, area [0-9.]*' $(TRIAL_DIR)/cost/$$name.log)"; \
	done | tee $(TRIAL_DIR)/cost/summary.txt
