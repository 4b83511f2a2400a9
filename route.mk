# Clock trees, routing, the routed repair and stream out

.PHONY: cts route eco finish routed

cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/8_eco.odb
finish: $(BUILD)/9_final.gds
routed: $(BUILD)/9_final.png
	@mkdir -p doc/images
	cp $< doc/images/$(notdir $(BUILD))_routed.png

ifeq ($(ECO)$(LAYOUT_BASE),)
$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb flow/cts.tcl $(FLOW_COMMON)
	$(call layout_stage,cts)

$(BUILD)/7_route.odb: $(BUILD)/6_cts.odb flow/route.tcl $(FLOW_COMMON)
	$(call layout_stage,route)
endif

# Releases 1.6 to 1.11 time each routed repair session at one corner: setup and the threshold
# recovery at the slow one, hold at the fast one, then each checked once more, and in release
# 1.8 to 1.11 twice more.
ROUTED_SESSIONS_1600_lp_rx_cont_flit := slow fast slow fast
ROUTED_SESSIONS_1600_lp_rx_cont_flit_lanes := slow fast slow fast
ROUTED_SESSIONS_1600_lp_rx_cont_flit_lanes_quiet := slow fast slow fast slow fast
ROUTED_SESSIONS_1600_lp_rx_cont_flit_lanes_quiet_pair := slow fast slow fast slow fast
ROUTED_SESSIONS_1600_lp_rx_cont_flit_lanes_quiet_pair_start := slow fast slow fast slow fast
ROUTED_SESSIONS_1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew := slow fast slow fast slow fast
ROUTED_SESSIONS := $(if $(GRADE),$(ROUTED_SESSIONS_$(GRADE)))

# A build that names ROUTED_SESSIONS runs the routed repair as sessions of one corner each,
# in that order, each from the database of the one before.
ifeq ($(ROUTED_SESSIONS),)
$(BUILD)/8_eco.odb: $(BUILD)/7_route.odb flow/eco.tcl flow/vt_recovery.tcl $(FLOW_COMMON)
	$(call layout_stage,eco)
else
$(BUILD)/8_eco.odb: $(BUILD)/7_route.odb flow/eco.tcl flow/vt_recovery.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	input=7_route; session=0; sessions="$(ROUTED_SESSIONS)"; count=$$(echo $$sessions | wc -w); \
	for corner in $$sessions; do \
		session=$$((session + 1)); \
		output=$$([ $$session -eq $$count ] && echo 8_eco || echo 8_eco_$$session); \
		echo "routed repair: session $$session of $$count at the $$corner corner, $$input to $$output"; \
		ROUTED_CORNER=$$corner ROUTED_INPUT=$$input ROUTED_OUTPUT=$$output ROUTED_SESSION=$$session \
			$(layout_command) flow/eco.tcl 2>&1 | tee $(LOGS)/8_eco_$$session.log || exit 1; \
		input=$$output; \
	done
endif

# Release 1.10 moves two clock cells off a sagging ground rail on the routed layout, then checks
# the edit at the fast corner in a session of its own. The final stage reads the last routed
# stage.
RAIL_RELIEF_GRADES := 1600_lp_rx_cont_flit_lanes_quiet_pair_start
ROUTED_LAST := $(if $(filter $(GRADE),$(RAIL_RELIEF_GRADES)),8_rail,8_eco)
export ROUTED_LAST

$(BUILD)/8_rail.odb: $(BUILD)/8_eco.odb flow/rail_relief.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	$(layout_command) flow/rail_relief.tcl 2>&1 | tee $(LOGS)/8_rail.log
	RAIL_CHECK=1 $(layout_command) flow/rail_relief.tcl 2>&1 | tee $(LOGS)/8_rail_check.log

# The final stage writes the GDS beside its database and DEF.
$(BUILD)/9_final.odb: $(BUILD)/$(ROUTED_LAST).odb flow/finish.tcl $(FLOW_COMMON)
	$(call layout_stage,finish)

$(BUILD)/9_final.gds: $(BUILD)/9_final.odb ;
