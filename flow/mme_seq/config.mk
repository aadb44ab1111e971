# Sequencer partition
include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = mme_seq
export DESIGN_NICKNAME = mme_seq
SRAMS = fakeram_256x64 fakeram7_64x28

# Floorplan
export DIE_AREA = 0 0 57.456 181.44
export CORE_AREA = 0 0.27 57.456 181.17
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/seq_macros.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/seq_pins.tcl
export IO_PLACER_V = M3 M5
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
export SCAN_CHAINS = 4

# Placement
export PLACE_DENSITY_LB_ADDON = 0.2
export SPARE_ANCHORS = u_issue/* u_rdq/*

# Routing
export MAX_ROUTING_LAYER = M6

# Spread pins for access on M2 and M3
# The first detailed route stopped at 1,011 markers, mostly spacing and
# end-of-line rules on M2 and M3 next to cell pins.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Power
# M5 straps over the SRAMs four times as dense as the core grid's
export SRAM_STRAP_PITCH = 1.35
