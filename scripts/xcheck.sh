#!/usr/bin/env bash
# Four-state check of the control outputs
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
# Take another RTL folder, laid out like rtl/, as the first argument, and
# the model and bench from another tree laid out like this one (XCHECK_TREE)
tree="${XCHECK_TREE:-.}"
rtl="${1:-$tree/rtl}"
[ -f "$tree/model/mme_ref.sv" ] && [ -f "$tree/tb/mme_tb.sv" ] || { echo "xcheck: FAIL (no model or bench under $tree)"; exit 1; }
out="${XCHECK_OUT:-build/xcheck}"
mkdir -p "$out"

# Write a behavioural clock-gate cell, since the kit's model leaves its
# timing-check nets undriven outside a timing simulator
cat > "$out/icg_cell.v" <<'CELL'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

# Compile the bench with the design
echo "xcheck: compiling $rtl with Icarus"
if ! iverilog -g2012 -o "$out/mme_tb.vvp" -s mme_tb \
  "$rtl"/*.sv "$rtl"/sram/*.sv "$out/icg_cell.v" "$tree/model/mme_ref.sv" "$tree"/tb/*.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "xcheck: FAIL (Icarus could not compile the design)"
  exit 1
fi

# Run the short four-state test
echo "xcheck: running +test=xcheck"
set +e
timeout 600 vvp -n "$out/mme_tb.vvp" +test=xcheck +period_ns=1.111 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
set -e

# Judge the bench's last line, skipping the notices that vvp adds to $error and $finish
last="$(grep -v -E '^[^ ]+:[0-9]+: \$finish called at |^ +Time: [0-9]+ +Scope: ' "$out/run.log" | tail -n 1)"
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "ERROR|BENCH FAIL" "$out/run.log"; then
  echo "xcheck: PASS"
  exit 0
fi
echo "xcheck: FAIL (exit status $status, last bench line: ${last:-none})"
exit 1
