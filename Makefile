# Design-memory engine build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS = mme_bank mme_seq mme_top

# The top's signed-off layout is the last variant of its ECO chain
# (top-closure below); the partitions' is their base variant.
TOP_CHAIN ?= eco4 eco5 eco6 eco7
TOP_VARIANT = $(lastword $(TOP_CHAIN))
top_final = build/flow/mme_top/results/asap7/mme_top/$(TOP_VARIANT)
level_final = $(if $(filter mme_top,$(1)),$(CURDIR)/$(top_final),$(call flow_results,$(1)))
top_flat_inputs = --netlist mme_top=$(top_final)/6_final.v --spef mme_top=$(top_final)/6_final.spef

include flow/flow.mk
include ci.mk

.PHONY: help model bench xcheck scan targets bump-sources flat-timing latency top-closure signoff clean

help:
	@echo "make ci          checks run on every landing (about 20 minutes)"
	@echo "make model       protocol and pipeline models (rumur)"
	@echo "make bench       testbench runs on the RTL"
	@echo "make xcheck      four-state check of the control outputs"
	@echo "make scan        scan shift simulation through every chain of every level"
	@echo "make targets     floorplan, scan and SLVT targets on each level's final layout"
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

# The top's closure from its routed base
# Three ECO rounds with routing, each on sign-off's extraction of the variant
# before it, then a round without new wires for the slew that the last
# route leaves (runs/closure.rst). TOP_CHAIN names the four variants that
# it writes; the last is the one that sign-off judges.
top_parasitics = signoff run signoff/mme_top.toml -D variant=$(1) --only parasitics --out build/signoff-parasitics-$(1)
top-closure:
	@test $(words $(TOP_CHAIN)) -eq 4 || { echo "TOP_CHAIN names four variants"; exit 1; }
	set -e; from=base; \
	for variant in $(wordlist 1,3,$(TOP_CHAIN)); do \
	  $(call top_parasitics,$$from); \
	  $(MAKE) flow-mme_top-eco ECO_FROM=$$from ECO_VARIANT=$$variant FLOW_CORES=8 \
	    ECO_PARASITICS=$(CURDIR)/build/signoff-parasitics-$$from/parasitics/SS.spef; \
	  from=$$variant; \
	done; \
	$(call top_parasitics,$$from); \
	$(MAKE) flow-mme_top-eco-vt ECO_FROM=$$from ECO_VARIANT=$(TOP_VARIANT) FLOW_CORES=8 \
	  ECO_PARASITICS=$(CURDIR)/build/signoff-parasitics-$$from/parasitics/SS.spef

# Full sign-off of every level
signoff: $(foreach level,$(LEVELS),flow-$(level)-gds)
	$(MAKE) top-closure
	signoff run signoff/mme_bank.toml
	signoff run signoff/mme_seq.toml
	signoff run signoff/mme_top.toml -D variant=$(TOP_VARIANT)
	$(MAKE) scan
	$(MAKE) targets
	$(MAKE) flat-timing
	$(MAKE) latency
	python3 scripts/ir_sum.py

clean:
	rm -rf build/flow build/signoff build/signoff-* build/scan build/flat
