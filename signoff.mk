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
DRC_OWN := build/signoff/$(signoff_name)
drc_draws = own=$(DRC_OWN)/windows.tsv $(foreach seed,$(DRC_SEEDS),$(seed)=$(DRC_OWN).drc_seed$(seed)/windows.tsv)

$(DRC_OWN)/windows.tsv: scripts/drc_windows.py
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_OWN)/drc --out $@

drc-coverage: $(DRC_OWN)/windows.tsv scripts/drc_coverage.py
	@mkdir -p $(BUILD)/reports
	python3 scripts/drc_coverage.py $(drc_draws) --out $(BUILD)/reports/drc_coverage.tsv

# Show the merge failing on sign-off's own draw alone, which reads 50 of the windows.
drc-coverage-selftest: $(DRC_OWN)/windows.tsv scripts/drc_coverage.py
	@if python3 scripts/drc_coverage.py own=$(DRC_OWN)/windows.tsv --out $(BUILD)/reports/drc_coverage_own.tsv; then \
		echo "drc-coverage-selftest: FAIL, one draw read the whole die"; exit 1; fi
	@echo "drc-coverage-selftest: passed, one draw leaves windows unread"
