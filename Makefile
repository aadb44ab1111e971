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

.PHONY: help model bench xcheck scan targets sram-rails bump-sources flat-timing latency top-closure signoff clean

help:
	@echo "make ci          checks run on every landing (about 20 minutes)"
	@echo "make model       protocol and pipeline models (rumur)"
	@echo "make bench       testbench runs on the RTL"
	@echo "make xcheck      four-state check of the control outputs"
	@echo "make scan        scan shift simulation through every chain of every level"
	@echo "make targets     floorplan, scan and SLVT targets on each level's final layout"
	@echo "make sram-rails  vias from the grid to every SRAM supply rail of the partitions"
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

# Bump pad sources of the top, from its floorplan, into its sign-off file
bump-sources:
	openroad -no_init -no_splash -exit scripts/bump_sources.tcl
	python3 scripts/bump_splice.py build/ir/bump_sources.toml signoff/mme_top.toml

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
# touched, into variant eco.
TOP_CLOSURE_CHECKS = parasitics,slack,clocks,electrical
top-closure: flow-mme_top-gds
	rm -f $(TOP_VARIANT_FILE)
	if signoff run signoff/mme_top.toml -D variant=base --only $(TOP_CLOSURE_CHECKS) --out build/signoff-top-base; then \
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
