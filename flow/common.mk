# Shared flow settings
FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_SCRIPTS = $(abspath $(FLOW_DIR)/scripts)

export PLATFORM = asap7

# Synthesis
export CORNER = WC

# Map logic to RVT; repair may swap to LVT or SLVT by slack
# The first Vt named also gives the flops and the clock tree.
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_L *_ASAP7_75t_SL
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =

# Memories
SRAM_VIEWS = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/NLDM/$(sram).lib)

# Corners
export CORNERS = slow fast
MACRO_SLOW_LIBS = $(ADDITIONAL_LIBS)
MACRO_FAST_LIBS = $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
MACRO_TYPICAL_LIBS = $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/timing.tcl

# Repair hold with 15 ps to spare
# A partition's hold reads 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 15

# Repair setup with 10 ps to spare
# Sign-off's extraction read the routed bank 4 ps short of the flow's own
# repair target (run r21, a clock gate's enable at SS).
export SETUP_SLACK_MARGIN = 10

# Floorplan
export PLACE_SITE = asap7sc7p5t
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair
# Slew and capacitance are repaired to 70% and 90% of their limits, because
# routing adds to both. A routed bank still had a 62 um scan hop at 331 ps
# against the 320 ps limit after repair to 80%.
export SLEW_MARGIN = 30
export CAP_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
# Smaller leaf clusters keep clock-pin slew under sign-off's 60 ps at the
# typical corner; the stock clusters left 14 bank registers at 70 ps.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40

# Routing
export MIN_ROUTING_LAYER = M2
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl

# Final stage
# Drivers of clock pins over 57 ps of slew at the typical corner take their
# SLVT twins, 3 ps inside sign-off's limit of 60 ps, and so do the cells of
# setup paths under 5 ps of slack at SS. The flow's extraction read the
# routed bank's worst path as sign-off did (-0.6 ps, run r22), 11 ps below
# the margin that global routing had left it.
export CLOCK_SLEW_BAR = 57
export SETUP_VT_MARGIN = 5
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_vt.tcl
