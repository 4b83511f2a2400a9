# Sign-off runs and the landing checks

SIGNOFF_CONFIG := signoff/lzc.toml
signoff_name = $(basename $(notdir $(SIGNOFF_CONFIG)))
ROUTED_CHECKS := placement macros grid routing slack

.PHONY: ci signoff early routed-checks check-power-sources signoff-function

# the README's test command
ci:
	scripts/ci.sh

# the whole sign-off command and the project's own checks, from the RTL to GDS
signoff:
	scripts/signoff.sh

# The drop analysis feed points in the configuration must be the grid's bumps.
check-power-sources: $(BUILD)/reports/bumps.txt scripts/power_sources.tcl
	tclsh scripts/power_sources.tcl $(BUILD)/reports/bumps.txt $(BUILD)/reports/lzc.power.toml
	diff signoff/lzc.power.toml $(BUILD)/reports/lzc.power.toml

# constraints and taps of the placed design, in every mode and corner
early: $(BUILD)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.def --out build/signoff/$(signoff_name).early

# legal macros, connected supplies, every net routed without a router violation, and slack in
# every mode and corner, on the final layout; for an ECO also what it must keep
comma := ,
routed-checks: $(BUILD)/9_final.def
	signoff run $(SIGNOFF_CONFIG) --only $(subst $() ,$(comma),$(strip $(ROUTED_CHECKS))) --out build/signoff/$(signoff_name).routed

# the sign-off checks of the sources alone
signoff-function: $(if $(ECO),$(BUILD)/sources.stamp)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(signoff_name).function

# Power by unit and class, from the per-instance power of the last whole sign-off run
.PHONY: power-units
power-units: $(NETSIM_NETLIST) scripts/power_units.py
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_units.py $(NETSIM_NETLIST) build/signoff/$(signoff_name)/power/instances.tsv \
		--out $(BUILD)/reports/power_units.tsv --flops $(BUILD)/reports/register_gates.tsv

# Another draw of the sign-off DRC windows, and the windows it checked with their markers
.PHONY: drc-seed
SEED ?= 2
drc-seed:
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $(SEED) -j 2 --out build/signoff/$(signoff_name).drc_seed$(SEED)
	$(PYTHON_EXE) scripts/drc_windows.py build/signoff/$(signoff_name).drc_seed$(SEED)/drc \
		--out build/signoff/$(signoff_name).drc_seed$(SEED)/windows.tsv

# Every window of the die with the draws that read it: sign-off's own, from its last whole
# run, and each seed of DRC_SEEDS. It fails while any window is unread.
.PHONY: drc-coverage drc-coverage-selftest
DRC_SEEDS ?=
drc_own = build/signoff/$(signoff_name)
drc_draws = own=$(drc_own)/windows.tsv $(foreach seed,$(DRC_SEEDS),$(seed)=$(drc_own).drc_seed$(seed)/windows.tsv)

drc-coverage: scripts/drc_coverage.py scripts/drc_windows.py
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/drc_windows.py $(drc_own)/drc --out $(drc_own)/windows.tsv
	python3 scripts/drc_coverage.py $(drc_draws) --out $(BUILD)/reports/drc_coverage.tsv

# Show the merge failing on sign-off's own draw alone, which reads 50 of the windows.
drc-coverage-selftest: scripts/drc_coverage.py scripts/drc_windows.py
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) scripts/drc_windows.py $(drc_own)/drc --out $(drc_own)/windows.tsv
	@python3 scripts/drc_coverage.py own=$(drc_own)/windows.tsv --out $(BUILD)/reports/drc_coverage_own.tsv \
		> $(BUILD)/reports/drc_coverage_own.log; status=$$?; grep -v '^drc_coverage: not read' $(BUILD)/reports/drc_coverage_own.log; \
	if [ $$status -eq 1 ] && grep -qE '^drc_coverage: 50 of 247 windows read in 1 draws' $(BUILD)/reports/drc_coverage_own.log; then \
		echo "drc-coverage-selftest: passed, one draw leaves 197 windows unread"; \
	else echo "drc-coverage-selftest: FAIL, exit $$status on one draw"; exit 1; fi

# Preview the draws of the seeds in DRC_PREVIEWS, three at a time, and order them by the windows
# that each adds to sign-off's own draw.
.PHONY: drc-plan
DRC_PREVIEWS ?= $(shell seq 6 115)
drc_preview_dir = $(BUILD)/reports/drc_previews

drc-plan: scripts/drc_preview.sh scripts/drc_coverage.py scripts/drc_windows.py
	@mkdir -p $(drc_preview_dir)
	$(PYTHON_EXE) scripts/drc_windows.py $(drc_own)/drc --out $(drc_own)/windows.tsv
	printf '%s\n' $(DRC_PREVIEWS) | xargs -P 3 -I{} sh -c 'test -s $(drc_preview_dir)/seed{}.tsv || \
		scripts/drc_preview.sh $(SIGNOFF_CONFIG) {} $(drc_preview_dir)/seed{}.tsv'
	-python3 scripts/drc_coverage.py --order own=$(drc_own)/windows.tsv \
		$(foreach seed,$(DRC_PREVIEWS),$(seed)=$(drc_preview_dir)/seed$(seed).tsv) --out $(BUILD)/reports/drc_plan.tsv

