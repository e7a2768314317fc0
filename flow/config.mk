# Flow settings by stage

# Design and kit
export DESIGN_NAME      = sru
export PLATFORM         = asap7
export PLATFORM_DIR     = $(FLOW_HOME)/platforms/asap7
export VERILOG_FILES   ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE        ?= constraints/sru_flow.sdc
# The constraints read the sign-off command's helper procedures
export SDC_HELPER_DIR   = /opt/signoff

# Libraries
# The first threshold gives the flops, taps, ties and clock buffers.
export ASAP7_USE_VT     = LVT RVT SLVT
VT_TAGS                 = $(patsubst %VT,%,$(ASAP7_USE_VT))
PRIMARY_VT_TAG          = $(firstword $(VT_TAGS))
LIB_DIR                 = $(PLATFORM_DIR)/lib/NLDM
lib_files = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
MACRO_NAMES             = fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64
export WC_NLDM_LIB_FILES  = $(call lib_files,SS)
export BC_NLDM_LIB_FILES  = $(call lib_files,FF)
# The macros have a typical view only, used at both corners.
export WC_MACRO_LIB_FILES = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export BC_MACRO_LIB_FILES = $(WC_MACRO_LIB_FILES)
export TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF           = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(PRIMARY_VT_TAG)_1x_220121a.lef
# The flow reads run-time copies of the macro LEFs, made by flow/macros.mk.
MACRO_LEF_DIR           = $(abspath $(BUILD_DIR))/macros
MACRO_LEFS              = $(foreach m,$(MACRO_NAMES),$(MACRO_LEF_DIR)/$(m).lef)
export ADDITIONAL_LEFS  = $(foreach vt,$(wordlist 2,9,$(VT_TAGS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                          $(MACRO_LEFS)
export SET_RC_TCL       = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS      = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE       = asap7sc7p5t

# Cells kept out of every stage
# DFFHQx4, DFFLQx4 and the set-reset flop have no scan twin; SDF and ICG
# cells enter only by the scan swap and by the clock gates.
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
                          DFFHQx4* DFFLQx4* DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL

# Synthesis
export SYNTH_DONT_USE_CELLS  = DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL \
                               DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
export SYNTH_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export SYNTH_KEEP_MODULES    = sru_sync sru_tap
export SYNTH_SLVT_MAX_PCT    = 25

# Floorplan
# The outline was frozen at RTL freeze (372912f), sized from that synthesis
# at the starting utilization; utilization counts cells and macros over the
# core, and the aspect ratio is height over width.
export DIE_SIZE           = 463.212 94.230
export CORE_SIZE          = 461.052 92.070
export CORE_UTILIZATION   = 52
export CORE_ASPECT_RATIO  = 0.2
export FP_WEST_WIDTH      = 40
export FP_SLICES          = 8
# Heights of the three logic bands, north, middle and south, as weights
export FP_BAND_WEIGHTS    = 17 18 16
export FP_BANK_MACRO      = fakeram_256x64
export FP_EDGE_MACRO      = fakeram7_2048x39
export FP_DEGREE_MACRO    = fakeregfile_128x64
# Staging is written from the middle band, CSR read by the south band
export FP_STAGING_PATTERN = *stag*
export FP_CSR_PATTERN     = *csr*
export FP_BANK_ORIENT     = R90
export FP_STAGING_ORIENT  = R270
export FP_CSR_ORIENT      = R90
# Macro pins face the channels and are reached from M5 tracks
export FP_MACRO_PIN_LAYER = M5
# The pin stubs lie 0.024 um from the macro's M4 supply straps, under an M4
# obstruction that counts as wide metal. The run-time LEF starts both at the
# wide-metal spacing past the stubs, so a via pad on a stub is legal.
export MACRO_PIN_CLEARANCE = 0.072
export MACRO_PLACE_HALO   = 2.0 2.0
export MACRO_ROWS_HALO_X  = 2.0
export MACRO_ROWS_HALO_Y  = 1.08
# Row pieces shorter than this beside a macro would get no tap, so they go.
export FP_MIN_ROW_WIDTH   = 14.0
export TAP_CELL_NAME      = TAPCELL_ASAP7_75t_$(PRIMARY_VT_TAG)
export TAPCELL_DISTANCE   = 25

# Pins
export IO_PLACER_H        = M6
export IO_PLACER_V        = M5 M7

# Power grid
export PDN_RAIL_WIDTH     = 0.018
export PDN_M5_WIDTH       = 0.12
export PDN_M5_PITCH       = 5.4
export PDN_M6_WIDTH       = 0.288
export PDN_M6_PITCH       = 5.4
export PDN_M7_WIDTH       = 0.544
export PDN_M7_PITCH       = 10.8
# M8 is at the kit's maximum width, and both meshes keep the 1.0 um spacing
# of wide metal between VDD and VSS.
export PDN_M8_WIDTH       = 2.0
export PDN_M8_PITCH       = 6.0
export PDN_M9_WIDTH       = 3.0
export PDN_M9_PITCH       = 8.0
# The degree banks' own M7 straps (1) or the core grid alone over them (0)
export PDN_DEGREE_GRID    = 1
export PDN_DEGREE_M7_WIDTH = 0.544
export PDN_DEGREE_M7_PITCH = 5.4
export PDN_M6_M7_CUT_PITCH = 0.078
export PDN_M8_M9_CUT_PITCH = 0.114

# Scan
export SCAN_CHAINS        = 8
export SCAN_SYNC_MODULE   = sru_sync*
export SCAN_EXCLUDE_MODULES = sru_tap*
export SCAN_PCLK_CHAIN    = 7
export SCAN_FUNC_CLOCK    = clk
export SCAN_APB_CLOCK     = pclk
export SCAN_EN_PORT       = scan_en
export SCAN_COLUMN_WIDTH  = 6.0
export SCAN_EN_LEAF_FANOUT = 24
export SCAN_EN_BUFFER     = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)

# Placement
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MIN_CLK_ROUTING_LAYER = M4
export CLOCK_WIRE_LAYER   = M5
export PLACE_DENSITY      = 0.62
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export SETUP_SLACK_MARGIN = 0
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_$(PRIMARY_VT_TAG) H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_$(PRIMARY_VT_TAG) L

# Picture
export PICTURE_WIDTH_PX   = 3000
export PICTURE_DOC_WIDTH_PX = 2000
export PICTURE_DOC_FILE   = $(RESULTS_DIR)/place_doc.png
