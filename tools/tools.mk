# Tool commands and options

# Synthesis
SYNTH          = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
synth_command  = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route; flow scripts use OpenROAD's commands only
PNR            = laypnr
PNR_FLAGS      = -threads $(NUM_THREADS) -no_init -no_splash -exit
pnr_command    = $(PNR) $(PNR_FLAGS) -log $(2) $(1)
# The tree builder's own option for the slew that the leaves aim at
export CTS_TOOL_ARGS = -max_slew $(CTS_LEAF_SLEW)

# Pictures and the floorplan check read DEF in OpenROAD
VIEWER         = openroad
VIEWER_FLAGS   = -threads $(NUM_THREADS) -no_init -no_splash -exit
viewer_command = QT_QPA_PLATFORM=offscreen $(VIEWER) $(VIEWER_FLAGS) -log $(2) $(1)

# Simulation and equivalence
SIM            = poppy
EQUIV          = eqcheck
