# Functional ECO of release 1.2 on the routed database of release 1.1
#
# The RTL and the flow of release 1.1 stay as they are, so that make rebuilds its routed
# database. The release 1.2 changes to the RTL and the testbench are patches applied to a
# copy, which is synthesized in full; the patch stage then copies the changed cones into
# the routed database.

ECO_DIR          = build/eco
ECO_SRC_DIR      = $(ECO_DIR)/src
ECO_PATCHES      = eco/rtl.patch eco/tb.patch
ECO_RTL          = $(addprefix $(ECO_SRC_DIR)/,$(VERILOG_FILES))
ECO_BENCH        = $(addprefix $(ECO_SRC_DIR)/,$(sort $(wildcard tb/*.sv)))
ECO_SOURCES_DONE = $(ECO_SRC_DIR)/applied
ECO_SYNTH        = $(ECO_DIR)/synth.v

# Release 1.1, the start of the patch
# Its final DEF and netlist go to a folder of their own, and the release 1.2 layout takes
# build/final. Their checksums are those of the release 1.1 record.
RELEASE_START_DIR = $(abspath build/release-1.1)
RELEASE_START_SUMS = eco/release-1.1.sha256
$(BUILD_DIR)/eco.odb: export FINAL_DIR = $(RELEASE_START_DIR)

.PHONY: eco-sources eco-synth release-start functional-eco

# Patched copy of the RTL and the testbench
$(eval $(call stamp,eco_sources,$(VERILOG_FILES) $(sort $(wildcard tb/*.sv)) $(ECO_PATCHES) eco/eco.mk))
$(ECO_SOURCES_DONE): $(BUILD_DIR)/eco_sources.inputs
	rm -rf $(ECO_SRC_DIR) && mkdir -p $(ECO_SRC_DIR)
	cp -r rtl tb $(ECO_SRC_DIR)/
	for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC_DIR) < $$patch || exit 1; \
	done
	touch $@
$(ECO_RTL) $(ECO_BENCH): $(ECO_SOURCES_DONE)
eco-sources: $(ECO_SOURCES_DONE)

# Synthesis of the patched RTL, with the settings of release 1.1
$(eval $(call stamp,eco_synth,$(ECO_RTL) $(SDC_FILE) $(SYNTH_SCRIPT) $(COMMON_INPUTS),$(foreach v,$(SYNTH_SETTINGS),$(v)=$($(v)))))
$(BUILD_DIR)/eco_synth.inputs: $(ECO_SOURCES_DONE)
$(ECO_SYNTH): $(BUILD_DIR)/eco_synth.inputs
	@mkdir -p $(ECO_DIR)
	VERILOG_FILES="$(ECO_RTL)" SYNTH_NETLIST=$(abspath $@) SYNTH_STAGES_DIR=$(abspath $(ECO_DIR))/synth_stages \
	  $(synth_command) > $(LOG_DIR)/eco_synth.log 2>&1 || { tail -20 $(LOG_DIR)/eco_synth.log; exit 1; }
	grep -A6 "^Cells\|FLOW-040" $(LOG_DIR)/eco_synth.log | head -20
eco-synth: $(ECO_SYNTH)

# Check the rebuilt release 1.1 against its record
release-start: $(BUILD_DIR)/eco.odb
	cd $(RELEASE_START_DIR) && sha256sum -c $(abspath $(RELEASE_START_SUMS))

# Patch stage
# It reads the routed database of release 1.1 and both synthesized netlists, and writes
# the release 1.2 database, DEF and netlist. An input of a new cell whose driver lies
# further away than ECO_FAR_INPUT_UM gets a buffer at the driver.
export ECO_FAR_INPUT_UM = 40
export ECO_FEED_BUFFER  = BUFx4_ASAP7_75t_R
ECO_SETTINGS = ECO_NETLIST=$(abspath $(ECO_SYNTH)) ECO_START_NETLIST=$(RELEASE_START_DIR)/sru.v \
  ECO_CELL_SUMMARY=$(abspath $(CELL_SUMMARY)) PYTHON=$(PYTHON) MACRO_LEFS="$(MACRO_LEFS)"
$(eval $(call stamp,functional_eco,eco/functional_eco.tcl eco/repair_hold.tcl eco/cone_diff.py scripts/netlist.py \
  $(BUILD_DIR)/eco.odb $(ECO_SYNTH) $(CELL_SUMMARY) $(RELEASE_START_SUMS) $(STAGE_INPUTS), \
  $(SETTING_VALUES) $(ECO_SETTINGS) ECO_FAR_INPUT_UM=$(ECO_FAR_INPUT_UM) ECO_FEED_BUFFER=$(ECO_FEED_BUFFER)))
$(BUILD_DIR)/functional_eco.inputs: | $(ECO_SYNTH) $(CELL_SUMMARY)
$(BUILD_DIR)/functional_eco.odb: $(BUILD_DIR)/functional_eco.inputs
	cd $(RELEASE_START_DIR) && sha256sum -c $(abspath $(RELEASE_START_SUMS))
	$(ECO_SETTINGS) $(call pnr_command,eco/functional_eco.tcl,$(LOG_DIR)/functional_eco.log) > /dev/null \
	  || { tail -30 $(LOG_DIR)/functional_eco.log; exit 1; }
	grep -h "^\[stage\]" $(LOG_DIR)/functional_eco.log || true
functional-eco: $(BUILD_DIR)/functional_eco.odb
$(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).v: $(BUILD_DIR)/functional_eco.odb

# Picture of the layout with the patched cells marked
$(BUILD_DIR)/eco_patch.png: $(BUILD_DIR)/functional_eco.odb eco/picture.tcl eco/mark_patch.py
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_CELLS=$(RESULTS_DIR)/functional_eco_cells.txt \
	  PICTURE_FILE=$(RESULTS_DIR)/eco_layout.png PICTURE_POINTS=$(RESULTS_DIR)/eco_points.txt \
	  $(call viewer_command,eco/picture.tcl,$(LOG_DIR)/eco_picture.log) > /dev/null \
	  || { tail -20 $(LOG_DIR)/eco_picture.log; exit 1; }
	grep -h "^\[picture\]" $(LOG_DIR)/eco_picture.log
	$(PYTHON) eco/mark_patch.py $(RESULTS_DIR)/eco_layout.png $(RESULTS_DIR)/eco_points.txt \
	  --die $(DIE_SIZE) --out $@
	convert $@ -resize 1200x -colors 64 doc/figures/sru_eco_patch_small.png
.PHONY: eco-picture
eco-picture: $(BUILD_DIR)/eco_patch.png
