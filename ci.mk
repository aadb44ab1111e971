# Continuous integration

CI_OUT = build/signoff-ci
CI_CORES = 4
CI_SEQ_PLACED = build/flow/mme_seq/results/asap7/mme_seq/base/3_place.odb
CI_BANK_NETLIST = build/flow/mme_bank/results/asap7/mme_bank/base/1_2_yosys.v
CI_TOP_NETLIST = build/flow/mme_top/results/asap7/mme_top/base/1_2_yosys.v

.PHONY: ci ci-bench ci-early-seq ci-early-bank ci-early-top ci-floorplan
ci: ci-bench ci-early-seq ci-early-bank ci-early-top ci-floorplan
	@echo "ci: every step passed"

# Check the lock, the design description, the bench and its mutants
ci-bench:
	@echo "ci: lock, design, bench, coverage and mutants of mme_top"
	signoff run signoff/mme_top.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top
	@echo "ci: four-state check of the control outputs"
	bash scripts/xcheck.sh

# Hold each level's constraints to its limits before routing
ci-early-seq: flow-mme_seq-place
	@echo "ci: early check of mme_seq on its placed database"
	signoff run signoff/mme_seq.toml -j $(CI_CORES) --early $(CI_SEQ_PLACED) --out $(CI_OUT)/early-mme_seq

ci-early-bank: flow-mme_bank-synth
	@echo "ci: early check of mme_bank on its netlist"
	signoff run signoff/mme_bank.toml -j $(CI_CORES) --early $(CI_BANK_NETLIST) --out $(CI_OUT)/early-mme_bank

ci-early-top: flow-mme_top-synth
	@echo "ci: early check of mme_top on its netlist"
	signoff run signoff/mme_top.toml -j $(CI_CORES) --early $(CI_TOP_NETLIST) --out $(CI_OUT)/early-mme_top

# Hold the placed sequencer to the floorplan and scan targets
ci-floorplan: flow-mme_seq-place
	@echo "ci: floorplan and scan targets of mme_seq"
	$(MAKE) $(call flow_args,mme_seq) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CURDIR)/$(CI_SEQ_PLACED) run
