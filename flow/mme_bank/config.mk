# Bank partition
include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = mme_bank
export DESIGN_NICKNAME = mme_bank
SRAMS = fakeram_256x64

# Floorplan
export DIE_AREA = 0 0 146.016 90.72
export CORE_AREA = 0 0.27 146.016 90.45
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bank_macros.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/bank_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
export SCAN_CHAINS = 4

# Placement
export PLACE_DENSITY_LB_ADDON = 0.2

# Routing
export MAX_ROUTING_LAYER = M6
