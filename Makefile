# Design-memory engine build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS = mme_bank mme_seq mme_top

include flow/flow.mk
include ci.mk

.PHONY: help model bench xcheck signoff clean

help:
	@echo "make ci          checks run on every landing (about 20 minutes)"
	@echo "make model       protocol and pipeline models (rumur)"
	@echo "make bench       testbench runs on the RTL"
	@echo "make xcheck      four-state check of the control outputs"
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

# Full sign-off of every level
signoff: $(foreach level,$(LEVELS),flow-$(level)-gds)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml || exit 1; \
	done

clean:
	rm -rf build/flow build/signoff build/signoff-*
