# Hand-off views and their read-back

# Views
# The parasitics and the abstract come from the sign-off DEF, and the
# constraints of each mode and the timing models from the final netlist with
# those parasitics, each corner in a session of its own.
VIEW_CORNERS   = slow typ fast
VIEW_MODES     = func shift mbist
VIEW_DEF       = $(FINAL_DIR)/$(DESIGN_NAME).def
VIEW_NETLIST   = $(FINAL_DIR)/$(DESIGN_NAME).v
VIEW_INPUTS    = flow/views_setup.tcl flow/common.tcl flow/views.mk $(VIEW_DEF) $(VIEW_NETLIST) $(COMMON_INPUTS)
VIEW_SETTINGS  = $(foreach v,DESIGN_NAME VIEW_CORNERS TECH_LEF SC_LEF ADDITIONAL_LEFS WC_NLDM_LIB_FILES \
                   TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES WC_MACRO_LIB_FILES TC_MACRO_LIB_FILES BC_MACRO_LIB_FILES \
                   SET_RC_TCL EXTRACTION_RULES,$(v)=$($(v)))
export VIEW_CORNERS

# Typical corner of the views, which the flow itself never reads
export TC_NLDM_LIB_FILES  = $(call lib_files,TT)
export TC_MACRO_LIB_FILES = $(WC_MACRO_LIB_FILES)

# Run one view session and print its figures
# $(1) script, $(2) log name, $(3) settings
define view_session
$(3) $(call viewer_command,$(1),$(LOG_DIR)/$(2).log) > /dev/null \
  || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }
grep -h "^\[stage\]" $(LOG_DIR)/$(2).log || true
endef

# Parasitics of each corner, and the abstract with the first
define view_corner
$(eval $(call stamp,views_$(1),flow/views.tcl $(VIEW_INPUTS),$(VIEW_SETTINGS)))
$(BUILD_DIR)/views_$(1).inputs: | $(VIEW_DEF) $(VIEW_NETLIST)
$(FINAL_DIR)/$(DESIGN_NAME)_$(1).spef: $(BUILD_DIR)/views_$(1).inputs
	$$(call view_session,flow/views.tcl,views_$(1),VIEW_CORNER=$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))
$(FINAL_DIR)/$(DESIGN_NAME).lef: $(FINAL_DIR)/$(DESIGN_NAME)_$(firstword $(VIEW_CORNERS)).spef

# Constraints of each mode and corner with the port delays evaluated
define view_sdc
$(eval $(call stamp,views_$(1)_$(2),flow/views_sdc.tcl constraints/$(DESIGN_NAME)_$(1).sdc \
  constraints/$(DESIGN_NAME)_common.sdc $(SDC_HELPER_DIR)/sdc.tcl $(FINAL_DIR)/$(DESIGN_NAME)_$(2).spef $(VIEW_INPUTS),$(VIEW_SETTINGS)))
$(BUILD_DIR)/views_$(1)_$(2).inputs: | $(FINAL_DIR)/$(DESIGN_NAME)_$(2).spef
$(FINAL_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc: $(BUILD_DIR)/views_$(1)_$(2).inputs
	$$(call view_session,flow/views_sdc.tcl,views_$(1)_$(2),VIEW_MODE=$(1) VIEW_CORNER=$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

# Timing model of each corner, from the functional constraints
define view_lib
$(eval $(call stamp,views_lib_$(1),flow/views_lib.tcl $(FINAL_DIR)/$(DESIGN_NAME)_func_$(1).sdc \
  $(FINAL_DIR)/$(DESIGN_NAME)_$(1).spef $(VIEW_INPUTS),$(VIEW_SETTINGS)))
$(BUILD_DIR)/views_lib_$(1).inputs: | $(FINAL_DIR)/$(DESIGN_NAME)_func_$(1).sdc
$(FINAL_DIR)/$(DESIGN_NAME)_$(1).lib: $(BUILD_DIR)/views_lib_$(1).inputs
	$$(call view_session,flow/views_lib.tcl,views_lib_$(1),VIEW_CORNER=$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_lib,$(corner))))

VIEW_NAMES = $(DESIGN_NAME).gds $(DESIGN_NAME).v $(DESIGN_NAME).lef \
             $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).lib $(DESIGN_NAME)_$(corner).spef \
               $(foreach mode,$(VIEW_MODES),$(DESIGN_NAME)_$(mode)_$(corner).sdc))
VIEW_FILES = $(addprefix $(FINAL_DIR)/,$(VIEW_NAMES))

.PHONY: views check-views check-views-fault
views: $(VIEW_FILES)

# Read-back
# Each view is read in a fresh session as the chip would read it: the
# netlist with the abstract and the models, and the netlist with the
# parasitics and each mode's constraints, whose slack must stay within
# VIEW_SLACK_TOLERANCE_PS of the sign-off run on the same DEF.
VIEW_DIR         ?= $(FINAL_DIR)
CHECK_VIEWS_DIR  ?= build/views_check/readback
READBACK_MODES   ?= $(VIEW_MODES)
READBACK_CORNERS ?= $(VIEW_CORNERS)
SIGNOFF_REPORT   ?= build/signoff/$(DESIGN_NAME)/report.json
VIEW_SLACK_TOLERANCE_PS = 10
# Held by case analysis in the functional mode, so the models give them no arc
VIEW_UNTIMED_PORTS = scan_en scan_mode scan_in*

READBACK_DIR = $(abspath $(CHECK_VIEWS_DIR))
READBACK_RESULTS = $(READBACK_DIR)/abstract.txt \
  $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),$(READBACK_DIR)/timing_$(mode)_$(corner).txt))

$(READBACK_DIR)/abstract.txt: scripts/readback_abstract.tcl flow/views_setup.tcl \
    $(addprefix $(VIEW_DIR)/,$(DESIGN_NAME).v $(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).lib))
	@mkdir -p $(READBACK_DIR)
	READBACK_VIEWS=$(abspath $(VIEW_DIR)) READBACK_RESULT=$@ READBACK_UNTIMED="$(VIEW_UNTIMED_PORTS)" \
	  $(call viewer_command,scripts/readback_abstract.tcl,$(READBACK_DIR)/abstract.log) > /dev/null \
	  || { tail -20 $(READBACK_DIR)/abstract.log; exit 1; }
	grep -h "^\[readback\]" $(READBACK_DIR)/abstract.log

define readback_timing
$(READBACK_DIR)/timing_$(1)_$(2).txt: scripts/readback_timing.tcl flow/views_setup.tcl \
    $(addprefix $(VIEW_DIR)/,$(DESIGN_NAME).v $(DESIGN_NAME)_$(2).spef $(DESIGN_NAME)_$(1)_$(2).sdc)
	@mkdir -p $(READBACK_DIR)
	READBACK_VIEWS=$(abspath $(VIEW_DIR)) READBACK_RESULT=$$@ READBACK_REFERENCE=$(RESULTS_DIR)/views \
	  READBACK_TOLERANCE_PS=$(VIEW_SLACK_TOLERANCE_PS) VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  $$(call viewer_command,scripts/readback_timing.tcl,$(READBACK_DIR)/timing_$(1)_$(2).log) > /dev/null \
	  || { tail -20 $(READBACK_DIR)/timing_$(1)_$(2).log; exit 1; }
	grep -h "^\[readback\]" $(READBACK_DIR)/timing_$(1)_$(2).log
endef
$(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),$(eval $(call readback_timing,$(mode),$(corner)))))

check-views: $(READBACK_RESULTS) $(VIEW_DIR)/$(DESIGN_NAME).gds
	$(PYTHON_EXE) scripts/check_views.py --results $(READBACK_DIR) --modes $(READBACK_MODES) \
	  --corners $(READBACK_CORNERS) --report $(SIGNOFF_REPORT) --def $(VIEW_DEF) \
	  --gds $(VIEW_DIR)/$(DESIGN_NAME).gds --tolerance-ps $(VIEW_SLACK_TOLERANCE_PS)

# Damaged views
# A copy of the views in which the fast functional constraints are the slow
# corner's, the fast shift constraints hold scan_en at its port again, so that
# the clock gates close, and the abstract has lost one pin. The read-back must
# refuse all three.
FAULT_DIR      = build/views_check/fault
FAULT_LEF_PIN  = scan_out[7]
check-views-fault: $(VIEW_FILES)
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)/views
	for name in $(VIEW_NAMES); do ln -s $(FINAL_DIR)/$$name $(FAULT_DIR)/views/$$name; done
	rm $(FAULT_DIR)/views/$(DESIGN_NAME)_func_fast.sdc $(FAULT_DIR)/views/$(DESIGN_NAME)_shift_fast.sdc \
	  $(FAULT_DIR)/views/$(DESIGN_NAME).lef
	cp $(FINAL_DIR)/$(DESIGN_NAME)_func_slow.sdc $(FAULT_DIR)/views/$(DESIGN_NAME)_func_fast.sdc
	{ cat $(FINAL_DIR)/$(DESIGN_NAME)_shift_fast.sdc; echo "set_case_analysis 1 [get_ports {scan_en}]"; } \
	  > $(FAULT_DIR)/views/$(DESIGN_NAME)_shift_fast.sdc
	awk '$$1 == "PIN" && $$2 == "$(FAULT_LEF_PIN)" { skip = 1 } !skip { print } \
	     skip && $$1 == "END" && $$2 == "$(FAULT_LEF_PIN)" { skip = 0 }' \
	  $(FINAL_DIR)/$(DESIGN_NAME).lef > $(FAULT_DIR)/views/$(DESIGN_NAME).lef
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-views VIEW_DIR=$(FAULT_DIR)/views CHECK_VIEWS_DIR=$(FAULT_DIR)/readback \
	     READBACK_MODES="func shift" READBACK_CORNERS=fast > $(FAULT_DIR)/readback.log 2>&1; then \
	  cat $(FAULT_DIR)/readback.log; echo "FAIL: the read-back passed the damaged views"; exit 1; fi
	grep "^\[views\]" $(FAULT_DIR)/readback.log
	grep -q "^\[views\] FAIL func fast setup" $(FAULT_DIR)/readback.log \
	  || { echo "FAIL: the slow constraints passed at the fast corner"; exit 1; }
	grep -q "^\[views\] FAIL shift fast .*clock gates pass no clock edge" $(FAULT_DIR)/readback.log \
	  || { echo "FAIL: the shift constraints that close the clock gates passed"; exit 1; }
	grep "^\[views\] FAIL" $(FAULT_DIR)/readback.log | grep -qF "$(FAULT_LEF_PIN)" \
	  || { echo "FAIL: the abstract without $(FAULT_LEF_PIN) passed"; exit 1; }
	echo "PASS: the read-back refused all three damaged views"
