# Design-memory engine build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS = mme_bank mme_seq mme_top

# The top's signed-off layout is its base variant, or the ECO stage's
# variant where the base misses (top-closure below); the partitions' is
# their base variant.
TOP_VARIANT_FILE = build/flow/mme_top/final_variant
TOP_VARIANT ?= $(shell cat $(TOP_VARIANT_FILE) 2>/dev/null || echo base)
top_final = build/flow/mme_top/results/asap7/mme_top/$(TOP_VARIANT)
level_final = $(if $(filter mme_top,$(1)),$(CURDIR)/$(top_final),$(call flow_results,$(1)))
top_flat_inputs = --netlist mme_top=$(top_final)/6_final.v --spef mme_top=$(top_final)/6_final.spef

include flow/flow.mk
include ci.mk
include eco/eco.mk
include flow/handoff.mk

.PHONY: help model bench xcheck scan targets sram-rails bump-sources bump-compare channel-cuts congestion flat-timing latency top-closure signoff clean

help:
	@echo "make ci          checks run on every landing (about 20 minutes)"
	@echo "make model       protocol and pipeline models (rumur)"
	@echo "make bench       testbench runs on the RTL"
	@echo "make xcheck      four-state check of the control outputs"
	@echo "make scan        scan shift simulation through every chain of every level"
	@echo "make targets     floorplan, scan and SLVT targets on each level's final layout"
	@echo "make sram-rails  vias from the grid to every SRAM supply rail of the partitions"
	@echo "make bump-sources  bump pads of the top from its floorplan into both tops' sign-off files"
	@echo "make bump-compare  both tops' sign-off files hold the same pads, all on the die"
	@echo "make channel-cuts  nets across the cuts beside the sequencer against their tracks"
	@echo "make congestion  global-route use of the top's channels by layer, with a picture"
	@echo "make flat-timing flat timing of the top across its partitions, every mode and corner"
	@echo "make latency     read latency against its limit, with the routed hops"
	@echo "make flow-LEVEL-STAGE   implementation flow (see flow/flow.mk)"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

# Protocol models
model:
	bash model/run_models.sh

# Testbench on the RTL
bench:
	signoff run signoff/mme_top.toml --only design,bench --out build/signoff-bench

# Four-state check
xcheck:
	bash scripts/xcheck.sh

# Scan shift simulation through every chain
# SCAN_STAGE picks the database (6_final, or 4_cts and 3_place before routing).
SCAN_STAGE ?= 6_final
SCAN_PARTITION_STAGE ?= $(SCAN_STAGE)
SCAN_SIMULATOR ?= verilator
SCAN_TARGETS = $(addprefix scan-,$(LEVELS))
.PHONY: $(SCAN_TARGETS)
scan: $(SCAN_TARGETS)
$(SCAN_TARGETS): scan-%:
	bash scripts/scan_shift.sh --stage $(SCAN_STAGE) --partition-stage $(SCAN_PARTITION_STAGE) \
	  $(if $(filter mme_top,$*),$(if $(filter 6_final,$(SCAN_STAGE)),--odb $(top_final)/6_final.odb)) \
	  --simulator $(SCAN_SIMULATOR) $*

# Floorplan, scan and SLVT targets on each level's final layout
TARGET_CHECKS = $(addprefix targets-,$(LEVELS))
.PHONY: $(TARGET_CHECKS)
targets: $(TARGET_CHECKS)
$(TARGET_CHECKS): targets-%:
	$(MAKE) $(call flow_args,$*) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final CHECK_ODB=$(call level_final,$*)/6_final.odb run
	$(MAKE) $(call flow_args,$*) RUN_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl \
	  RUN_LOG_NAME_STEM=slvt_share_final CHECK_ODB=$(call level_final,$*)/6_final.odb run

# Vias from the M5 straps to every SRAM supply rail of the partitions
# SRAM_RAILS_STAGE picks the database (6_final, or 2_floorplan for the grid
# as built).
SRAM_RAILS_STAGE ?= 6_final
.PHONY: sram-rails
sram-rails:
	$(foreach level,$(FLOW_PARTITIONS),SRAM_ODB=$(call flow_results,$(level))/$(SRAM_RAILS_STAGE).odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/sram_rail_vias.tcl &&) true

# Bump pad sources of the top, from its floorplan, into both tops' sign-off
# files, which must then hold the same pads, all on the top's die
TOP_SIGNOFF_FILES = signoff/mme_top.toml signoff/mme_top_eco.toml
TOP_DIE_AREA = $(shell sed -n 's/^export DIE_AREA = //p' flow/mme_top/config.mk)
bump-sources:
	openroad -no_init -no_splash -exit scripts/bump_sources.tcl
	python3 scripts/bump_splice.py build/ir/bump_sources.toml $(TOP_SIGNOFF_FILES)
	$(MAKE) bump-compare
bump-compare:
	python3 scripts/bump_splice.py --compare --die $(TOP_DIE_AREA) $(TOP_SIGNOFF_FILES)

# Nets across the cuts beside the sequencer against their tracks
# CUT_STAGE picks the top's database (3_place, or 3_3_place_gp and later).
CUT_STAGE ?= 3_place
channel-cuts:
	$(MAKE) $(call flow_args,mme_top) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/channel_cuts.tcl \
	  CUT_ODB=$(call flow_results,mme_top)/$(CUT_STAGE).odb RUN_LOG_NAME_STEM=channel_cuts_$(CUT_STAGE) run

# Global-route congestion of the top, by channel and layer
# CONGESTION_STAGE picks the database (5_1_grt, or 3_place before the tree);
# the router's picture, the tables and a small picture of the highest layer
# use in 2.16 um tiles (congestion_map.png) go to build/congestion.
CONGESTION_STAGE ?= 5_1_grt
CONGESTION_VARIANT ?= base
congestion:
	rm -rf build/congestion
	mkdir -p build/congestion
	FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute.tcl \
	  MIN_ROUTING_LAYER=$$(sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/common.mk) \
	  MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/mme_top/config.mk) \
	  MIN_CLK_ROUTING_LAYER=M4 QT_QPA_PLATFORM=offscreen \
	  CONGESTION_ODB=$(call flow_variant,mme_top,$(CONGESTION_VARIANT))/$(CONGESTION_STAGE).odb \
	  CONGESTION_OUT=$(CURDIR)/build/congestion \
	  openroad -gui -no_splash -threads 4 scripts/congestion_map.tcl -exit > build/congestion/log 2>&1 || \
	  { tail -n 20 build/congestion/log; exit 1; }
	grep -A8 '^Layer .*Resource .*Demand' build/congestion/log | tail -n 8
	klayout -zz -r scripts/congestion_png.py -rd folder=build/congestion -rd png=build/congestion/congestion_map.png
	python3 scripts/congestion_channels.py build/congestion > build/congestion/channels.report; \
	  status=$$?; cat build/congestion/channels.report; exit $$status

# Flat timing across the hierarchy
flat-timing:
	bash scripts/flat_timing.sh --jobs 2 $(top_flat_inputs) --out build/flat

# Read latency, with the routed hops at SS
# Flat timing's exit status is ignored here, because the hop figures count
# even where another path fails.
latency: bench
	-bash scripts/flat_timing.sh --sdc func=constraints/mme_top_func.sdc --corners SS $(top_flat_inputs) --out build/flat/latency
	tclsh scripts/latency_check.tcl build/signoff-bench/bench build/flat/latency/func_SS.figures

# The top's closure
# The base flow closes the top. Where sign-off's timing and electrical
# checks of the routed base still fail, one ECO stage repairs it on
# sign-off's extraction of the base and routes only the nets that it
# touched, into variant eco. A base that passes gets the flow's final SDC,
# which the gds target leaves out and the read-sharing top copies.
TOP_CLOSURE_CHECKS = parasitics,slack,clocks,electrical
top-closure: flow-mme_top-gds
	rm -f $(TOP_VARIANT_FILE)
	if signoff run signoff/mme_top.toml -D variant=base --only $(TOP_CLOSURE_CHECKS) --out build/signoff-top-base; then \
	  $(MAKE) $(call flow_args,mme_top) $(call flow_results,mme_top)/6_final.sdc && \
	  echo base > $(TOP_VARIANT_FILE); \
	else \
	  $(MAKE) flow-mme_top-eco ECO_FROM=base ECO_VARIANT=eco \
	    ECO_PARASITICS=$(CURDIR)/build/signoff-top-base/parasitics/SS.spef && \
	  echo eco > $(TOP_VARIANT_FILE); \
	fi
	@echo "top-closure: the top's final variant is $$(cat $(TOP_VARIANT_FILE))"

# Sign-off of each level, recorded
# A partition is built to GDS and its views are written before its
# sign-off; the top reads both partitions' passing runs. SIGNOFF_ARGS adds
# flags to every run, such as --release for a release. A release run
# compares its figures with runs/signoff.csv and may not write it
# ("SIGNOFF ERROR: CI and releases compare figures with the record"), so
# --record is left out when SIGNOFF_ARGS holds --release.
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_ARGS)),,--record)
.PHONY: signoff-mme_bank signoff-mme_seq signoff-mme_top
signoff-mme_bank signoff-mme_seq: signoff-%:
	$(MAKE) flow-$*-gds
	$(MAKE) flow-$*-abstract
	signoff run signoff/$*.toml $(SIGNOFF_RECORD) $(SIGNOFF_ARGS)
signoff-mme_top:
	$(MAKE) top-closure
	signoff run signoff/mme_top.toml -D variant=$$(cat $(TOP_VARIANT_FILE)) $(SIGNOFF_RECORD) $(SIGNOFF_ARGS)

# Full sign-off: every level from a clean checkout to GDS, then the
# project's own scripts (build/signoff/summary.txt)
signoff:
	bash scripts/signoff_all.sh

clean:
	rm -rf build/flow build/signoff build/signoff-* build/scan build/flat
