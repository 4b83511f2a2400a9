# Speed grades of release 1.1

GRADE_LIST := 1600 1600_lp 1600_lp_rx 1600_lp_rx_cont 1600_lp_rx_cont_flit 1600_lp_rx_cont_flit_lanes 1600_lp_rx_cont_flit_lanes_quiet 1600_lp_rx_cont_flit_lanes_quiet_pair 1600_lp_rx_cont_flit_lanes_quiet_pair_start 1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew

.PHONY: grade-sources

ifneq ($(GRADE),)
SIGNOFF_CONFIG := signoff/$(DESIGN)_$(GRADE).toml

# Releases 1.3 and 1.6 to 1.11 price the workload's power in their layout stages, from a value
# dump of the run.
POWER_PRICED_GRADES := 1600_lp 1600_lp_rx_cont_flit 1600_lp_rx_cont_flit_lanes 1600_lp_rx_cont_flit_lanes_quiet 1600_lp_rx_cont_flit_lanes_quiet_pair 1600_lp_rx_cont_flit_lanes_quiet_pair_start 1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew
ifneq ($(filter $(GRADE),$(POWER_PRICED_GRADES)),)
POWER_TEST_VCD := $(SIM_DUMP)
FLOW_COMMON += $(SIM_DUMP)
endif
ROUTED_CHECKS += frozen

# The grade's sources are release 1.1's, release 1.0 with eco/eco1.patch, and the patch of
# each grade in its chain where it has one. The core and receive clocks of its design.json take
# the period of its constraints, and its flow names the grade's constraints.
GRADE_PATCHES := eco/eco1.patch $(foreach name,$(GRADE_CHAIN),$(wildcard grade/$(DESIGN)_$(name).patch))
GRADE_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' $(FUNC_SDC))
GRADE_CLOCKS := core_clk rx_fclk0 rx_fclk1

$(BUILD)/sources.stamp: $(GRADE_PATCHES) scripts/eco_sources.py design.json $(FUNC_SDC) $(wildcard rtl/* tb/* models/*)
	@mkdir -p $(BUILD)
	@test -n "$(GRADE_PERIOD_NS)" || { echo "grade: no core_period in $(FUNC_SDC)"; exit 1; }
	python3 scripts/eco_sources.py $(firstword $(GRADE_PATCHES)) $(addprefix --then ,$(wordlist 2,9,$(GRADE_PATCHES))) \
		$(if $(GRADE_ONLY),--last-only $(GRADE_ONLY)$(if $(filter tb,$(GRADE_ONLY)),$(comma)design.json)) \
		$(foreach clock,$(GRADE_CLOCKS),--clock $(clock)=$(GRADE_PERIOD_NS)) --sdc $(FUNC_SDC) $(BUILD)/src $(BUILD)/design.json
	touch $@

grade-sources: $(BUILD)/sources.stamp

$(BUILD)/design.json $(filter $(SOURCE_DIR)%,$(RTL_FILES) $(SIM_BENCH) $(SIM_RULES)): | $(BUILD)/sources.stamp ;

# List what the build changes in the hand-off views against those of the release before it:
# release 1.1 for a clock grade, and the clock grade for a variant of it.
ifeq ($(GRADE),$(GRADE_CLOCK))
HANDOFF_BASE := GRADE= ECO=eco1
HANDOFF_BASE_DIR := build/$(DESIGN)_eco1/handoff
else
HANDOFF_BASE := GRADE=$(GRADE_PARENT)
HANDOFF_BASE_DIR := build/$(DESIGN)_$(GRADE_PARENT)/handoff
endif
.PHONY: handoff-compare
handoff-compare: $(HANDOFF_VIEWS) scripts/compare_handoff.py
	$(MAKE) --no-print-directory $(HANDOFF_BASE) handoff THREADS=$(THREADS)
	python3 scripts/compare_handoff.py $(HANDOFF_BASE_DIR) $(HANDOFF_DIR) | tee $(BUILD)/reports/handoff_compare.txt

# Release 1.4 edits release 1.3's final layout, and release 1.5 release 1.4's, with its scan
# chains and bumps; each then takes the routed repair and final stages of every build. The
# netlist is proved against the synthesis of the build's own sources. Release 1.5's edit adds
# gates synthesized alone from eco/far_continuation.sv.
LAYOUT_SCRIPT_1600_lp_rx := flow/rx_tree.tcl
LAYOUT_SCRIPT_1600_lp_rx_cont := flow/far_continuation.tcl
ECO_GATES_1600_lp_rx_cont := far_continuation
ifneq ($(LAYOUT_BASE),)
LAYOUT_SCRIPT := $(LAYOUT_SCRIPT_$(GRADE))
ECO_GATES := $(ECO_GATES_$(GRADE))
ECO_GATES_NETLIST := $(if $(ECO_GATES),$(BUILD)/eco_gates/$(ECO_GATES).v)

$(LAYOUT_BASE)/9_final.odb:
	$(MAKE) --no-print-directory GRADE=$(GRADE_PARENT) finish THREADS=$(THREADS)

ifneq ($(ECO_GATES),)
$(ECO_GATES_NETLIST): eco/$(ECO_GATES).sv constraints/$(ECO_GATES).sdc tools/eco_gates.tcl flow/settings.tcl
	@mkdir -p $(@D) $(LOGS)
	$(eco_gates_command) 2>&1 | tee $(LOGS)/eco_gates.log
endif

# Map the same gates to the spare cells' mix and hold them against the spares near the registers
# that they join.
SPARE_CELLS = $(shell BUILD_DIR=$(BUILD) tclsh scripts/spare_settings.tcl | awk '$$1 == "mix" { print $$2 }')
SPARE_FIT_REGISTERS := u_tx_candidate.found u_tx_candidate.continue_ u_tx_verify.verify_continue_
.PHONY: spare-fit
spare-fit: $(LAYOUT_BASE)/9_final.def $(LAYOUT_BASE)/handoff/lzc_spares.tsv scripts/spare_fit.py
	@mkdir -p $(BUILD)/eco_gates/spares $(LOGS)
	$(eco_gates_spare_command) > $(LOGS)/eco_gates_spares.log 2>&1 || { tail -20 $(LOGS)/eco_gates_spares.log; exit 1; }
	python3 scripts/spare_fit.py $(LAYOUT_BASE)/9_final.def $(LAYOUT_BASE)/handoff/lzc_spares.tsv \
		$(BUILD)/eco_gates/spares/$(ECO_GATES).v $(addprefix --register ,$(SPARE_FIT_REGISTERS)) \
		--reach 20 --reach 40 --reach 60 | tee $(BUILD)/reports/spare_fit.txt

# Draw the ECO's cells and the wires of their nets over the macros, around the registers that
# they join.
ECO_PICTURE_AREA := 130 50 184.248 112
.PHONY: eco-picture
$(BUILD)/$(ECO_GATES)_edit.png: $(BUILD)/9_final.def flow/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_PREFIX=far_ PICTURE_AREA="$(ECO_PICTURE_AREA)" BUILD_DIR=$(BUILD) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco_picture.tcl 2>&1 | tee $(LOGS)/$(ECO_GATES)_picture.log

eco-picture: $(BUILD)/$(ECO_GATES)_edit.png
	@mkdir -p doc/images
	cp $< doc/images/lzc_$(GRADE)_edit.png

$(BUILD)/7_route.odb: $(LAYOUT_BASE)/9_final.odb $(LAYOUT_SCRIPT) $(ECO_GATES_NETLIST) $(FLOW_COMMON)
	@mkdir -p $(LOGS) $(BUILD)/reports
	cp $(LAYOUT_BASE)/reports/scan_chains.txt $(LAYOUT_BASE)/reports/bumps.txt $(BUILD)/reports/
	ECO_START_DB=$(LAYOUT_BASE)/9_final.odb ECO_GATES=$(ECO_GATES_NETLIST) \
		$(layout_command) $(LAYOUT_SCRIPT) 2>&1 | tee $(LOGS)/7_route.log

$(BUILD)/reports/bumps.txt: $(BUILD)/7_route.odb ;

finish: $(BUILD)/1_synth.v
endif

# Release 1.6 maps release 1.5's gates to its own spare cells, and lays their worst path on the
# spares nearest the registers that they join.
SPARE_FIT_GATES_1600_lp_rx_cont_flit := far_continuation
ifneq ($(SPARE_FIT_GATES_$(GRADE)),)
ECO_GATES := $(SPARE_FIT_GATES_$(GRADE))
SPARE_CELLS = $(shell BUILD_DIR=$(BUILD) tclsh scripts/spare_settings.tcl | awk '$$1 == "mix" { print $$2 }')
SPARE_FIT_REGISTERS := u_tx_candidate.found u_tx_candidate.continue_ u_tx_verify.verify_continue_
.PHONY: spare-fit
spare-fit: $(BUILD)/9_final.def $(BUILD)/handoff/lzc_spares.tsv $(BUILD)/reports/stage_slack_9_final.tsv scripts/spare_fit.py
	@mkdir -p $(BUILD)/eco_gates/spares $(LOGS)
	$(eco_gates_spare_command) > $(LOGS)/eco_gates_spares.log 2>&1 || { tail -20 $(LOGS)/eco_gates_spares.log; exit 1; }
	python3 scripts/spare_fit.py $(BUILD)/9_final.def $(BUILD)/handoff/lzc_spares.tsv \
		$(BUILD)/eco_gates/spares/$(ECO_GATES).v $(addprefix --register ,$(SPARE_FIT_REGISTERS)) \
		--reach 20 --reach 40 --reach 60 --paths $(BUILD)/eco_gates/spares/paths.txt \
		--slack $(BUILD)/reports/stage_slack_9_final.tsv | tee $(BUILD)/reports/spare_fit.txt
endif

# Setup slack into the transmit match stages of a saved stage, at SS.
.PHONY: stage-slack
$(BUILD)/reports/stage_slack_%.tsv: $(BUILD)/%.odb scripts/stage_slack.tcl $(FUNC_SDC)
	@mkdir -p $(@D) $(LOGS)
	LAYOUT_DB=$< STAGE_REPORT=$@ $(layout_command) scripts/stage_slack.tcl 2>&1 | tee $(LOGS)/stage_slack_$*.log

stage-slack: $(BUILD)/reports/stage_slack_5_place.tsv

# The frozen check compares the grade's outline and pins with release 1.0's final layout.
routed-checks: build/$(DESIGN)/9_final.def
build/$(DESIGN)/9_final.def:
	$(MAKE) --no-print-directory GRADE= finish THREADS=$(THREADS)
endif
