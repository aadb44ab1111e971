# Implementation flow targets
FLOW_LEVELS = mme_bank mme_seq mme_top
FLOW_PARTITIONS = mme_bank mme_seq
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_RTL_DIR ?= $(FLOW_ROOT)/rtl
FLOW_SDC_DIR ?= $(FLOW_ROOT)/constraints
FLOW_BUILD = $(FLOW_ROOT)/build/flow
FLOW_CORES = 4
ABSTRACT_SOURCE ?= 6_final

# Read each level's own RTL files
# The behavioural SRAM models stay out. A partition reads only its own
# modules, so that a change elsewhere does not rebuild it.
FLOW_RTL = $(filter-out $(FLOW_RTL_DIR)/sram/%,$(wildcard $(FLOW_RTL_DIR)/*.sv $(FLOW_RTL_DIR)/*/*.sv))
FLOW_RTL_mme_bank = $(addprefix $(FLOW_RTL_DIR)/,mme_bank.sv mme_bank_lane.sv mme_sram_256x64.sv)
FLOW_RTL_mme_seq = $(wildcard $(FLOW_RTL_DIR)/mme_seq*.sv) $(addprefix $(FLOW_RTL_DIR)/,mme_sram_256x64.sv mme_sram_64x28.sv)
FLOW_RTL_mme_top = $(FLOW_RTL)

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so it is
# given on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Map logic for the core clock's period
# The level's SDC is read through a copy in which ORFS cannot find the period.
FLOW_PERIOD_PS = 1111

# ORFS's rules need one job at a time: under a parallel make its floorplan
# stage stops (no rule to make 2_1_floorplan.sdc), so each call to it runs
# with -j1 whatever the caller's -j.
flow_work = $(FLOW_BUILD)/$(1)
flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_views = $(FLOW_BUILD)/$(1)/views
flow_args = -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(call flow_work,$(1)) \
  FLOW_BUILD=$(FLOW_BUILD) \
  VERILOG_FILES="$(FLOW_RTL_$(1))" \
  SDC_FILE=$(call flow_work,$(1))/constraints.sdc \
  CONSTRAINTS_FILE=$(FLOW_SDC_DIR)/$(1).sdc \
  ABC_CLOCK_PERIOD_IN_PS=$(FLOW_PERIOD_PS) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Stages by their ORFS targets
# Synthesis ends at the netlist, which the top can write before any
# partition has views.
flow_stage_synth = $(call flow_results,$(1))/1_2_yosys.v
flow_stage_floorplan = floorplan
flow_stage_place = place
flow_stage_cts = cts
flow_stage_route = route
flow_stage_final = finish
flow_stage_gds = gds
flow_stage_clean = clean_all

# Read each level's constraints through a one-line copy
# ORFS copies the SDC into its results folder, where the level's SDC would
# no longer find the files that it sources beside itself. The copy is renewed
# whenever the level's own or a shared constraint file changes, so synthesis
# reruns then.
FLOW_SHARED_SDC = $(filter-out $(FLOW_SDC_DIR)/mme_%,$(wildcard $(FLOW_SDC_DIR)/*.sdc))
$(FLOW_BUILD)/%/constraints.sdc: $(FLOW_SDC_DIR)/%.sdc $(FLOW_SDC_DIR)/%_ports.sdc $(FLOW_SHARED_SDC)
	mkdir -p $(@D)
	echo "source $(FLOW_SDC_DIR)/$*.sdc" > $@

# The top repairs at one corner after the tree and after global routing
FLOW_CORNER_REPAIR_mme_top = 1

define FLOW_LEVEL_RULES
.PHONY: flow-$(1)-synth flow-$(1)-floorplan flow-$(1)-place flow-$(1)-cts flow-$(1)-route flow-$(1)-final flow-$(1)-gds flow-$(1)-clean
flow-$(1)-synth flow-$(1)-floorplan flow-$(1)-place flow-$(1)-cts flow-$(1)-route flow-$(1)-final flow-$(1)-gds flow-$(1)-clean: flow-$(1)-%: $(FLOW_BUILD)/$(1)/constraints.sdc
	$(if $(FLOW_CORNER_REPAIR_$(1)),$$(if $$(filter route final gds,$$*),$$(MAKE) flow-$(1)-corners))
	$$(MAKE) $$(call flow_args,$(1)) $$(call flow_stage_$$*,$(1))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call FLOW_LEVEL_RULES,$(level))))

# Repair at one corner after the tree and after global routing
# A level that names FLOW_CORNER_REPAIR gets flow/scripts/corner_repair.tcl
# on its 4_cts and 5_1_grt databases, each time the stage before has been
# made again, in the sessions that it lists as corner and mode: slow
# (slew, capacitance, setup and hold) and fast (hold) against the flow's
# constraints, hold against the shift-mode constraints, and a last slow
# session, because fast sessions' hold cells drove up to 356 ps of slew at
# SS (limit 320). In shift mode the AXI inputs count from another reference
# register than in the flow's constraints, and the routed top missed hold on
# 73 of them by up to 23 ps in a trial without the shift sessions.
FLOW_CORNER_PASSES_mme_top = slow:func fast:func fast:shift slow:shift slow:func
flow_corner_step = r=$(call flow_results,$(1)); \
  if [ ! -e $$$$r/$(2).corners -o $$$$r/$(2).odb -nt $$$$r/$(2).corners ]; then \
    pass=0; \
    for session in $(FLOW_CORNER_PASSES_$(1)); do \
      pass=$$$$((pass + 1)); corner=$$$${session%:*}; mode=$$$${session/*:/}; \
      constraints=$(FLOW_SDC_DIR)/$(1).sdc; \
      if [ $$$$mode = shift ]; then constraints=$(FLOW_SDC_DIR)/$(1)_shift.sdc; fi; \
      $$(MAKE) $$(call flow_args,$(1)) CORNERS=$$$$corner CORNER_STAGE=$(2) CORNER_MODE=$$$$mode \
        CONSTRAINTS_FILE=$$$$constraints RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/corner_repair.tcl \
        RUN_LOG_NAME_STEM=$(2)_corner$$$${pass}_$$$${corner}_$$$$mode run || exit 1; \
    done; \
    touch $$$$r/$(2).corners; \
  fi
define FLOW_CORNER_RULES
.PHONY: flow-$(1)-corners
flow-$(1)-corners: $(FLOW_BUILD)/$(1)/constraints.sdc
	$$(MAKE) $$(call flow_args,$(1)) cts
	$(call flow_corner_step,$(1),4_cts)
	$$(MAKE) $$(call flow_args,$(1)) grt
	$(call flow_corner_step,$(1),5_1_grt)
endef
$(foreach level,$(FLOW_LEVELS),$(if $(FLOW_CORNER_REPAIR_$(level)),$(eval $(call FLOW_CORNER_RULES,$(level)))))

# Gated clocks timed as sign-off times them
# The kit's ICG cells pass the clock only "when" ENA or SE is high, and
# OpenSTA leaves the registers behind a gate untimed where case analysis
# holds either at 1. A level's Liberty lists can name run-time copies of the
# sequential files without that condition (flow/scripts/ungated_liberty.tcl),
# written here before any stage.
FLOW_UNGATED_DIR = $(FLOW_BUILD)/liberty
FLOW_SEQ_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib)
$(FLOW_UNGATED_DIR)/done: $(FLOW_ROOT)/flow/scripts/ungated_liberty.tcl
	mkdir -p $(@D)
	echo 'source $(FLOW_ROOT)/flow/scripts/ungated_liberty.tcl; foreach lib $$argv { ungated_liberty $$lib $(@D) }' | \
	  tclsh /dev/stdin $(FLOW_SEQ_LIBS)
	touch $@
$(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/constraints.sdc): | $(FLOW_UNGATED_DIR)/done
.PHONY: flow-ungated
flow-ungated: $(FLOW_UNGATED_DIR)/done

# Partition views for the top
# Each corner's Liberty is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output. The
# typical view serves sign-off's power and IR-drop analysis at the top.
FLOW_VIEW_CORNERS ?= slow fast typical
define FLOW_VIEW_RULES
.PHONY: flow-$(1)-abstract
flow-$(1)-abstract: $(call flow_views,$(1))/$(1).lef

$(call flow_views,$(1))/$(1).lef: $(call flow_results,$(1))/$(ABSTRACT_SOURCE).odb
	mkdir -p $(call flow_views,$(1))
	for corner in $(FLOW_VIEW_CORNERS); do \
	  $$(MAKE) $$(call flow_args,$(1)) CORNERS=$$$$corner VIEW_CORNER=$$$$corner \
	    ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW_DIR=$(call flow_views,$(1)) \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner run || exit 1; \
	done

$(call flow_results,$(1))/$(ABSTRACT_SOURCE).odb: $(FLOW_BUILD)/$(1)/constraints.sdc
	$$(MAKE) $$(call flow_args,$(1)) $$(flow_source_$(ABSTRACT_SOURCE))
endef
flow_source_3_place = place
flow_source_4_cts = cts
flow_source_5_route = route
flow_source_6_final = finish
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call FLOW_VIEW_RULES,$(level))))

# The top reads the partitions' views from its floorplan on
flow-mme_top-floorplan flow-mme_top-place flow-mme_top-cts flow-mme_top-route flow-mme_top-final flow-mme_top-gds: \
  $(foreach level,$(FLOW_PARTITIONS),$(call flow_views,$(level))/$(level).lef)

# Stage figures for the run records (STAGE=3_place, 4_cts, 5_route, 6_final)
STAGE ?= 3_place
define FLOW_REPORT_RULES
.PHONY: flow-$(1)-report
flow-$(1)-report:
	$$(MAKE) $$(call flow_args,$(1)) RUN_SCRIPT=$(FLOW_ROOT)/scripts/stage_report.tcl \
	  RUN_LOG_NAME_STEM=stage_$$(STAGE) STAGE_ODB=$$(STAGE) run
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call FLOW_REPORT_RULES,$(level))))

# The final stage again on the routed database
# For a change in the final stage's own hook (PRE_FINAL_REPORT_TCL) only.
# ORFS's do- targets ignore file dates, so the routed stages stay as they are.
define FLOW_REFINISH_RULES
.PHONY: flow-$(1)-refinish
flow-$(1)-refinish:
	$$(MAKE) $$(call flow_args,$(1)) do-finish
	$$(MAKE) $$(call flow_args,$(1)) do-gds
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call FLOW_REFINISH_RULES,$(level))))

# Repair rounds on a routed database (ECO_FROM, base by default)
# Each round loads one corner's Liberty in a session of its own, because with
# both corners loaded a divided clock takes the slow corner's latency at the
# fast corner too, and hold repair chases misses that sign-off does not see.
# The slow round repairs slew, capacitance and setup and makes the level's
# clock delays (ECO_CLOCK_DELAYS); the fast round then repairs hold with
# ECO_HOLD_MARGIN to spare, against the flow's constraints and, where the
# level names them, its shift-mode constraints (ECO_SHIFT_CONSTRAINTS) in a
# round of its own. Only the last round routes in detail, the longest step,
# and only the nets that the rounds touched: each earlier round leaves the
# list of them beside its database (6_eco_*_touched_nets.txt), and the last
# one records the nets that it routed again (6_1_fill_rerouted_nets.txt).
# ORFS's final report and GDS steps finish the variant ECO_VARIANT by their
# do- targets, which ignore file dates, because the variant holds none of
# the earlier stages that their file rules ask for.
ECO_FROM ?= base
ECO_VARIANT ?= eco
ECO_HOLD_MARGIN ?= 15
# Parasitics that every round reads for the source's nets: the flow's own
# extraction by default, or sign-off's extraction of the source variant
# (parasitics/SS.spef of a sign-off run on it), which counts the cuts'
# resistance and so sees the slews and hold that sign-off sees.
ECO_PARASITICS ?=

# The top's ECO settings
# Its shift mode times hold on scan paths between the AXI and core registers
# that the flow's constraints do not. Port-register skew and the south ports'
# clearance from the banks are settled in the base flow (the tree script and
# flow/scripts/top_pins.tcl), so the top names no ECO_CLOCK_DELAYS or
# ECO_PORT_CLEARANCE.
ECO_SHIFT_CONSTRAINTS_mme_top = $(FLOW_SDC_DIR)/mme_top_shift.sdc
flow_variant = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(2)
flow_eco_args = $(call flow_args,$(1)) FLOW_VARIANT=$(ECO_VARIANT)
flow_eco_round = $(call flow_eco_args,$(1)) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_CLEARANCE="$(ECO_PORT_CLEARANCE_$(1))" \
  ECO_SPEF=$(or $(ECO_PARASITICS),$(call flow_variant,$(1),$(ECO_FROM))/6_final.spef)
define FLOW_ECO_RULES
.PHONY: flow-$(1)-eco
flow-$(1)-eco:
	@test "$(ECO_VARIANT)" != base -a "$(ECO_VARIANT)" != "$(ECO_FROM)" || { echo "ECO: ECO_VARIANT must name a new variant"; exit 1; }
	@test -f $(call flow_variant,$(1),$(ECO_FROM))/6_final.odb || { echo "ECO: no routed database in $(call flow_variant,$(1),$(ECO_FROM))"; exit 1; }
	rm -rf $(call flow_variant,$(1),$(ECO_VARIANT))
	mkdir -p $(call flow_variant,$(1),$(ECO_VARIANT))
	cp -p $(call flow_variant,$(1),$(ECO_FROM))/1_2_yosys.v $(call flow_variant,$(1),$(ECO_VARIANT))/
	$$(MAKE) $$(call flow_eco_round,$(1)) CORNERS=slow ECO_FROM=$(ECO_FROM) ECO_SOURCE=6_final \
	  ECO_RESULT=6_eco_slow ECO_SKIP_ROUTE=1 ECO_CLOCK_DELAYS="$(ECO_CLOCK_DELAYS_$(1))" RUN_LOG_NAME_STEM=6_eco_slow run
	$$(MAKE) $$(call flow_eco_round,$(1)) CORNERS=fast ECO_FROM=$(ECO_VARIANT) ECO_SOURCE=6_eco_slow \
	  $(if $(ECO_SHIFT_CONSTRAINTS_$(1)),ECO_RESULT=6_eco_fast_func ECO_SKIP_ROUTE=1,ECO_RESULT=6_1_fill) \
	  RUN_LOG_NAME_STEM=6_eco_fast_func run
	$(if $(ECO_SHIFT_CONSTRAINTS_$(1)),$$(MAKE) $$(call flow_eco_round,$(1)) CORNERS=fast ECO_FROM=$(ECO_VARIANT) \
	  ECO_SOURCE=6_eco_fast_func ECO_RESULT=6_1_fill \
	  CONSTRAINTS_FILE=$(ECO_SHIFT_CONSTRAINTS_$(1)) RUN_LOG_NAME_STEM=6_eco_fast_shift run)
	$$(MAKE) $$(call flow_eco_args,$(1)) do-6_report
	cp $(call flow_variant,$(1),$(ECO_VARIANT))/6_1_fill.sdc $(call flow_variant,$(1),$(ECO_VARIANT))/6_final.sdc
	$$(MAKE) $$(call flow_eco_args,$(1)) do-gds
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call FLOW_ECO_RULES,$(level))))

# A round that changes no wire (flow/scripts/eco_vt.tcl): drivers of pins
# over the slew limit at SS take their SLVT twins, judged on the parasitics
# that ECO_PARASITICS gives (sign-off's extraction of the source variant).
define FLOW_ECO_VT_RULES
.PHONY: flow-$(1)-eco-vt
flow-$(1)-eco-vt:
	@test "$(ECO_VARIANT)" != base -a "$(ECO_VARIANT)" != "$(ECO_FROM)" || { echo "ECO: ECO_VARIANT must name a new variant"; exit 1; }
	@test -f "$(ECO_PARASITICS)" || { echo "ECO: ECO_PARASITICS must name sign-off's extraction of $(ECO_FROM)"; exit 1; }
	rm -rf $(call flow_variant,$(1),$(ECO_VARIANT))
	mkdir -p $(call flow_variant,$(1),$(ECO_VARIANT))
	cp -p $(call flow_variant,$(1),$(ECO_FROM))/1_2_yosys.v $(call flow_variant,$(1),$(ECO_VARIANT))/
	$$(MAKE) $$(call flow_eco_args,$(1)) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_vt.tcl CORNERS=slow \
	  ECO_FROM=$(ECO_FROM) ECO_SPEF=$(ECO_PARASITICS) RUN_LOG_NAME_STEM=6_eco_vt run
	$$(MAKE) $$(call flow_eco_args,$(1)) do-6_report
	cp $(call flow_variant,$(1),$(ECO_VARIANT))/6_1_fill.sdc $(call flow_variant,$(1),$(ECO_VARIANT))/6_final.sdc
	$$(MAKE) $$(call flow_eco_args,$(1)) do-gds
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call FLOW_ECO_VT_RULES,$(level))))
