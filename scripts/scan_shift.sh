#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

usage() {
  echo "usage: scripts/scan_shift.sh [--stage STAGE] [--partition-stage STAGE] [--odb FILE] [--netlist FILE]"
  echo "                            [--partition-odb PARTITION=FILE] [--simulator verilator|icarus] LEVEL"
  echo "  LEVEL is mme_bank, mme_seq or mme_top; STAGE is 6_final (default), 5_route, 4_cts or 3_place"
  echo "  --partition-odb gives the top a partition's database other than its base variant's"
  echo "  icarus is four-state and slower; SCAN_OUT moves the work folder from build/scan/LEVEL"
  exit 2
}

# Read the arguments
stage=6_final
partition_stage=""
odb=""
netlist=""
level=""
simulator=verilator
declare -A partition_odb=()
while [ $# -gt 0 ]; do
  case "$1" in
    --stage) stage="$2"; shift 2 ;;
    --partition-stage) partition_stage="$2"; shift 2 ;;
    --odb) odb="$2"; shift 2 ;;
    --netlist) netlist="$2"; shift 2 ;;
    --partition-odb)
      case "${2%%=*}" in
        mme_bank|mme_seq) partition_odb[${2%%=*}]="${2#*=}"; shift 2 ;;
        *) usage ;;
      esac ;;
    --simulator) simulator="$2"; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) level="$1"; shift ;;
  esac
done
case "$level" in
  mme_bank|mme_seq|mme_top) ;;
  *) usage ;;
esac
case "$simulator" in
  verilator) tools="verilator" ;;
  icarus) tools="iverilog vvp" ;;
  *) usage ;;
esac
partition_stage="${partition_stage:-$stage}"
out="${SCAN_OUT:-build/scan/$level}"
threads="${SCAN_THREADS:-3}"
compile_limit="${SCAN_COMPILE_TIMEOUT:-1800}"
run_limit="${SCAN_RUN_TIMEOUT:-3600}"
start=$SECONDS

fail() {
  echo "scan_shift: FAIL ($*)"
  exit 1
}

# Check the tools
for tool in openroad yosys $tools timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out"

# Write a level's netlist from a snapshot of its database
# The flow may rewrite the database while it is read, so a copy is taken and
# checked against the original.
write_netlist() {
  local name="$1" database="$2" target="$3"
  [ -f "$database" ] || fail "no database $database"
  echo "scan_shift: writing $target from $database"
  cp "$database" "$out/$name.odb"
  cmp -s "$database" "$out/$name.odb" || fail "$database changed while it was copied"
  SCAN_ODB="$out/$name.odb" SCAN_NETLIST="$target" \
    timeout 600 openroad -no_init -no_splash -threads 1 -exit scripts/scan_netlist.tcl \
    > "$out/$name.netlist.log" 2>&1 || { cat "$out/$name.netlist.log"; fail "openroad could not write $target"; }
  grep '^scan_netlist:' "$out/$name.netlist.log"
  rm -f "$out/$name.odb"
}

# Write or take the level's netlist
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  echo "scan_shift: simulating $netlist as given"
else
  odb="${odb:-build/flow/$level/results/asap7/$level/base/$stage.odb}"
  netlist="$out/$level.v"
  write_netlist "$level" "$odb" "$netlist"
fi
netlists=("$netlist")

# Count the scan registers of every netlist simulated
count_flops() {
  grep -cE '^ +SDF[A-Za-z0-9_]+ ' "$1" || true
}
flops=$(count_flops "$netlist")

# Add the partitions' own netlists at the top
if [ "$level" = mme_top ]; then
  for partition in mme_bank mme_seq; do
    partition_netlist="$out/$partition.v"
    write_netlist "$partition" "${partition_odb[$partition]:-build/flow/$partition/results/asap7/$partition/base/$partition_stage.odb}" "$partition_netlist"
    copies=$(grep -cE "^ +$partition +[^ ]+ +\(" "$netlist" || true)
    [ "$copies" -gt 0 ] || fail "$netlist instantiates no $partition"
    flops=$((flops + copies * $(count_flops "$partition_netlist")))
    netlists+=("$partition_netlist")
  done
fi
[ "$flops" -gt 0 ] || fail "no scan registers in $netlist"

# Find the number of chains from the scan_out port
msb=$(sed -nE 's/^ *output +\[([0-9]+):0\] +scan_out;.*/\1/p' "$netlist" | head -n 1)
[ -n "$msb" ] || fail "$netlist has no scan_out bus"
chains=$((msb + 1))
echo "scan_shift: $level has $chains chains and $flops scan registers"

# Build the cell models from the kit's Liberty
# read_liberty turns each cell's function, flop and latch groups into a model,
# for every Vt that repair may choose.
echo "scan_shift: building cell models from Liberty"
library="$FLOW_HOME/platforms/asap7/lib/NLDM"
read_commands=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for file in "$library"/asap7sc7p5t_${group}_${vt}_SS_*.lib*; do
      [ -f "$file" ] || fail "no Liberty for $group $vt"
      read_commands+="read_liberty -ignore_miss_func -ignore_miss_dir $file; "
    done
  done
done
yosys -q -p "$read_commands write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { cat "$out/cells.log"; fail "yosys could not build the cell models"; }

# Compile the netlists
# Verilator has two states, so every register starts at a random value, and an
# output that still depends on that start after the flush fails the compare.
# Icarus starts every register unknown and reports unknown outputs as such.
sources=(scripts/scan_shift_tb.sv "${netlists[@]}" scripts/scan_models.v "$out/cells.v")
echo "scan_shift: compiling ${netlists[*]} with $simulator"
rm -rf "$out/obj"
compile_start=$SECONDS
set +e
if [ "$simulator" = verilator ]; then
  timeout "$compile_limit" verilator --binary --timing -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique \
    --top-module scan_shift_tb -DSCAN_LEVEL="$level" -DSCAN_CHAINS="$chains" \
    --Mdir "$out/obj" -o scan_shift_sim "${sources[@]}" > "$out/compile.log" 2>&1
  status=$?
  simulation=("$out/obj/scan_shift_sim" +verilator+rand+reset+2 +verilator+seed+11)
else
  mkdir -p "$out/obj"
  timeout "$compile_limit" iverilog -g2012 -s scan_shift_tb -DSCAN_LEVEL="$level" -DSCAN_CHAINS="$chains" \
    -o "$out/obj/scan_shift.vvp" "${sources[@]}" > "$out/compile.log" 2>&1
  status=$?
  simulation=(vvp -n "$out/obj/scan_shift.vvp")
fi
set -e
[ "$status" -ne 124 ] || fail "$simulator compile timed out after $compile_limit s"
[ "$status" -eq 0 ] || { tail -n 40 "$out/compile.log"; fail "$simulator could not compile the netlists"; }
echo "scan_shift: compiled in $((SECONDS - compile_start)) s"

# Shift the patterns
echo "scan_shift: simulating with clk at 10 ns, scan_en = 1, test_mode = 1"
run_start=$SECONDS
set +e
timeout "$run_limit" "${simulation[@]}" +bound="$flops" +flops="$flops" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
set -e
[ "$status" -ne 124 ] || fail "simulation timed out after $run_limit s"
echo "scan_shift: simulated in $((SECONDS - run_start)) s, $((SECONDS - start)) s in all"

# Judge the bench's last line
last="$(grep -E '^SCAN (PASS|FAIL)' "$out/run.log" | tail -n 1)"
if [ "$status" -eq 0 ] && [ "$last" = "SCAN PASS" ]; then
  echo "scan_shift: $level PASS"
  exit 0
fi
fail "$level, exit status $status, result ${last:-none}"
