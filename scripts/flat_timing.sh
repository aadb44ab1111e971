#!/usr/bin/env bash
# Flat timing runs

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [options]
  --design NAME         top of the flat netlist (mme_top)
  --levels "NAMES"      levels whose netlists are read (mme_top mme_bank mme_seq for mme_top, else NAME)
  --netlist LEVEL=FILE  netlist of a level (build/flow/LEVEL/results/asap7/LEVEL/base/6_final.v)
  --spef LEVEL=FILE     SPEF of a level (build/flow/LEVEL/results/asap7/LEVEL/base/6_final.spef)
  --sdc MODE=FILE       constraints of a mode (constraints/NAME_func.sdc and NAME_shift.sdc)
  --corners "NAMES"     SS, FF or both (SS FF)
  --jobs N              sessions at a time (2)
  --out DIR             reports and logs (build/flat)
EOF
  exit 2
}

# Options
design=mme_top
levels=""
corners="SS FF"
jobs=2
out=build/flat
declare -A netlist=() spef=() sdc=()
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --design) design=$2 ;;
    --levels) levels=$2 ;;
    --netlist) netlist[${2%%=*}]=${2#*=} ;;
    --spef) spef[${2%%=*}]=${2#*=} ;;
    --sdc) sdc[${2%%=*}]=${2#*=} ;;
    --corners) corners=$2 ;;
    --jobs) jobs=$2 ;;
    --out) out=$2 ;;
    *) usage ;;
  esac
  shift 2
done

# Fill in the defaults
if [ -z "$levels" ]; then
  levels=$design
  [ "$design" = mme_top ] && levels="mme_top mme_bank mme_seq"
fi
netlists=""
spefs=""
for level in $levels; do
  results=build/flow/$level/results/asap7/$level/base
  netlists+=" $level $(realpath -m "${netlist[$level]:-$results/6_final.v}")"
  spefs+=" $level $(realpath -m "${spef[$level]:-$results/6_final.spef}")"
done
if [ ${#sdc[@]} -eq 0 ]; then
  sdc[func]=constraints/${design}_func.sdc
  sdc[shift]=constraints/${design}_shift.sdc
fi

# Take each corner's cell Liberty from the platform, as the flow does
# The SRAMs have one typical view, which serves both corners.
declare -A liberty=()
first_level=${levels%% *}
for corner in $corners; do
  case $corner in
    SS) variable=WC_NLDM_LIB_FILES ;;
    FF) variable=BC_NLDM_LIB_FILES ;;
    *) echo "flat_timing: unknown corner $corner"; exit 1 ;;
  esac
  files=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$first_level/config.mk" \
    FLOW_BUILD="$PWD/build/flow" "print-$variable" 2>/dev/null | sed -n "s/^$variable: //p")
  if [ -z "$files" ]; then
    echo "flat_timing: the platform gave no $variable"
    exit 1
  fi
  sram_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  liberty[$corner]="$files $sram_dir/fakeram_256x64.lib $sram_dir/fakeram7_64x28.lib"
done

# Run one session for each mode and corner
mkdir -p "$out"
report_dir=$(realpath "$out")
sessions=()
for mode in "${!sdc[@]}"; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    echo "flat_timing: starting $mode $corner"
    log=$report_dir/${mode}_${corner}.log
    (
      start=$SECONDS
      FLAT_DESIGN=$design FLAT_MODE=$mode FLAT_CORNER=$corner \
        FLAT_SDC=$(realpath -m "${sdc[$mode]}") FLAT_LIBS="${liberty[$corner]}" \
        FLAT_NETLISTS="$netlists" FLAT_SPEFS="$spefs" FLAT_REPORTS="$report_dir" \
        sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl >"$log" 2>&1
      echo "flat_timing: $mode $corner finished in $((SECONDS - start)) s"
    ) &
    sessions+=("$mode $corner")
  done
done
wait

# Verdicts
status=0
for session in "${sessions[@]}"; do
  set -- $session
  verdict=$(grep -h "^flat_timing $1 $2: \(PASS\|FAIL\)" "$report_dir/$1_$2.log" | tail -1)
  if [ -z "$verdict" ]; then
    verdict="flat_timing $1 $2: FAIL (the session stopped without a verdict, see $report_dir/$1_$2.log)"
  fi
  echo "$verdict"
  case $verdict in
    *": PASS"*) ;;
    *) status=1 ;;
  esac
done
exit $status
