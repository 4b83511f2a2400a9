# Synthesis and layout tools

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
THREADS ?= 4

# Synthesis runs the project's script; its inputs come from the environment. BUILD_DIR names
# the build whose corrected register file abstract it reads.
synth_command = BUILD_DIR=$(BUILD) SYNTH_DIR=$(BUILD)/synth SYNTH_NETLIST=$(BUILD)/1_synth.v THREADS=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" $(SYNTH_TOOL) tools/synth.tcl

# Each layout stage is one script, run to its end in a fresh session. The placement stage
# adds laypnr's own reports from this folder.
# A build that prices power at layout names the workload's value dump in POWER_TEST_VCD.
POWER_TEST_VCD ?=
layout_command = BUILD_DIR=$(BUILD) POWER_TEST_VCD=$(POWER_TEST_VCD) PLACE_REPORTS=tools/place_reports.tcl LAYOUT_OPTIONS=tools/layout_options.tcl $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

# A functional ECO's gates are synthesized alone from a module whose ports are nets of the
# layout (grade.mk names it).
eco_gates_command = ECO_GATES_TOP=$(ECO_GATES) ECO_GATES_RTL=eco/$(ECO_GATES).sv \
	ECO_GATES_SDC=constraints/$(ECO_GATES).sdc ECO_GATES_DIR=$(BUILD)/eco_gates \
	ECO_GATES_NETLIST=$(BUILD)/eco_gates/$(ECO_GATES).v BUILD_DIR=$(BUILD) $(SYNTH_TOOL) tools/eco_gates.tcl

# The same gates in the spare cells' mix alone (grade.mk's spare-fit)
eco_gates_spare_command = ECO_GATES_CELLS="$(SPARE_CELLS)" ECO_GATES_TOP=$(ECO_GATES) ECO_GATES_RTL=eco/$(ECO_GATES).sv \
	ECO_GATES_SDC=constraints/$(ECO_GATES).sdc ECO_GATES_DIR=$(BUILD)/eco_gates/spares \
	ECO_GATES_NETLIST=$(BUILD)/eco_gates/spares/$(ECO_GATES).v BUILD_DIR=$(BUILD) $(SYNTH_TOOL) tools/eco_gates.tcl
