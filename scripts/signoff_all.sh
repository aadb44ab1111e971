#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail

summary=build/signoff/summary.txt
mkdir -p build/signoff
start=$(date +%s)
{
  echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with changes')"
  echo "started $(date -u '+%Y-%m-%d %H:%M UTC'), FLOW_CORES ${FLOW_CORES:-from flow/flow.mk}"
} > "$summary"
failed=0

# Run one step and note its result and time
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "signoff_all: $name"
  if "$@"; then
    echo "PASS  $name  $(( ($(date +%s) - begin) / 60 )) min" >> "$summary"
  else
    echo "FAIL  $name  $(( ($(date +%s) - begin) / 60 )) min" >> "$summary"
    failed=1
  fi
}

# Write the run-time Liberty copies once, then build and sign off the
# partitions side by side
step "run-time Liberty" make flow-ungated
step "partitions built and signed off" make -j 2 signoff-mme_bank signoff-mme_seq
if [ ! -f build/flow/mme_bank/views/mme_bank.lef ] || [ ! -f build/flow/mme_seq/views/mme_seq.lef ]; then
  echo "FAIL  the partitions' views are missing, so nothing after them was run" >> "$summary"
  cat "$summary"
  exit 1
fi

# The base revision's top beside the read-sharing sequencer, which is an
# ECO on the base sequencer's routed database
step "top built and signed off" make signoff-mme_top &
step "read-sharing sequencer built and signed off" make signoff-mme_seq_eco &
wait

# The base revision's own scripts beside the read-sharing top, which is
# the base top with the read-sharing sequencer's abstract
base_scripts() {
  step "scan shift through every chain" make scan
  step "four-state check" make xcheck
  step "floorplan, scan and SLVT targets" make targets
  step "flat timing" make flat-timing
  step "read latency" make latency
  step "IR drop summed over the levels" python3 scripts/ir_sum.py
  step "both tops' pad maps agree and lie on the die" make bump-compare
  step "nets across the cuts beside the sequencer" make channel-cuts
  step "global-route use of the top's channels" make congestion
}
base_scripts &
step "read-sharing top built and signed off" make signoff-mme_top_eco
wait

# The read-sharing revision's own scripts
step "read-sharing: scan shift through every chain of the top" make eco-scan
step "read-sharing: four-state check" make eco-xcheck
step "read-sharing: floorplan, scan and SLVT targets" make eco-targets
step "read-sharing: flat timing" make eco-flat-timing
step "read-sharing: read latency" make eco-latency
step "read-sharing: IR drop summed over the levels" make eco-ir-sum
step "read-sharing: cells added and moved within 1% of the sequencer's" make eco-size
step "read-sharing: sequencer's power grid against the base's" make eco-grid-frozen
step "read-sharing: the grid check fails on a moved strap" make eco-grid-frozen-fault
step "read-sharing: the data slew query's hold check fails on a hold miss" make eco-data-slew-fault

# Hand-off views of both revisions, named by this run's commit
run_name="make signoff of commit $(git rev-parse --short HEAD)"
step "hand-off views, base revision" make handoff HANDOFF_REVISION=base HANDOFF_RUN="$run_name"
step "hand-off views, read-sharing revision" make handoff HANDOFF_REVISION=share HANDOFF_RUN="$run_name"

# Steps run side by side write their results as they end, so the verdict
# is read back from the summary
grep -q '^FAIL' "$summary" && failed=1
echo "finished $(date -u '+%Y-%m-%d %H:%M UTC'), $(( ($(date +%s) - start) / 60 )) min" >> "$summary"
cat "$summary"
exit $failed
