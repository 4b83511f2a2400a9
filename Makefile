# lzc block

DESIGN := lzc
empty :=
space := $(empty) $(empty)
comma := ,

# A functional ECO (make ECO=eco1 ...) builds in a folder of its own from a copy of the sources
# with eco/$(ECO).patch applied. ECO_ONLY=tb applies only the patch's bench part.
ECO ?=
ECO_ONLY ?=
# A speed grade (make GRADE=1600 ...) builds the release 1.1 sources from synthesis to GDS in a
# folder of its own, with its own constraints (grade.mk).
GRADE ?=
# GRADE_ONLY=tb applies only the bench part of the grade's own patch (tb/ and the bench runs of
# design.json), over its parent's sources.
GRADE_ONLY ?=
ifneq ($(GRADE),)
ifneq ($(ECO),)
$(error GRADE and ECO name two different builds)
endif
BUILD := build/$(DESIGN)_$(GRADE)$(if $(GRADE_ONLY),_$(GRADE_ONLY))
SOURCE_DIR := $(BUILD)/src/
# A variant of a grade (GRADE=1600_lp) takes the constraints and settings of its clock grade,
# then settings of its own; a variant of a variant (GRADE=1600_lp_rx) those of each in turn.
GRADE_CLOCK := $(firstword $(subst _, ,$(GRADE)))
GRADE_PARTS := $(subst _, ,$(GRADE))
GRADE_CHAIN := $(foreach count,$(shell seq $(words $(GRADE_PARTS))),$(subst $(space),_,$(wordlist 1,$(count),$(GRADE_PARTS))))
GRADE_PARENT := $(lastword $(filter-out $(GRADE),$(GRADE_CHAIN)))
FUNC_SDC := constraints/$(DESIGN)_$(GRADE_CLOCK)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_$(GRADE_CLOCK)_shift.sdc
# Release 1.4 (GRADE=1600_lp_rx) repairs release 1.3's routed layout, as an ECO does, and
# release 1.5 (GRADE=1600_lp_rx_cont) edits release 1.4's.
LAYOUT_GRADES := 1600_lp_rx 1600_lp_rx_cont
LAYOUT_BASE := $(if $(filter $(GRADE),$(LAYOUT_GRADES)),build/$(DESIGN)_$(GRADE_PARENT))
# A grade built anew from its sources (release 1.6, GRADE=1600_lp_rx_cont_flit, release 1.7,
# GRADE=1600_lp_rx_cont_flit_lanes, release 1.8, GRADE=1600_lp_rx_cont_flit_lanes_quiet, release 1.9,
# GRADE=1600_lp_rx_cont_flit_lanes_quiet_pair, release 1.10, GRADE=1600_lp_rx_cont_flit_lanes_quiet_pair_start,
# and release 1.11, GRADE=1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew) takes the settings of its
# chain but those of the layout edits in it.
GRADE_SETTINGS := $(foreach name,$(if $(LAYOUT_BASE),$(GRADE_CHAIN),$(filter-out $(LAYOUT_GRADES),$(GRADE_CHAIN))),$(wildcard flow/grade_$(name).tcl))
else ifeq ($(ECO),)
BUILD := build/$(DESIGN)
SOURCE_DIR :=
else
BUILD := build/$(DESIGN)_$(ECO)$(if $(ECO_ONLY),_$(ECO_ONLY))
SOURCE_DIR := $(BUILD)/src/
endif
LOGS := $(BUILD)/logs
ifeq ($(GRADE),)
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
GRADE_SETTINGS :=
endif
export FUNC_SDC SHIFT_SDC GRADE_SETTINGS
# A grade's design.json has its own clock periods.
DESIGN_FILE := $(if $(GRADE),$(BUILD)/design.json,design.json)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# RTL sources, from design.json once it exists; the register file models are never synthesized.
ifneq ($(wildcard design.json),)
RTL_FILES := $(addprefix $(SOURCE_DIR),$(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("models/")))'))
else
RTL_FILES := $(wildcard rtl/*.sv)
endif

FLOW_HOME ?= /opt/orfs/flow
MACRO_VIEWS := $(BUILD)/lef/fakeregfile_128x64.lef $(BUILD)/lib/fakeregfile_128x64.lib $(BUILD)/lib/fakeregfile_64x64.lib
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_SETTINGS) $(MACRO_VIEWS)

.DEFAULT_GOAL := place
include tools/*.mk
include model/model.mk
include signoff.mk
include route.mk
include layout_checks.mk
include clock_slew.mk
include handoff.mk
include spares.mk
include eco.mk
include grade.mk
include register_loads.mk
include patch_proof.mk
include rx_trees.mk

.PHONY: synth floorplan scan place picture check-floorplan clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb $(BUILD)/5_place.png
picture: $(BUILD)/5_place.png
	@mkdir -p doc/images
	cp $< doc/images/lzc_placed.png

# Run one layout stage: it reads the stage before and saves NAME.odb and NAME.def.
define layout_stage
	@mkdir -p $(LOGS)
	$(layout_command) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(notdir $(basename $@)).log
endef

# Correct the register file abstract for the run.
$(BUILD)/lef/%.lef: flow/macro_lef.tcl
	tclsh flow/macro_lef.tcl $(FLOW_HOME)/platforms/asap7/lef/$*.lef $@

# Leave the placeholder power out of the register file views that sign-off reads.
$(BUILD)/lib/%.lib: flow/macro_lib.tcl
	tclsh flow/macro_lib.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

$(BUILD)/1_synth.v: $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(FUNC_SDC) $(GRADE_SETTINGS) $(MACRO_VIEWS)
	@mkdir -p $(LOGS)
	$(synth_command) 2>&1 | tee $(LOGS)/1_synth.log

# The layout stages up to the clock trees exist for the base build only. An ECO starts from
# the base build's final layout (eco.mk), and release 1.4 from release 1.3's (grade.mk).
ifeq ($(ECO)$(LAYOUT_BASE),)
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call layout_stage,floorplan)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call layout_stage,pdn)

# The grid stage lists the bumps beside its database.
$(BUILD)/reports/bumps.txt: $(BUILD)/3_pdn.odb ;

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb flow/scan.tcl $(FLOW_COMMON)
	$(call layout_stage,scan)

$(BUILD)/5_place.odb: $(BUILD)/4_scan.odb flow/place.tcl flow/spares.tcl $(FLOW_COMMON)
	$(call layout_stage,place)
endif

# Each layout stage writes its DEF beside its database.
$(BUILD)/%.def: $(BUILD)/%.odb ;

# Pictures come from the DEF that each stage writes beside its database.
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(LOGS)/$*_picture.log

# Hold the placed design to the floorplan and scan targets.
check-floorplan: $(BUILD)/5_place.odb
	CHECK_DEF=$(BUILD)/5_place.def openroad -no_init -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)
