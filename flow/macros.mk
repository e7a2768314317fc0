# Run-time macro LEFs

$(MACRO_LEF_DIR)/%.lef: $(PLATFORM_DIR)/lef/%.lef flow/macro_lef.py flow/config.mk
	@mkdir -p $(MACRO_LEF_DIR)
	python3 flow/macro_lef.py $< $@ --clearance $(MACRO_PIN_CLEARANCE)

# Make them before the first stage that reads them
$(BUILD_DIR)/synth.inputs $(BUILD_DIR)/floorplan.inputs: $(MACRO_LEFS)
