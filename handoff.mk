# Hand-off views of the final layout

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF TT
HANDOFF_SESSION := $(addprefix $(HANDOFF_DIR)/,lzc.lef lzc.v lzc_func.sdc lzc_shift.sdc lzc_crossings.sdc)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lzc_$(mode)_$(corner).lib))
# A build whose settings add spare cells lists them beside the other views.
SPARE_CLUSTERS := $(shell GRADE_SETTINGS="$(GRADE_SETTINGS)" tclsh scripts/spare_settings.tcl | awk '$$1 == "clusters" { print $$2 }')
ifneq ($(filter-out 0,$(SPARE_CLUSTERS)),)
HANDOFF_SESSION += $(HANDOFF_DIR)/lzc_spares.tsv
endif
HANDOFF_VIEWS := $(HANDOFF_SESSION) $(HANDOFF_DIR)/lzc.spef $(HANDOFF_LIBS) $(HANDOFF_DIR)/lzc.gds
HANDOFF_STAGE_TIMING := $(BUILD)/reports/eco_timing_SS.txt $(BUILD)/reports/eco_timing_FF.txt

.PHONY: handoff handoff-check

handoff: $(HANDOFF_VIEWS)

# One session writes the abstract, the netlist, the parasitics, both modes' constraints and the
# crossing bounds for the top.
$(HANDOFF_DIR)/lzc.spef: $(BUILD)/9_final.odb flow/handoff.tcl $(FLOW_COMMON)
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_DIR=$(HANDOFF_DIR) $(layout_command) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff.log

$(HANDOFF_SESSION): $(HANDOFF_DIR)/lzc.spef ;

# Each mode and corner's timing view is written in a session of its own.
$(HANDOFF_DIR)/lzc_%.lib: $(HANDOFF_DIR)/lzc.spef flow/handoff_model.tcl $(FLOW_COMMON)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
		$(layout_command) flow/handoff_model.tcl 2>&1 | tee $(LOGS)/handoff_$*.log

$(HANDOFF_DIR)/lzc.gds: $(BUILD)/9_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The last routed stage's database is timed one corner a session for the check, as the views
# and sign-off are.
$(BUILD)/reports/eco_timing_%.txt: $(BUILD)/$(ROUTED_LAST).odb flow/eco_timing.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	ECO_TIMING_CORNER=$* $(layout_command) flow/eco_timing.tcl 2>&1 | tee $(LOGS)/eco_timing_$*.log

# Run check $(1) with the command $(2) and log $(3). A check that ends without its closing line
# has failed, whatever its status.
define handoff_run
	echo "== $(1)"; \
	$(2) > $(3) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|handoff-check)|not compared' $(3); \
	passed=$$((passed + $$(grep -c '^PASS' $(3)))); \
	failed=$$((failed + $$(grep -c '^FAIL' $(3)))); \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(3) || ! grep -qE '^handoff-check .*: [0-9]+ passed, [0-9]+ failed$$' $(3); then \
		echo "FAIL $(1): exit $$status without its closing line, see $(3)"; failed=$$((failed + 1)); \
	fi;
endef

handoff_env = BUILD_DIR=$(abspath $(BUILD)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

# Check the abstract against the final layout. For each mode and corner, read the netlist,
# parasitics and constraints alone in the hand-off folder and time them flat, against the routed
# repair stage where it timed the same, then check the timing view against that flat timing.
handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_STAGE_TIMING)
	@mkdir -p $(LOGS) $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/flat_*.txt
	@passed=0; failed=0; \
	echo "== GDS"; \
	if cmp -s $(HANDOFF_DIR)/lzc.gds $(BUILD)/9_final.gds; then \
		echo "PASS lzc.gds equals 9_final.gds"; passed=$$((passed + 1)); \
	else \
		echo "FAIL lzc.gds differs from 9_final.gds"; failed=$$((failed + 1)); \
	fi; \
	$(call handoff_run,abstract,$(handoff_env) openroad -no_init -no_splash -exit flow/handoff_check_lef.tcl,$(LOGS)/handoff_check_lef.log) \
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			$(call handoff_run,$$mode $$corner,$(handoff_env) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
				sta -threads $(THREADS) -no_splash -exit flow/handoff_check_flat.tcl,$(LOGS)/handoff_check_$${mode}_$$corner.log) \
			$(call handoff_run,lzc_$${mode}_$$corner.lib,$(handoff_env) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
				sta -no_splash -exit flow/handoff_check_lib.tcl,$(LOGS)/handoff_check_lib_$${mode}_$$corner.log) \
		done; \
	done; \
	echo "handoff-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
