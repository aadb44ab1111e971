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
# partitions side by side, and the top
step "run-time Liberty" make flow-ungated
step "partitions built and signed off" make -j 2 signoff-mme_bank signoff-mme_seq
if [ ! -f build/flow/mme_bank/views/mme_bank.lef ] || [ ! -f build/flow/mme_seq/views/mme_seq.lef ]; then
  echo "FAIL  the partitions' views are missing, so nothing after them was run" >> "$summary"
  cat "$summary"
  exit 1
fi
step "top built and signed off" make signoff-mme_top

# The project's own scripts
step "scan shift through every chain" make scan
step "four-state check" make xcheck
step "floorplan, scan and SLVT targets" make targets
step "flat timing" make flat-timing
step "read latency" make latency
step "IR drop summed over the levels" python3 scripts/ir_sum.py

echo "finished $(date -u '+%Y-%m-%d %H:%M UTC'), $(( ($(date +%s) - start) / 60 )) min" >> "$summary"
cat "$summary"
exit $failed
