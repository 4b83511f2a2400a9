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

$(BUILD)/8_eco.odb: $(BUILD)/7_route.odb flow/eco.tcl flow/vt_recovery.tcl $(FLOW_COMMON)
	$(call layout_stage,eco)

# The final stage writes the GDS beside its database and DEF.
$(BUILD)/9_final.odb: $(BUILD)/8_eco.odb flow/finish.tcl $(FLOW_COMMON)
	$(call layout_stage,finish)

$(BUILD)/9_final.gds: $(BUILD)/9_final.odb ;
