# Hand-off views

HANDOFF_REVISION ?= base
HANDOFF_RUN ?=
HANDOFF_DIR = $(FLOW_ROOT)/build/handoff/$(HANDOFF_REVISION)

# Layouts, views and sign-off runs of each revision
# The base revision is the top's final variant over the base partitions.
# The read-sharing revision is the frozen top of make eco-top over the
# patched sequencer and the base bank.
handoff_top_base = $(TOP_VARIANT)
handoff_top_share = $(ECO_TOP_VARIANT)
handoff_seq_base = $(call flow_results,mme_seq)
handoff_seq_share = $(eco_seq_results)
handoff_seq_views_base = $(call flow_views,mme_seq)
handoff_seq_views_share = $(ECO_SEQ_VIEWS)
handoff_runs_base = mme_top=mme_top mme_seq=mme_seq mme_bank=mme_bank
handoff_runs_share = mme_top=mme_top_eco mme_seq=mme_seq_eco mme_bank=mme_bank
handoff_eco_share = $(wildcard $(FLOW_ROOT)/eco/*.patch) $(FLOW_ROOT)/eco/eco.mk \
  $(addprefix $(FLOW_ROOT)/flow/scripts/,seq_eco_diff.py seq_eco.tcl eco.tcl) \
  $(eco_seq_results)/6_eco_patch.tcl

handoff_top = $(handoff_top_$(HANDOFF_REVISION))
handoff_seq_views = $(handoff_seq_views_$(HANDOFF_REVISION))
handoff_runs = $(handoff_runs_$(HANDOFF_REVISION))
handoff_args = --revision $(HANDOFF_REVISION) --out $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" \
  --results mme_top=$(call flow_variant,mme_top,$(handoff_top)) \
  --results mme_seq=$(handoff_seq_$(HANDOFF_REVISION)) \
  --results mme_bank=$(call flow_results,mme_bank) \
  --views mme_seq=$(handoff_seq_views) --views mme_bank=$(call flow_views,mme_bank) \
  $(foreach run,$(handoff_runs),--signoff $(subst =,=$(FLOW_ROOT)/build/signoff/,$(run))) \
  --top-views $(HANDOFF_DIR)/views \
  $(addprefix --eco=,$(handoff_eco_$(HANDOFF_REVISION)))

# The top's sessions read the revision's partition views
handoff_macro_libs = $(call flow_views,mme_bank)/mme_bank_$(1).lib $(handoff_seq_views)/mme_seq_$(1).lib
handoff_top_libs = MACRO_SLOW_LIBS="$(call handoff_macro_libs,slow)" \
  MACRO_FAST_LIBS="$(call handoff_macro_libs,fast)" \
  MACRO_TYPICAL_LIBS="$(call handoff_macro_libs,typical)"

# Every level's Liberty at every corner must give each pin that the engine
# reads or drives a timing arc (scripts/liberty_arcs.py); the report goes
# into the hand-off.
handoff_arc_views = $(foreach corner,$(FLOW_VIEW_CORNERS),mme_top=$(HANDOFF_DIR)/views/mme_top_$(corner).lib \
  mme_seq=$(handoff_seq_views)/mme_seq_$(corner).lib mme_bank=$(call flow_views,mme_bank)/mme_bank_$(corner).lib)

# Check every input, write the top's LEF and Liberty, one corner a session,
# check their arcs, then collect the views, the arc report and the manifest
# The partitions' views are those that the top was built and judged with,
# and SPEF and SDC come from each level's sign-off run, whose extraction
# and constraints as read (per mode and corner) belong to the same layout.
.PHONY: handoff
handoff:
	@case "$(HANDOFF_REVISION)" in base|share) ;; *) echo "handoff: FAIL HANDOFF_REVISION must be base or share"; exit 1 ;; esac
	python3 scripts/handoff.py check $(handoff_args)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/views
	@echo "handoff: writing the top's views from variant $(handoff_top)"
	for corner in $(FLOW_VIEW_CORNERS); do \
	  $(MAKE) $(call flow_args,mme_top) FLOW_VARIANT=$(handoff_top) $(handoff_top_libs) \
	    CORNERS=$$corner VIEW_CORNER=$$corner ABSTRACT_SOURCE=6_final VIEW_DIR=$(HANDOFF_DIR)/views \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract_$$corner run || exit 1; \
	done
	python3 scripts/liberty_arcs.py $(handoff_arc_views) > $(HANDOFF_DIR)/views/liberty_arcs.txt; \
	  status=$$?; cat $(HANDOFF_DIR)/views/liberty_arcs.txt; exit $$status
	python3 scripts/handoff.py write $(handoff_args)
	rm -rf $(HANDOFF_DIR)/views
