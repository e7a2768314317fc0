# Bacolod-SRU build

NUM_THREADS ?= 8
BUILD_DIR   ?= build/flow
export NUM_THREADS

include flow/config.mk
include tools/tools.mk
include tools/checks.mk
include tools/equiv.mk

export RESULTS_DIR = $(abspath $(BUILD_DIR))
export REPORTS_DIR = $(RESULTS_DIR)/reports
export LOG_DIR     = $(RESULTS_DIR)/logs
export SYNTH_NETLIST    = $(RESULTS_DIR)/synth.v
export SYNTH_STAGES_DIR = $(RESULTS_DIR)/synth_stages

.PHONY: all synth floorplan place check-place check-floorplan check-floorplan-fault clean-flow FORCE
all: place

# Content stamps
# A stage runs again only when the hash of its inputs changes. The stamp
# file is rewritten only then, so its date follows the content.
define stamp
$(BUILD_DIR)/$(1).inputs: FORCE | $(filter $(BUILD_DIR)/%,$(2))
	@mkdir -p $(BUILD_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@{ sha256sum $(2) | sed 's| .*/| |'; echo '$(strip $(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; \
	 else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef

COMMON_INPUTS = flow/config.mk tools/tools.mk flow/macro_lef.py
FLOW_SETTINGS = $(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' flow/config.mk)
SETTING_VALUES = $(foreach v,$(FLOW_SETTINGS),$(v)=$($(v)))
SYNTH_SETTINGS = $(filter SYNTH_% DESIGN_NAME VERILOG_FILES SDC_FILE ASAP7_USE_VT %_LIB_FILES \
                   TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS,$(FLOW_SETTINGS))
SYNTH_INPUTS  = $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(COMMON_INPUTS)
STAGE_INPUTS  = flow/common.tcl $(SDC_FILE) $(COMMON_INPUTS)

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(foreach v,$(SYNTH_SETTINGS),$(v)=$($(v)))))
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	$(synth_command) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	grep -A6 "^Cells\|FLOW-040" $(LOG_DIR)/synth.log | head -20

# Layout stages
# Each stage reads the database of the one before it and writes its own.
define stage
$(eval $(call stamp,$(1),flow/$(1).tcl $(BUILD_DIR)/$(2) $(STAGE_INPUTS),$(SETTING_VALUES)))
$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).inputs
	$$(call pnr_command,flow/$(1).tcl,$(LOG_DIR)/$(1).log) > /dev/null \
	  || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	grep -h "^\[stage\]" $(LOG_DIR)/$(1).log || true
endef

$(eval $(call stage,floorplan,synth.v))
$(eval $(call stage,pins,floorplan.odb))
$(eval $(call stage,pdn,pins.odb))
$(eval $(call stage,scan_swap,pdn.odb))
$(eval $(call stage,place,scan_swap.odb))
$(eval $(call stage,scan_stitch,place.odb))
$(eval $(call stage,detail_place,scan_stitch.odb))

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/detail_place.odb $(BUILD_DIR)/place.png

# Layout picture
$(eval $(call stamp,picture,flow/picture.tcl $(BUILD_DIR)/detail_place.def $(COMMON_INPUTS)))
$(BUILD_DIR)/place.png: $(BUILD_DIR)/picture.inputs
	PICTURE_DEF=$(RESULTS_DIR)/detail_place.def PICTURE_FILE=$(RESULTS_DIR)/place.png \
	  $(call viewer_command,flow/picture.tcl,$(LOG_DIR)/picture.log) > /dev/null \
	  || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	convert $(PICTURE_DOC_FILE) -resize 1200x -colors 64 doc/figures/sru_placement_small.png
$(BUILD_DIR)/detail_place.def: $(BUILD_DIR)/detail_place.odb

# Picture of the routed design
$(eval $(call stamp,route_picture,flow/picture.tcl build/final/$(DESIGN_NAME).def $(COMMON_INPUTS)))
$(BUILD_DIR)/route.png: $(BUILD_DIR)/route_picture.inputs
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_FILE=$(RESULTS_DIR)/route.png \
	  $(call viewer_command,flow/picture.tcl,$(LOG_DIR)/route_picture.log) > /dev/null \
	  || { tail -20 $(LOG_DIR)/route_picture.log; exit 1; }
	convert $(PICTURE_DOC_FILE) -resize 1200x -colors 64 doc/figures/sru_routed_small.png
route-picture: $(BUILD_DIR)/route.png

# Placement checks: unconstrained endpoints, macros, supply pins, SDC names
check-place: $(BUILD_DIR)/detail_place.odb
	CHECK_DEF=$(RESULTS_DIR)/detail_place.def \
	  $(call viewer_command,flow/place_check.tcl,$(LOG_DIR)/place_check.log) > /dev/null \
	  || { grep -h "FAIL\|rror" $(LOG_DIR)/place_check.log; exit 1; }
	@if grep -h "not found" $(LOG_DIR)/place_check.log | grep -v "object 'NULL'"; then \
	  echo "FAIL: a constraint matches nothing"; exit 1; fi
	grep -h "^\[stage\]\|^check_place" $(LOG_DIR)/place_check.log

# Floorplan and scan check
check-floorplan: $(BUILD_DIR)/detail_place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS_DIR)/floorplan.def \
	  $(call viewer_command,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan.log)
	CHECK_STAGE=placed CHECK_DEF=$(RESULTS_DIR)/detail_place.def \
	  $(call viewer_command,scripts/check_floorplan.tcl,$(LOG_DIR)/check_placed.log)

# Run the check on a copy with bank 0 turned, and on a floorplan with a wider
# die, and expect both to fail
check-floorplan-fault: $(BUILD_DIR)/detail_place.odb
	awk '/ $(FP_BANK_MACRO) \+ (FIXED|PLACED)/ && !done { sub(/ W ;/, " N ;"); done = 1 } { print }' \
	  $(RESULTS_DIR)/detail_place.def > $(RESULTS_DIR)/detail_place_fault.def
	if CHECK_STAGE=placed CHECK_DEF=$(RESULTS_DIR)/detail_place_fault.def \
	  $(call viewer_command,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan_fault.log); then \
	  echo "FAIL: the check passed a turned bank macro"; exit 1; \
	else echo "PASS: the check refused a turned bank macro"; fi
	awk '/^DIEAREA/ { $$7 = $$7 + 1080 } { print }' $(RESULTS_DIR)/floorplan.def > $(RESULTS_DIR)/floorplan_fault.def
	if CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS_DIR)/floorplan_fault.def \
	  $(call viewer_command,scripts/check_floorplan.tcl,$(LOG_DIR)/check_outline_fault.log); then \
	  echo "FAIL: the check passed a die 1.08 um wider than the frozen outline"; exit 1; \
	else echo "PASS: the check refused a die 1.08 um wider than the frozen outline"; fi

clean-flow:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(BUILD_DIR)/*.inputs $(BUILD_DIR)/synth.v

# Back end stages, project checks and protocol models
-include flow/backend.mk
include flow/views.mk
include flow/macros.mk
include scripts/checks.mk
include model/murphi/model.mk

# Continuous integration
# Function checks from the sources, the flow through placement with its checks,
# equivalence of the placed netlist, and the early sign-off of the placed design.
CI_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early
ci: ci-function check-place check-floorplan check-floorplan-fault equiv ci-early

ci-function:
	signoff run signoff/sru.toml --only $(CI_FUNCTION) --out build/signoff/ci-function -j $(NUM_THREADS)

ci-early: $(BUILD_DIR)/detail_place.def
	signoff run signoff/sru.toml --early $(BUILD_DIR)/detail_place.def --out build/signoff/ci-early -j $(NUM_THREADS)

# Sign-off: the whole flow to GDS, the sign-off command, and the project's own checks
# SIGNOFF_FLAGS=--release applies the release bars. The flow repeats exactly at its
# thread count, so the sign-off command takes its own.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(NUM_THREADS)
.PHONY: signoff
signoff: gds
	signoff run signoff/sru.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS)
	$(MAKE) checks clock-report CLOCK_REPORT_STAGE=eco
	$(MAKE) views check-views check-views-fault

# Run a script of your own in the router with the flow's settings
.PHONY: pnr-script
pnr-script:
	$(call pnr_command,$(SCRIPT),$(LOG_DIR)/pnr_script.log)
