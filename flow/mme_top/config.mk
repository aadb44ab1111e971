# Engine top
include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = mme_top
export DESIGN_NICKNAME = mme_top

# Partition views
# Synthesis takes the views' Liberty cells in place of the partitions' RTL.
# Before the partitions have views, it black-boxes them instead, and reads
# the Liberty of the SRAMs that their RTL names.
PARTITIONS = mme_bank mme_seq
VIEW_LIBS = $(wildcard $(foreach level,$(PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level)_slow.lib))
ifeq ($(VIEW_LIBS),)
SRAMS = fakeram_256x64 fakeram7_64x28
export SYNTH_BLACKBOXES = $(PARTITIONS)
else
export ADDITIONAL_LEFS = $(foreach level,$(PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level).lef)
export ADDITIONAL_LIBS = $(VIEW_LIBS)
endif
MACRO_SLOW_LIBS = $(ADDITIONAL_LIBS)
MACRO_FAST_LIBS = $(foreach level,$(PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level)_fast.lib)
MACRO_TYPICAL_LIBS = $(foreach level,$(PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level)_typical.lib)
export ADDITIONAL_GDS = $(foreach level,$(PARTITIONS),$(FLOW_BUILD)/$(level)/results/asap7/$(level)/base/6_final.gds)

# Gated clocks timed as sign-off times them, from the first stage on
# The sequential Liberty files are read through copies without the clock
# gates' "when" condition (FLOW_UNGATED_DIR in flow/flow.mk), so that shift
# mode's held test enable leaves no register behind a gate untimed.
export UNGATED_LIBERTY_DIR = $(FLOW_BUILD)/liberty
ungated_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(UNGATED_LIBERTY_DIR)/$(notdir $(lib)),$(lib)))
export SLOW_LIB_FILES = $(call ungated_libs,$(WC_NLDM_LIB_FILES)) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(call ungated_libs,$(BC_NLDM_LIB_FILES)) $(MACRO_FAST_LIBS)
export TYPICAL_LIB_FILES = $(call ungated_libs,$(TC_NLDM_LIB_FILES)) $(MACRO_TYPICAL_LIBS)

# Floorplan
export DIE_AREA = 0 0 375.84 187.92
export CORE_AREA = 0 0 375.84 187.92
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_V = M5 M7
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export SCAN_CHAINS = 2
# Longest chain of each partition, from its own stitching
export SCAN_BLOCK_CHAIN_LENGTHS = mme_bank 273 mme_seq 1151

# Timing views
# The AXI clock is generated on its clock gate's output, which the timing
# model cannot name in an arc; the views time its registers on clk
# (flow/scripts/abstract.tcl).
export VIEW_GATED_CLOCKS = axi_clk

# Placement
export PLACE_DENSITY_LB_ADDON = 0.2
# The AXI slave's region steers global placement only
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_global_place_done.tcl

# Clock tree
# The partitions' registers see the clock about 360 ps (slow corner) after
# their clock pins, the bank's mean arrival in its routed run. The top's own
# registers are delayed to match by the tree-completion hook. The tree
# builder balances to the partitions' insertion, and again below the AXI
# clock gate, where it put 13 extra stages ahead of the gate and clocked the
# AXI registers 560 ps after the core registers that feed them. Delay buffers
# for macros are left out here, and the hook lets the gate skip its chain.
# The tree's buffers avoid the partitions: legalized out of a partition, one
# landed 145 um from its registers in the west channel (559 ps of slew).
# CTS_ARGS replaces the flow's own flags, so the repair of the wire from the
# clock port to the root buffers is named again. Without it, run r22 read
# 397 ps of slew at SS at the root buffer's input after global routing
# (limit 320).
export CTS_ARGS = -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} \
  -delay_buffer_derate 0 -obstruction_aware -repair_clock_nets
export CLOCK_PORT_NET = clk
export CLOCK_NAME = core_clk
export AXI_CLOCK_NAME = axi_clk
export AXI_CLOCK_GATE = u_axi_gate/u_cell
# The partitions clock their registers 355 to 364 ps after their clock pins
# at SS. The tree script judges arrivals with placement parasitics, which put
# the partitions' pins later against the top's registers than global routing
# does: with 360 the routed top's registers came some 85 ps after the
# partitions' (run r22), and with 300 they come within 20 ps at global
# routing (trial t6).
export PARTITION_CLOCK_LATENCY = 300
# Port registers more than 20 ps before their clock's mean get delay buffers
export PORT_REGISTER_SPREAD = 20
# Leaf buffers farther than 20 um from their registers move to them
export CLOCK_LEAF_RECENTER = 20
# Registers farther than 25 um from their clock driver get a buffer beside them
export CLOCK_LOCAL_BUFFER_DISTANCE = 25

# Routing across the sequencer
# Repair keeps the buffers that take west-east nets through the south channel.
export CROSSING_BLOCK = mme_seq
export SKIP_BUFFER_REMOVAL = 1

# Repair after global routing
# The two-corner session's repair after global routing inserted 1,386 hold
# buffers on 182 endpoints and stopped at its buffer limit (RSZ-0060),
# chasing the fast corner against latencies that the session mixes. The top
# repairs at one corner after the tree and after global routing instead
# (FLOW_CORNER_REPAIR in flow/flow.mk), with slew and capacitance repaired
# to the common margins before detailed routing.
export SKIP_INCREMENTAL_REPAIR = 1

# Routing
export MAX_ROUTING_LAYER = M7
