# Back-end stages: clock tree, routing, final database, GDS and hand-off views

# Clock tree
# The trunk is built by the flow itself: a spine from the west port to the
# centre of the strip and a balanced tree to one tap per slice.
export CTS_CLOCK_PORTS      = clk pclk tck
export CTS_CORE_CLOCK       = clk
export CTS_CLOCK_GATE_PATTERN = ICG*
export CTS_BUFFER_PATTERN   = BUF*
export CTS_TRUNK_BUFFER     = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_SPINE_STEP       = 60
# Trees are built of the LVT BUFx4 to BUFx8 to the slew limit at the slow
# corner, 4/5 of the 60 ps allowed at the clock pins, not far under it.
export CTS_BUFFERS          = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx6f_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_LEAF_SLEW        = 48
export CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_GATED_ROOT_BUFFER = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_MACRO_BUFFER     = BUFx16f_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_MAX_SKEW         = 20
export CTS_CLUSTER_SIZE     = 32
export CTS_CLUSTER_DIAMETER = 50
export CTS_APPLY_NDR        = root_only
export CTS_HOLD_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN    = 10
# Hold repair puts BUFx2 cells, about 10 ps each at FF and 2.5 times that at
# SS, ahead of the first pin back from the end whose late paths keep this
# floor with them.
export HOLD_CELL            = BUFx2_ASAP7_75t_R
export HOLD_CELL_FAST_PS    = 10
export HOLD_CELL_SLOW_RATIO = 2.5
export HOLD_BRANCH_SETUP_FLOOR = 30
export HOLD_BRANCH_PASSES   = 3

# Routing
# Capacity cuts by layer for global routing; M6 keeps most of its tracks for
# the crossbar. The detailed router routed every earlier layout clean with
# up to 38 gcell edges over cuts of 0.3 on M2 and 0.2 on M4, so those two
# are cut less, and global routing now stops on any overflow.
export GRT_LAYER_ADJUSTMENTS = M2 0.2 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1
export GRT_ITERATIONS      = 100
# Edges over the derated capacity that the stage accepts: none for the
# design, more only for trial layouts that are not routed in detail
export GRT_OVERFLOW_MAX    = 0
# Rounds of spreading the cells within this distance of an edge still over
# capacity after the route of the repaired netlist, each with a new route
export GRT_SPREAD_ROUNDS   = 3
export GRT_SPREAD_UM       = 3
export GRT_USAGE_LAYERS     = M2 M4 M6
export GRT_M6_USAGE_MAX     = 85
export DRT_END_ITERATION    = 64

# Clock report limits: slice taps within 20 ps of each other, port
# registers within 5% of the period of the mean arrival
export CLOCK_TAP_SPREAD_MAX = 20
export CLOCK_PORT_SHARE_MAX = 5
export CLOCK_REPORT_SKIP_PORTS = clk pclk tck rst_n preset_n trst_n scan_en scan_mode

# Fill and final database
# Each threshold flavour fills beside its own cells.
export FILL_CELL_PATTERNS   = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) DECAPx*_ASAP7_75t_$(vt))
export PHYSICAL_CELL_PATTERNS = FILLER* DECAP* TAPCELL*
export FINAL_DIR           ?= $(abspath build/final)

# GDS merge
export KLAYOUT_TECH_FILE    = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES            = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit ships no layout of the SRAM macros; they stay as their LEF pins.
export GDS_ALLOW_EMPTY      = fake.*
export GDS_PIN_DATATYPE     = 251

# ECO
# The ECO extracts its own parasitics unless a folder of sign-off SPEF of this same
# layout is named here.
export SIGNOFF_PARASITICS  ?= none
# The ECO repairs failing setup ends to the setup margin, and hold ends
# under the hold margin to it, in ps. On the layout of f8c5993 its timing
# read setup 12 ps worse than the sign-off run; on that of 3053181 it read
# hold up to 7.5 ps better, on four input ends that missed by 2.9 ps there.
export ECO_SETUP_MARGIN    = 5
export ECO_HOLD_MARGIN     = 10
# Ends from input ports get 10 ps more: at the layout of 5657d88 the
# sign-off run read hold 9.3 ps worse than this timing on two edge-stream
# inputs into lane 0, whose port delays count from the mean clock arrival
# that each session finds anew.
export ECO_HOLD_PORT_EXTRA = 10
# Port registers further than this from the mean clock arrival at SS get
# their clock moved; the limit is 50 ps, and the sign-off run read 1.1 ps
# more than the clock report on the layout of aaa1cee.
export ECO_PORT_CLOCK_BAND = 42
# Threshold recovery: cells with setup slack over the floor and a guard
# go one threshold up, the largest guard first. The floor leaves 16 ps over
# the sign-off aim of 20 ps at SS for the difference between this timing
# and the sign-off run's: on the layout of 79fe7df the sign-off run read the
# crossbar path from lane 0 to bank 1's address 15.6 ps slower (18.3 ps).
export VT_SETUP_FLOOR      = 36
export VT_GUARDS           = 60 30 10
export VT_STEPS            = _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R
export VT_HELD_CELLS       = ICG* TIE* $(PHYSICAL_CELL_PATTERNS)
export VT_SUFFIX_PATTERN   = _ASAP7_75t_(SL|L|R)$$
export EXTRACTION_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules

PYTHON_EXE ?= python3

BACKEND_SETTINGS = $(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' flow/backend.mk)
SETTING_VALUES   = $(foreach v,$(FLOW_SETTINGS) $(BACKEND_SETTINGS),$(v)=$($(v)))
STAGE_INPUTS    += flow/backend.tcl flow/backend.mk flow/scan_reorder.tcl

.PHONY: cts route final gds eco clock-report

$(eval $(call stage,cts,detail_place.odb))
$(eval $(call stage,global_route,cts.odb))
$(eval $(call stage,detail_route,global_route.odb))
$(eval $(call stage,fill,detail_route.odb))
$(eval $(call stage,final,fill.odb))

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/detail_route.odb
final: $(BUILD_DIR)/final.odb
eco: $(BUILD_DIR)/eco.odb
$(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).v: $(BUILD_DIR)/eco.odb

# Timing ECO on the final database; it writes the sign-off DEF and netlist
$(eval $(call stamp,eco,flow/eco.tcl $(BUILD_DIR)/final.odb $(STAGE_INPUTS) $(wildcard $(SIGNOFF_PARASITICS)/*.spef),$(SETTING_VALUES)))
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.inputs
	$(call pnr_command,flow/eco.tcl,$(LOG_DIR)/eco.log) > /dev/null || { tail -30 $(LOG_DIR)/eco.log; exit 1; }
	grep -h "^\[stage\]" $(LOG_DIR)/eco.log || true

# Merged GDS
$(eval $(call stamp,gds,flow/gds.py $(FINAL_DIR)/$(DESIGN_NAME).def $(GDS_FILES) $(COMMON_INPUTS) flow/backend.mk,$(SETTING_VALUES)))
$(BUILD_DIR)/gds.inputs: | $(FINAL_DIR)/$(DESIGN_NAME).def
$(FINAL_DIR)/$(DESIGN_NAME).gds: $(BUILD_DIR)/gds.inputs
	$(PYTHON_EXE) flow/gds.py > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	grep -h "^\[stage\]" $(LOG_DIR)/gds.log || true
gds: $(FINAL_DIR)/$(DESIGN_NAME).gds

# Clock skew and insertion by slice
CLOCK_REPORT_STAGE ?= detail_route
clock-report: $(BUILD_DIR)/$(CLOCK_REPORT_STAGE).odb
	CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) \
	  $(call pnr_command,scripts/clock_report.tcl,$(LOG_DIR)/clock_report_$(CLOCK_REPORT_STAGE).log) > /dev/null; \
	  status=$$?; sed -n '/^\[clock\]/p' $(LOG_DIR)/clock_report_$(CLOCK_REPORT_STAGE).log; exit $$status
