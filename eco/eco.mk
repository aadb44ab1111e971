# Read-sharing change order

ECO_TREE = build/eco
ECO_SOURCES = rtl model tb tests constraints signoff designs doc flow design.json

# The RTL patch goes first, then the model's and the bench's, then any other
# patch in name order. A patch must apply exactly, so fuzz is not accepted.
ECO_ORDER = rtl model tb
ECO_PATCHES = $(wildcard $(foreach part,$(ECO_ORDER),eco/$(part).patch)) \
  $(sort $(filter-out $(foreach part,$(ECO_ORDER),eco/$(part).patch),$(wildcard eco/*.patch)))

.PHONY: eco-tree
eco-tree:
	@echo "eco-tree: copying the base revision into $(ECO_TREE)"
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -R $(ECO_SOURCES) $(ECO_TREE)/
	@test -n "$(ECO_PATCHES)" || { echo "eco-tree: no patch in eco/"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-tree: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE) -i $(CURDIR)/$$patch || exit 1; \
	done
	@echo "eco-tree: read-sharing revision ready in $(ECO_TREE)"

# Read-sharing ECO of the sequencer
# The patched RTL is synthesized with the base flow's settings into the
# variant ECO_SEQ_VARIANT, whose netlist is then compared with the base
# netlist and mapped onto the base revision's routed database.
ECO_SEQ_FROM ?= base
ECO_SEQ_VARIANT ?= share
ECO_SEQ_RTL = $(wildcard $(CURDIR)/$(ECO_TREE)/rtl/mme_seq*.sv) \
  $(addprefix $(CURDIR)/$(ECO_TREE)/rtl/,mme_sram_256x64.sv mme_sram_64x28.sv)
eco_seq_results = $(call flow_variant,mme_seq,$(ECO_SEQ_VARIANT))
eco_seq_args = $(call flow_args,mme_seq) FLOW_VARIANT=$(ECO_SEQ_VARIANT) VERILOG_FILES="$(ECO_SEQ_RTL)"

.PHONY: eco-seq-synth
eco-seq-synth: $(FLOW_BUILD)/mme_seq/constraints.sdc
	@test -d $(ECO_TREE)/rtl || { echo "eco-seq: no patched tree, run make eco-tree first"; exit 1; }
	@test "$(ECO_SEQ_VARIANT)" != base -a "$(ECO_SEQ_VARIANT)" != "$(ECO_SEQ_FROM)" || { echo "eco-seq: ECO_SEQ_VARIANT must name a new variant"; exit 1; }
	@echo "eco-seq: synthesizing the patched RTL into variant $(ECO_SEQ_VARIANT)"
	$(MAKE) $(eco_seq_args) $(eco_seq_results)/1_2_yosys.v

# Difference, edit, repair rounds and routing of the touched nets
# The edit (flow/scripts/seq_eco.tcl) maps the difference onto the base's
# routed database as 6_eco_edit, with every base cell held in place. The
# flow's repair rounds (flow/scripts/eco.tcl) then repair setup at SS and
# hold at FF against the base's extraction, and the last one routes only
# the nets that the edit and the repairs touched, into 6_1_fill. ORFS's
# final report and GDS steps finish the variant by their do- targets.
eco_seq_round = $(eco_seq_args) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl ECO_FROM=$(ECO_SEQ_VARIANT)
eco_seq_base_spef = ECO_HOLD_MARGIN=$(ECO_SEQ_HOLD_MARGIN) ECO_SPEF=$(call flow_variant,mme_seq,$(ECO_SEQ_FROM))/6_final.spef

# Repair the change's paths by cell size and Vt alone
# Every buffer that repair adds counts against the change order's 1% of
# the sequencer's cells, so setup repair only swaps Vt, sizes up and swaps
# pins. The hold margin stays under the flow's own 15 ps, so that hold
# repair leaves the base's paths as they are.
ECO_SEQ_SETUP_MOVES ?= vt_swap,sizeup,swap
ECO_SEQ_HOLD_MARGIN ?= 10

# Route the clock tree's root nets without their non-default rules, which
# the router applies anew to their kept wires (flow/scripts/eco.tcl), and
# free up front the scan-enable net whose flop pin the router found without
# an access point in two routes of run r23's sequencer, each 20 minutes
# into its first pass (u_rdq/word_q[8][49], pin SE). The net's name is the
# base's, which repeats exactly at a fixed thread count.
ECO_SEQ_FREE_NETS ?= net5437

.PHONY: eco-seq eco-seq-design eco-seq-diff eco-seq-edit eco-seq-route
eco-seq:
	$(MAKE) eco-tree
	$(MAKE) eco-seq-design
	$(MAKE) eco-seq-synth
	$(MAKE) eco-seq-diff
	$(MAKE) eco-seq-edit
	$(MAKE) eco-seq-route

# Design file of the patched sequencer for sign-off
# Sign-off reads a design file's paths from the project's root, so the
# patched tree's copy names its sources under the tree. The patched bench
# reads its test cases from the tree too.
eco-seq-design:
	@test -f $(ECO_TREE)/designs/mme_seq.json || { echo "eco-seq: no patched tree, run make eco-tree first"; exit 1; }
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); tree = sys.argv[2]; \
	  under = lambda path: tree + "/" + path; \
	  design["files"] = [under(path) for path in design["files"]]; \
	  design["bench"]["files"] = [under(path) for path in design["bench"]["files"]]; \
	  design["bench"]["data"] = [under(path) for path in design["bench"]["data"]]; \
	  design["spec"] = under(design["spec"]); design["model"] = under(design["model"]); \
	  design["flow"]["config"] = under(design["flow"]["config"]); \
	  design["flow"]["sdc"] = [under(path) for path in design["flow"]["sdc"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_TREE)/designs/mme_seq.json $(ECO_TREE) $(ECO_TREE)/designs/mme_seq_eco.json
	@echo "eco-seq: wrote $(ECO_TREE)/designs/mme_seq_eco.json"

eco-seq-diff:
	@test -f $(call flow_variant,mme_seq,$(ECO_SEQ_FROM))/6_final.v || { echo "eco-seq: no routed base netlist"; exit 1; }
	python3 flow/scripts/seq_eco_diff.py --base $(call flow_variant,mme_seq,$(ECO_SEQ_FROM))/6_final.v \
	  --patched $(eco_seq_results)/1_2_yosys.v --work $(eco_seq_results) --out $(eco_seq_results)/6_eco_patch.tcl

eco-seq-edit:
	$(MAKE) $(eco_seq_args) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/seq_eco.tcl CORNERS=slow \
	  ECO_FROM=$(ECO_SEQ_FROM) ECO_RESULT=6_eco_edit ECO_PATCH=$(eco_seq_results)/6_eco_patch.tcl \
	  RUN_LOG_NAME_STEM=6_eco_edit run

eco-seq-route:
	$(MAKE) $(eco_seq_round) $(eco_seq_base_spef) CORNERS=slow ECO_SOURCE=6_eco_edit ECO_RESULT=6_eco_slow ECO_SKIP_ROUTE=1 \
	  SETUP_MOVE_SEQUENCE=$(ECO_SEQ_SETUP_MOVES) RUN_LOG_NAME_STEM=6_eco_slow run
	$(MAKE) $(eco_seq_round) $(eco_seq_base_spef) CORNERS=fast ECO_SOURCE=6_eco_slow ECO_RESULT=6_eco_routed \
	  ECO_LIFT_NDR=1 ECO_FREE_NETS="$(ECO_SEQ_FREE_NETS)" RUN_LOG_NAME_STEM=6_eco_fast run
	$(MAKE) eco-seq-reroute
	$(MAKE) eco-seq-finish

# Repair on the routed ECO's own extraction, and route what that touched
# The first rounds repair on placement estimates for the new nets: on run
# r23's sequencer they left +10.5 ps of setup at SS, and the routed result
# read -22.3 ps on its own extraction, on the new compare's paths into the
# issue stage's ready flags. These rounds read the routed result's
# extraction, repair setup at SS by Vt and size again and hold at FF down
# to a smaller margin, and route the nets that they touched.
ECO_SEQ_ROUTED_HOLD_MARGIN ?= 3
eco_seq_routed_spef = ECO_SPEF=$(eco_seq_results)/6_eco_routed.spef

# Area recovery for the sequencer's utilization, off unless asked for
# The change order adds about 29 um2 of cells on the base's frozen outline,
# which took the sequencer from 57.0% to 57.3% of its core against the
# specification's 56% (the floorplan check allows 55 to 57%). With
# ECO_SEQ_AREA_UTILIZATION given, the repair round on the routed extraction
# sizes cells down where each keeps ECO_SEQ_AREA_SLACK ps of setup slack at
# SS and no pin passes ECO_SEQ_AREA_MAX_SLEW ps, until the utilization
# reaches the figure (flow/scripts/eco_area.tcl). Sized cells keep their
# places, and their nets are routed again with the round's other touched
# nets. The route then ends after ECO_SEQ_ROUTE_PASSES passes, and up to
# ECO_SEQ_MARKER_ROUNDS rounds route again the nets that markers name.
# Clean run u5 signed the revision off with it at 56.85 at both levels, but
# only by spending the base flow's slew margin: it sized long-net buffers
# down, left 214 signal pins over 300 ps at SS (worst 315.5 ps against
# sign-off's 320) and needed 13 SLVT swaps after routing. In margin mode
# (below) it reached 57.20% at best, since nearly every logic cell is
# already the smallest of its family and the rest of the area is on
# buffers (run x1, record *Utilization of the read-sharing sequencer*), so
# it stays off, as in releases 1.0 and 1.1.
ECO_SEQ_AREA_UTILIZATION ?=
ECO_SEQ_AREA_SLACK ?= 25
ECO_SEQ_AREA_MAX_SLEW ?= 300
# Margin mode: no buffer is sized, nor the driver of a net with more than
# ECO_SEQ_AREA_MAX_FANOUT loads or a pin box over ECO_SEQ_AREA_MAX_NET um
# (half perimeter), and each sized cell's output net stays at or under
# ECO_SEQ_AREA_SLEW_TARGET ps at SS on the routed extraction: 70% of
# sign-off's 320 ps, the margin that the base flow repairs to (SLEW_MARGIN
# 30 in flow/common.mk).
ECO_SEQ_AREA_SLEW_TARGET ?= 224
ECO_SEQ_AREA_MAX_FANOUT ?= 8
ECO_SEQ_AREA_MAX_NET ?= 30
ECO_SEQ_ROUTE_PASSES ?= 8
ECO_SEQ_MARKER_ROUNDS ?= 2
# The route after area recovery stopped on a pin without an access point
# (DRT-1231, u_rdq/word_q[7][45] pin SI) in runs u1 and u2, each time on the
# base net below, and started again with it freed; it is freed up front.
ECO_SEQ_AREA_FREE_NETS ?= u_rdq/_02759_
eco_seq_area = $(if $(ECO_SEQ_AREA_UTILIZATION),ECO_AREA_UTILIZATION=$(ECO_SEQ_AREA_UTILIZATION) \
  ECO_AREA_SLACK=$(ECO_SEQ_AREA_SLACK) ECO_AREA_MAX_SLEW=$(ECO_SEQ_AREA_MAX_SLEW) \
  ECO_AREA_SLEW_TARGET=$(ECO_SEQ_AREA_SLEW_TARGET) ECO_AREA_MAX_FANOUT=$(ECO_SEQ_AREA_MAX_FANOUT) \
  ECO_AREA_MAX_NET=$(ECO_SEQ_AREA_MAX_NET))
eco_seq_area_route = $(if $(ECO_SEQ_AREA_UTILIZATION),DETAILED_ROUTE_END_ITERATION=$(ECO_SEQ_ROUTE_PASSES) \
  ECO_MARKER_ROUNDS=$(ECO_SEQ_MARKER_ROUNDS))
eco_seq_reroute_free = $(ECO_SEQ_FREE_NETS) $(if $(ECO_SEQ_AREA_UTILIZATION),$(ECO_SEQ_AREA_FREE_NETS))
# The sized cells' nets are routed again among wires that stay, and some
# came out longer: in run u3 the slew on the pins behind 14 sized drivers
# rose by up to 74 ps from the trials' figures, to 338 ps at SS against
# sign-off's 320. The final stage then gives the driver of each signal pin
# over ECO_SEQ_DATA_SLEW_BAR ps at SS its SLVT twin, which keeps the outline,
# pins and wires (flow/scripts/eco_final_vt.tcl, which runs the base's final
# swaps first).
ECO_SEQ_DATA_SLEW_BAR ?= 300
eco_seq_area_finish = $(if $(ECO_SEQ_AREA_UTILIZATION),DATA_SLEW_BAR=$(ECO_SEQ_DATA_SLEW_BAR) \
  PRE_FINAL_REPORT_TCL=$(FLOW_ROOT)/flow/scripts/eco_final_vt.tcl)

.PHONY: eco-seq-reroute
eco-seq-reroute:
	$(MAKE) $(eco_seq_round) $(eco_seq_routed_spef) CORNERS=slow ECO_SOURCE=6_eco_routed ECO_RESULT=6_eco_slow2 \
	  $(eco_seq_area) ECO_SKIP_ROUTE=1 SETUP_MOVE_SEQUENCE=$(ECO_SEQ_SETUP_MOVES) RUN_LOG_NAME_STEM=6_eco_slow2 run
	$(MAKE) $(eco_seq_round) $(eco_seq_routed_spef) ECO_HOLD_MARGIN=$(ECO_SEQ_ROUTED_HOLD_MARGIN) CORNERS=fast \
	  ECO_SOURCE=6_eco_slow2 ECO_RESULT=6_1_fill ECO_LIFT_NDR=1 ECO_FREE_NETS="$(strip $(eco_seq_reroute_free))" \
	  $(eco_seq_area_route) RUN_LOG_NAME_STEM=6_eco_fast2 run

# The flow's final report and GDS on the routed variant
.PHONY: eco-seq-finish
eco-seq-finish:
	@test -f $(eco_seq_results)/6_1_fill.odb || { echo "eco-seq: no routed variant, run make eco-seq-route first"; exit 1; }
	$(MAKE) $(eco_seq_args) $(eco_seq_area_finish) do-6_report
	cp $(eco_seq_results)/6_1_fill.sdc $(eco_seq_results)/6_final.sdc
	$(MAKE) $(eco_seq_args) do-gds

# Scan shift through every chain of the read-sharing sequencer
.PHONY: eco-seq-scan
eco-seq-scan:
	SCAN_OUT=build/scan/mme_seq_$(ECO_SEQ_VARIANT) bash scripts/scan_shift.sh --odb $(eco_seq_results)/6_final.odb mme_seq

# Sign-off of the read-sharing sequencer, frozen against the base's routed
# database
.PHONY: signoff-mme_seq_eco
signoff-mme_seq_eco:
	$(MAKE) eco-seq
	$(MAKE) eco-seq-scan
	signoff run signoff/mme_seq_eco.toml $(SIGNOFF_RECORD) $(SIGNOFF_ARGS)

# Views of the read-sharing sequencer
# The base views' script writes them from the variant's routed database,
# one corner a session, into a folder of the variant. The LEF is written
# in the first session, so it is removed again when a later one fails.
ECO_SEQ_VIEWS = $(eco_seq_results)/views

.PHONY: eco-seq-views
eco-seq-views: $(ECO_SEQ_VIEWS)/mme_seq.lef

$(ECO_SEQ_VIEWS)/mme_seq.lef: $(eco_seq_results)/6_final.odb
	mkdir -p $(ECO_SEQ_VIEWS)
	for corner in $(FLOW_VIEW_CORNERS); do \
	  $(MAKE) $(eco_seq_args) CORNERS=$$corner VIEW_CORNER=$$corner ABSTRACT_SOURCE=6_final \
	    VIEW_DIR=$(ECO_SEQ_VIEWS) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner run || { rm -f $@; exit 1; }; \
	done

# Read-sharing top
# The top is frozen, so its database is the base revision's final one with
# the sequencer instance swapped onto the patched sequencer's abstract
# (flow/scripts/eco_top.tcl). The top's wires end on the pins of the base
# abstract, so the patched one must be the same file. Netlists, constraints
# and parasitics are copied, and the GDS is merged again with the patched
# sequencer's.
ECO_TOP_VARIANT ?= share
eco_top_results = $(call flow_variant,mme_top,$(ECO_TOP_VARIANT))
eco_top_from = $(call flow_variant,mme_top,$(TOP_VARIANT))
eco_top_copies = 1_2_yosys.v 6_final.v 6_final.sdc 6_final.spef
eco_top_gds = $(call flow_variant,mme_bank,base)/6_final.gds $(eco_seq_results)/6_final.gds
eco_top_inputs = $(addprefix $(eco_top_from)/,6_final.odb $(eco_top_copies)) $(eco_top_gds) \
  $(ECO_SEQ_VIEWS)/mme_seq.lef $(foreach corner,$(FLOW_VIEW_CORNERS),$(ECO_SEQ_VIEWS)/mme_seq_$(corner).lib)

.PHONY: eco-top eco-top-design signoff-mme_top_eco
eco-top:
	@test "$(ECO_TOP_VARIANT)" != base -a "$(ECO_TOP_VARIANT)" != "$(TOP_VARIANT)" || { echo "eco-top: ECO_TOP_VARIANT must name a new variant"; exit 1; }
	@for file in $(eco_top_inputs); do \
	  test -f $$file || { echo "eco-top: FAIL missing $$file"; exit 1; }; \
	done
	@echo "eco-top: comparing the patched sequencer's LEF with the base views' LEF"
	@cmp -s $(call flow_views,mme_seq)/mme_seq.lef $(ECO_SEQ_VIEWS)/mme_seq.lef || \
	  { echo "eco-top: FAIL the patched sequencer's LEF differs from the one in the frozen top's database"; exit 1; }
	@echo "eco-top: swapping in the patched sequencer's abstract, variant $(TOP_VARIANT) into variant $(ECO_TOP_VARIANT)"
	rm -rf $(eco_top_results)
	mkdir -p $(eco_top_results)
	$(MAKE) $(call flow_args,mme_top) FLOW_VARIANT=$(ECO_TOP_VARIANT) ECO_TOP_FROM=$(eco_top_from) \
	  ECO_TOP_LEF=$(ECO_SEQ_VIEWS)/mme_seq.lef RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_top.tcl \
	  RUN_LOG_NAME_STEM=6_eco_top run
	cp -p $(addprefix $(eco_top_from)/,$(eco_top_copies)) $(eco_top_results)/
	echo $(TOP_VARIANT) > $(eco_top_results)/frozen_from
	@echo "eco-top: merging the top's GDS with the patched sequencer's"
	$(MAKE) $(call flow_args,mme_top) FLOW_VARIANT=$(ECO_TOP_VARIANT) ADDITIONAL_GDS="$(eco_top_gds)" do-gds
	@echo "eco-top: read-sharing top ready in $(eco_top_results)"

# Design file of the read-sharing top for sign-off
# As for the sequencer, the patched tree's copy names its sources under the
# tree.
eco-top-design:
	@test -f $(ECO_TREE)/design.json || { echo "eco-top: no patched tree, run make eco-tree first"; exit 1; }
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); tree = sys.argv[2]; \
	  under = lambda path: tree + "/" + path; \
	  design["files"] = [under(path) for path in design["files"]]; \
	  design["bench"]["files"] = [under(path) for path in design["bench"]["files"]]; \
	  design["bench"]["data"] = [under(path) for path in design["bench"]["data"]]; \
	  design["spec"] = under(design["spec"]); design["model"] = under(design["model"]); \
	  design["flow"]["config"] = under(design["flow"]["config"]); \
	  design["flow"]["sdc"] = [under(path) for path in design["flow"]["sdc"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_TREE)/design.json $(ECO_TREE) $(ECO_TREE)/designs/mme_top_eco.json
	@echo "eco-top: wrote $(ECO_TREE)/designs/mme_top_eco.json"

# Sign-off of the read-sharing top, frozen against the base revision's
# final variant that eco-top copied
signoff-mme_top_eco:
	$(MAKE) eco-seq-views
	$(MAKE) eco-top
	$(MAKE) eco-top-design
	signoff run signoff/mme_top_eco.toml -D base_variant=$$(cat $(eco_top_results)/frozen_from) $(SIGNOFF_RECORD) $(SIGNOFF_ARGS)

# The project's own scripts on the read-sharing revision
# The same scripts as the base revision's, given the revision's databases,
# netlists, parasitics, bench and sign-off reports. The bank is the base's.
eco_flat_inputs = --netlist mme_top=$(eco_top_results)/6_final.v --spef mme_top=$(eco_top_results)/6_final.spef \
  --netlist mme_seq=$(eco_seq_results)/6_final.v --spef mme_seq=$(eco_seq_results)/6_final.spef

.PHONY: eco-scan eco-xcheck eco-targets eco-flat-timing eco-bench eco-latency eco-ir-sum
eco-scan:
	SCAN_OUT=build/scan/mme_top_$(ECO_TOP_VARIANT) bash scripts/scan_shift.sh --odb $(eco_top_results)/6_final.odb \
	  --partition-odb mme_seq=$(eco_seq_results)/6_final.odb mme_top

eco-xcheck:
	XCHECK_TREE=$(ECO_TREE) XCHECK_OUT=build/xcheck_$(ECO_SEQ_VARIANT) bash scripts/xcheck.sh

eco-targets:
	$(MAKE) $(call flow_args,mme_seq) FLOW_VARIANT=$(ECO_SEQ_VARIANT) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final CHECK_NAME=mme_seq_eco CHECK_ODB=$(eco_seq_results)/6_final.odb run
	$(MAKE) $(call flow_args,mme_seq) FLOW_VARIANT=$(ECO_SEQ_VARIANT) RUN_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl \
	  RUN_LOG_NAME_STEM=slvt_share_final CHECK_NAME=mme_seq_eco CHECK_ODB=$(eco_seq_results)/6_final.odb run
	$(MAKE) $(call flow_args,mme_top) FLOW_VARIANT=$(ECO_TOP_VARIANT) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final CHECK_NAME=mme_top_eco CHECK_ODB=$(eco_top_results)/6_final.odb run
	$(MAKE) $(call flow_args,mme_top) FLOW_VARIANT=$(ECO_TOP_VARIANT) RUN_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl \
	  RUN_LOG_NAME_STEM=slvt_share_final CHECK_NAME=mme_top_eco CHECK_ODB=$(eco_top_results)/6_final.odb run

eco-flat-timing:
	bash scripts/flat_timing.sh --jobs 2 $(eco_flat_inputs) --out build/flat_$(ECO_TOP_VARIANT)

# The read latency takes the revision's bench, run on its patched RTL
eco-bench:
	@test -f $(ECO_TREE)/designs/mme_top_eco.json || { echo "eco-bench: no design file of the patched top, run make eco-top-design first"; exit 1; }
	signoff run signoff/mme_top_eco.toml --only design,bench --out build/signoff-bench-$(ECO_TOP_VARIANT)

eco-latency: eco-bench
	-bash scripts/flat_timing.sh --sdc func=constraints/mme_top_func.sdc --corners SS $(eco_flat_inputs) \
	  --out build/flat_$(ECO_TOP_VARIANT)/latency
	tclsh scripts/latency_check.tcl build/signoff-bench-$(ECO_TOP_VARIANT)/bench build/flat_$(ECO_TOP_VARIANT)/latency/func_SS.figures

eco-ir-sum:
	python3 scripts/ir_sum.py --top build/signoff/mme_top_eco/report.json \
	  --partition build/signoff/mme_bank/report.json --partition build/signoff/mme_seq_eco/report.json

# The sequencer's power grid against the base's
# Sign-off's [frozen] table has no key for the grid alone, so this own check
# compares the supply nets' special wires, vias and ports. Its fault target
# moves one strap in a copy and must see the check fail.
.PHONY: eco-grid-frozen eco-grid-frozen-fault
eco-grid-frozen:
	GRID_BASE=$(call flow_variant,mme_seq,$(ECO_SEQ_FROM))/6_final.odb GRID_CHECK=$(eco_seq_results)/6_final.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/grid_frozen.tcl

eco-grid-frozen-fault:
	mkdir -p build/faults
	FAULT_IN=$(eco_seq_results)/6_final.odb FAULT_OUT=build/faults/grid_moved_strap.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/faults/grid_moved_strap.tcl
	! GRID_BASE=$(call flow_variant,mme_seq,$(ECO_SEQ_FROM))/6_final.odb GRID_CHECK=build/faults/grid_moved_strap.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/grid_frozen.tcl
	@echo "eco-grid-frozen-fault: the grid check failed on the moved strap, as it must"

# The data slew query's hold check fails on a hold miss: its fast session
# reads the routed read-sharing sequencer with 200 ps of hold uncertainty
# added to the constraints, and must stop with the check's own message
.PHONY: eco-data-slew-fault
eco-data-slew-fault:
	mkdir -p build/faults
	cp $(eco_seq_results)/6_final.odb build/faults/data_slew_hold.txt.odb
	{ cat $(eco_seq_results)/6_final.sdc; echo 'set_clock_uncertainty -hold 200 [all_clocks]'; } > build/faults/data_slew_hold.sdc
	! DATA_SLEW_SESSION=fast DATA_SLEW_BAR=$(ECO_SEQ_DATA_SLEW_BAR) DATA_SLEW_ODB=none \
	  DATA_SLEW_SDC=$(CURDIR)/build/faults/data_slew_hold.sdc DATA_SLEW_LIST=$(CURDIR)/build/faults/data_slew_hold.txt \
	  $(MAKE) $(eco_seq_args) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/data_slew_query.tcl \
	  RUN_LOG_NAME_STEM=data_slew_hold_fault run > build/faults/data_slew_hold.log 2>&1
	grep -q 'Data slew: the swaps leave hold at' build/faults/data_slew_hold.log
	@echo "eco-data-slew-fault: the hold check failed on the added uncertainty, as it must"

# The change order's size: cells added and moved by sign-off's frozen check,
# against the base sequencer's cells
.PHONY: eco-size
eco-size:
	python3 scripts/eco_size.py --report build/signoff/mme_seq_eco/report.json \
	  --base-netlist $(call flow_variant,mme_seq,$(ECO_SEQ_FROM))/6_final.v

# Signal slew of the base and the read-sharing sequencer against the base
# flow's margin, on each one's sign-off extraction at SS: the worst signal
# pin and the pins over 300 ps and over ECO_SEQ_AREA_SLEW_TARGET ps
# (flow/scripts/signal_slew.tcl). A figure, not a check: sign-off judges
# the limit.
signal_slew = SIGNAL_SLEW_ODB=$(2)/6_final.odb SIGNAL_SLEW_SDC=$(2)/6_1_fill.sdc \
  SIGNAL_SLEW_SPEF=$(FLOW_ROOT)/build/signoff/$(3)/parasitics/SS.spef SIGNAL_SLEW_BAR=300 \
  SIGNAL_SLEW_TARGET=$(ECO_SEQ_AREA_SLEW_TARGET) SIGNAL_SLEW_LIBERTY=$(FLOW_ROOT)/build/slew/liberty \
  $(MAKE) $(1) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/signal_slew.tcl RUN_LOG_NAME_STEM=signal_slew run
.PHONY: eco-slew-margin
eco-slew-margin:
	mkdir -p build/slew/liberty
	$(call signal_slew,$(call flow_args,mme_seq) FLOW_VARIANT=$(ECO_SEQ_FROM),$(call flow_variant,mme_seq,$(ECO_SEQ_FROM)),mme_seq) \
	  > build/slew/base.log 2>&1; status=$$?; grep '^Signal slew' build/slew/base.log || tail -n 20 build/slew/base.log; exit $$status
	$(call signal_slew,$(eco_seq_args),$(eco_seq_results),mme_seq_eco) \
	  > build/slew/share.log 2>&1; status=$$?; grep '^Signal slew' build/slew/share.log || tail -n 20 build/slew/share.log; exit $$status

# Area that sizing down could recover on the read-sharing sequencer's first
# routed database (before the repair rounds on its own extraction), and how
# much keeps the margin (flow/scripts/area_headroom.tcl). A figure, not a
# check.
.PHONY: eco-area-headroom
eco-area-headroom:
	AREA_ODB=$(eco_seq_results)/6_eco_routed.odb AREA_SDC=$(eco_seq_results)/6_eco_routed.sdc \
	  AREA_SPEF=$(eco_seq_results)/6_eco_routed.spef AREA_SLACK=50 AREA_FANOUT=$(ECO_SEQ_AREA_MAX_FANOUT) \
	  AREA_NET=$(ECO_SEQ_AREA_MAX_NET) AREA_SLEW=$(ECO_SEQ_AREA_SLEW_TARGET) \
	  $(MAKE) $(eco_seq_args) CORNERS=slow RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/area_headroom.tcl \
	  RUN_LOG_NAME_STEM=area_headroom run > build/area_headroom.log 2>&1; status=$$?; \
	  grep '^Area headroom' build/area_headroom.log || tail -n 20 build/area_headroom.log; exit $$status
