# Proof of release 1.3's clock gating patch

.PHONY: patch-proof patch-proof-selftest

PATCH_PROOF_MODULES := tx_checkpoint tx_packer core_regs tx_lanes
PATCH_PROOF_DIR := $(BUILD)/formal/lp_patch

ifneq ($(filter 1600_lp,$(GRADE_CHAIN)),)
PATCH_PROOF_BASE := build/$(DESIGN)_$(GRADE_CLOCK)/src/rtl
PATCH_PROOF_FILES := $(wildcard tests/formal/lp_patch/*)

# Each module is read twice, as release 1.1 wrote it and as the patch leaves it, so each copy
# gets a name of its own. The reader takes no concurrent assertions, so the copies drop them.
$(PATCH_PROOF_DIR)/sources.stamp: $(BUILD)/sources.stamp $(PATCH_PROOF_FILES)
	$(MAKE) --no-print-directory GRADE=$(GRADE_CLOCK) grade-sources
	@mkdir -p $(@D)
	cp $(PATCH_PROOF_FILES) $(@D)
	cp $(SOURCE_DIR)rtl/clock_gate.sv $(SOURCE_DIR)rtl/clock_inverter.sv $(SOURCE_DIR)rtl/synchronizer.sv $(@D)
	for module in $(PATCH_PROOF_MODULES); do \
		sed -e "s/^module $$module (/module $${module}_base (/" -e '/^  property /,/^  assert property/d' \
			$(PATCH_PROOF_BASE)/$$module.sv > $(@D)/base_$$module.sv; \
		sed -e "s/^module $$module (/module $${module}_patched (/" -e '/^  property /,/^  assert property/d' \
			$(SOURCE_DIR)rtl/$$module.sv > $(@D)/patched_$$module.sv; \
	done
	sed 's/(sending | start_free)/(sending)/' $(@D)/patched_tx_lanes.sv > $(@D)/broken_tx_lanes.sv
	@grep -q '(sending)' $(@D)/broken_tx_lanes.sv || { echo "patch-proof: no gate enable to break in tx_lanes"; exit 1; }
	touch $@

# The broken copy gates later_beats on sending alone, so a flit sends the beats of the one before.
patch-proof-selftest: $(PATCH_PROOF_DIR)/sources.stamp
	@echo "patch-proof: tx_lanes with its gate enabled by sending alone, expecting a counterexample"
	cd $(PATCH_PROOF_DIR) && sby -f lp_patch.sby tx_lanes_broken > tx_lanes_broken.log
	@tail -n 1 $(PATCH_PROOF_DIR)/tx_lanes_broken.log
	@grep -h "Assert failed" $(PATCH_PROOF_DIR)/lp_patch_tx_lanes_broken/logfile.txt

patch-proof: patch-proof-selftest
	@for module in $(PATCH_PROOF_MODULES); do \
		echo "patch-proof: $$module"; \
		( cd $(PATCH_PROOF_DIR) && sby -f lp_patch.sby $$module > $$module.log ); \
		tail -n 1 $(PATCH_PROOF_DIR)/$$module.log; \
	done
	@grep -h "summary: successful proof" $(addprefix $(PATCH_PROOF_DIR)/lp_patch_,$(addsuffix /logfile.txt,$(PATCH_PROOF_MODULES))) \
		| wc -l | grep -qx $(words $(PATCH_PROOF_MODULES)) || { echo "patch-proof: not every module was proved"; exit 1; }
	@echo "patch-proof: all $(words $(PATCH_PROOF_MODULES)) modules proved"
else
patch-proof patch-proof-selftest:
	@echo "patch-proof: the patch belongs to GRADE=1600_lp"; exit 1
endif
