# Functional ECOs on the release layout

ECO_LIST := eco1

.PHONY: eco-finish eco-sources

# Build the release layout, then each ECO on it.
eco-finish: finish
	for eco in $(ECO_LIST); do $(MAKE) --no-print-directory ECO=$$eco finish THREADS=$(THREADS) || exit 1; done

ifneq ($(ECO),)
ECO_PATCH := eco/$(ECO).patch
ECO_START := build/$(DESIGN)
SIGNOFF_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ROUTED_CHECKS += frozen

# Copy the sources and apply the patch. Files whose content did not change keep their dates.
$(BUILD)/sources.stamp: $(ECO_PATCH) scripts/eco_sources.py design.json $(wildcard rtl/* tb/* models/*)
	@mkdir -p $(BUILD)
	python3 scripts/eco_sources.py $(if $(ECO_ONLY),--only $(ECO_ONLY)) $(ECO_PATCH) $(BUILD)/src $(BUILD)/design.json
	touch $@

eco-sources: $(BUILD)/sources.stamp

$(BUILD)/design.json $(filter $(SOURCE_DIR)%,$(RTL_FILES) $(SIM_BENCH) $(SIM_RULES)): | $(BUILD)/sources.stamp ;

# The release layout comes from the base build.
$(ECO_START)/9_final.odb:
	$(MAKE) --no-print-directory ECO= ECO_ONLY= finish THREADS=$(THREADS)

# Edit the release layout and route the change. The scan chains and the grid's bumps are the
# release's.
$(BUILD)/7_route.odb: $(ECO_START)/9_final.odb flow/$(ECO).tcl $(SOURCE_DIR)rtl/tx_hash.sv rtl/tx_hash.sv $(FLOW_COMMON)
	@mkdir -p $(LOGS) $(BUILD)/reports
	cp $(ECO_START)/reports/scan_chains.txt $(ECO_START)/reports/bumps.txt $(BUILD)/reports/
	ECO_START_DB=$(ECO_START)/9_final.odb ECO_SOURCE_DIR=$(SOURCE_DIR) \
		$(layout_command) flow/$(ECO).tcl 2>&1 | tee $(LOGS)/7_route.log

$(BUILD)/reports/bumps.txt: $(BUILD)/7_route.odb ;

# The ECO's netlist is proved against the patched RTL's synthesis.
finish: $(BUILD)/1_synth.v

.PHONY: eco-picture handoff-compare

# Draw the ECO's gates and the wires of their nets over the macros, in the hash band.
ECO_PICTURE_AREA := 75 95 165 122.85
$(BUILD)/$(ECO)_edit.png: $(BUILD)/9_final.def flow/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_PREFIX=$(ECO)_ PICTURE_AREA="$(ECO_PICTURE_AREA)" BUILD_DIR=$(BUILD) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco_picture.tcl 2>&1 | tee $(LOGS)/$(ECO)_picture.log

eco-picture: $(BUILD)/$(ECO)_edit.png
	@mkdir -p doc/images
	cp $< doc/images/lzc_$(ECO)_edit.png

# List what the ECO changed in the hand-off views against those of the release it starts from.
handoff-compare: $(HANDOFF_VIEWS) scripts/compare_handoff.py
	$(MAKE) --no-print-directory ECO= ECO_ONLY= handoff THREADS=$(THREADS)
	python3 scripts/compare_handoff.py $(ECO_START)/handoff $(HANDOFF_DIR) | tee $(BUILD)/reports/handoff_compare.txt
endif

.PHONY: hash-taps hash-taps-selftest

# Hold the transmit hash to the rules of the plan.
hash-taps: $(SOURCE_DIR)rtl/tx_hash.sv
	python3 scripts/check_hash_taps.py $<

# Show the rules failing on the release 1.0 hash, which maps a prefix and its complement to one
# entry.
hash-taps-selftest:
	@if python3 scripts/check_hash_taps.py rtl/tx_hash.sv; then \
		echo "hash-taps-selftest: FAIL, the release 1.0 hash passed"; exit 1; fi
	@echo "hash-taps-selftest: passed, the release 1.0 hash fails the rules"

