# Register load shares on the workload run

.PHONY: register-loads

register-loads: $(BUILD)/reports/register_loads.tsv

$(BUILD)/reports/register_loads.tsv: $(SIM_DUMP) scripts/register_loads.py $(RTL_FILES)
	@mkdir -p $(@D)
	python3 scripts/register_loads.py --vcd $(SIM_DUMP) --output $@ $(RTL_FILES)
