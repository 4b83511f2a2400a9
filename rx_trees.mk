# Receive clock trees of the final layout

RX_TREE_DB ?= $(BUILD)/9_final.odb
RX_TREE_CLOCKS ?= rx_fclk0 rx_fclk1

.PHONY: rx-trees rx-trees-force rx-trees-selftest

rx-trees-force: ;

rx-trees: $(BUILD)/reports/rx_trees.rst

# Tabulate the trees at one corner a session; make -j2 THREADS=2 runs SS and FF side by side.
# The layout is read where it lies and never named as a prerequisite, so that a finished
# build's database can be linked into the folder without make rebuilding it.
$(BUILD)/reports/rx_tree_%.txt: scripts/clock_tree_table.tcl $(FUNC_SDC) rx-trees-force
	@mkdir -p $(LOGS) $(@D)
	LAYOUT_DB=$(RX_TREE_DB) TREE_CORNER=$* TREE_CLOCKS="$(RX_TREE_CLOCKS)" TREE_TABLE=$@ \
		$(layout_command) scripts/clock_tree_table.tcl 2>&1 | tee $(LOGS)/rx_tree_$*.log

$(BUILD)/reports/rx_trees.rst: $(BUILD)/reports/rx_tree_ss.txt $(BUILD)/reports/rx_tree_ff.txt scripts/clock_tree_rst.py
	python3 scripts/clock_tree_rst.py --output $@ --build "$(notdir $(BUILD))" $(filter %.txt,$^)

# Show the table failing on two bad inputs: the clock tree database, which has no routes, and
# a lane data port taken for a clock, whose cells have no arrival from a clock of its name.
# It passes only if both runs fail for those reasons.
rx-trees-selftest:
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "selftest: tabulating $(BUILD)/6_cts.odb, which has no routes"
	if LAYOUT_DB=$(BUILD)/6_cts.odb TREE_CORNER=ss TREE_TABLE=$(BUILD)/reports/rx_tree_unrouted.txt \
		$(layout_command) scripts/clock_tree_table.tcl > $(LOGS)/rx_tree_unrouted.log 2>&1; then \
		echo "selftest: FAIL, the table was made from a database without routes"; exit 1; fi
	grep 'clock tree table: ' $(LOGS)/rx_tree_unrouted.log
	grep -q 'signal nets of .* have no wires' $(LOGS)/rx_tree_unrouted.log
	test ! -e $(BUILD)/reports/rx_tree_unrouted.txt
	@echo "selftest: tabulating phy_rx0_valid of $(RX_TREE_DB) as a clock"
	if LAYOUT_DB=$(RX_TREE_DB) TREE_CORNER=ss TREE_CLOCKS=phy_rx0_valid TREE_TABLE=$(BUILD)/reports/rx_tree_unclocked.txt \
		$(layout_command) scripts/clock_tree_table.tcl > $(LOGS)/rx_tree_unclocked.log 2>&1; then \
		echo "selftest: FAIL, the table passed arrivals that were not measured"; exit 1; fi
	grep 'clock tree table: ' $(LOGS)/rx_tree_unclocked.log
	grep -qE '^clock tree table: [1-9][0-9]* arrivals not measured$$' $(LOGS)/rx_tree_unclocked.log
	@echo "selftest: turning that table into RST"
	if python3 scripts/clock_tree_rst.py --output $(BUILD)/reports/rx_tree_unclocked.rst \
		--build unclocked $(BUILD)/reports/rx_tree_unclocked.txt $(BUILD)/reports/rx_tree_unclocked.txt; then \
		echo "selftest: FAIL, the tables took arrivals that were not measured"; exit 1; fi
	@echo "selftest: passed, the table failed on both bad inputs"

.PHONY: rx-tree-picture

# Draw receive tree 1 of the final layout, its cells and wires over the macros, in the
# receive group's third of the die.
RX_TREE_PICTURE_AREA := 30 0 75 65
$(BUILD)/rx_fclk1_tree.png: $(BUILD)/9_final.def flow/tree_picture.tcl
	@mkdir -p $(LOGS)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_CLOCK=rx_fclk1 PICTURE_AREA="$(RX_TREE_PICTURE_AREA)" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/tree_picture.tcl 2>&1 | tee $(LOGS)/rx_tree_picture.log

rx-tree-picture: $(BUILD)/rx_fclk1_tree.png
	@mkdir -p doc/images
	cp $< doc/images/$(notdir $(BUILD))_rx_fclk1.png
