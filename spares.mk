# Spare cells

SPARE_DEF ?= $(BUILD)/9_final.def
SPARE_LIST ?= $(HANDOFF_DIR)/lzc_spares.tsv
SPARE_WORK := $(BUILD)/spares

.PHONY: check-spares check-spares-selftest

# Check the spares of the final layout against the settings and the hand-off list.
check-spares: $(SPARE_DEF) $(SPARE_LIST) scripts/check_spares.py
	@mkdir -p $(LOGS)
	python3 scripts/check_spares.py $(SPARE_DEF) $(SPARE_LIST) 2>&1 | tee $(LOGS)/check_spares.log

# Break a copy named $(1) with mode $(2) of scripts/break_spares.py and check it. The check must
# fail on the line $(3) and reach its closing line.
define spare_break
	@echo "== $(1): $(2)"; \
	python3 scripts/break_spares.py $(SPARE_DEF) $(SPARE_WORK)/$(1).def $(2) || exit 1; \
	python3 scripts/check_spares.py $(SPARE_WORK)/$(1).def $(SPARE_LIST) > $(SPARE_WORK)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL|check-spares:)' $(SPARE_WORK)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL $(3)' $(SPARE_WORK)/$(1).log \
			&& grep -qE '^check-spares: [0-9]+ passed, [1-9][0-9]* failed$$' $(SPARE_WORK)/$(1).log; then \
		echo "$(1): failed as it must"; \
	else \
		echo "$(1): NOT caught (exit $$status)"; \
		exit 1; \
	fi
endef

check-spares-selftest: $(SPARE_DEF) $(SPARE_LIST) scripts/check_spares.py scripts/break_spares.py
	@mkdir -p $(SPARE_WORK)
	$(call spare_break,spare_on_signal,signal,every spare input on a spare tie net)
	$(call spare_break,spare_missing,missing,count and mix)
	@echo "check-spares-selftest: both broken layouts caught"

# Draw the spare cells and their tie nets over the macros, on the whole die.
.PHONY: spares-picture
SPARE_PICTURE_AREA := 0 0 184.248 122.85
$(BUILD)/spares.png: $(BUILD)/9_final.def flow/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_PREFIX=spare_ PICTURE_AREA="$(SPARE_PICTURE_AREA)" PICTURE_RESOLUTION=0.2 \
		BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco_picture.tcl 2>&1 | tee $(LOGS)/spares_picture.log

spares-picture: $(BUILD)/spares.png
	@mkdir -p doc/images
	cp $< doc/images/lzc_$(GRADE)_spares.png
