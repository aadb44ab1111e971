#!/usr/bin/env bash
# Model checks of the issue pipeline and bank messages

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=$(dirname "$model_dir")/build/model
seconds=${MODEL_SECONDS:-300}
threads=${MODEL_THREADS:-2}
failures=0

# Check the tools
for tool in rumur cc timeout sed grep; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done
mkdir -p "$build_dir" || exit 1

# Translate, compile and run one model; an expected pattern marks a broken variant
check() {
  local name=$1
  local source=$2
  local expected=${3:-}
  local log=$build_dir/$name.log
  local status
  local found

  echo "$name: translating $(basename "$source")"
  if ! rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
       --output "$build_dir/$name.c" "$source" > "$build_dir/$name.rumur.log" 2>&1; then
    cat "$build_dir/$name.rumur.log"
    echo "MODEL $name FAIL: rumur could not translate it"
    failures=$((failures + 1))
    return
  fi

  echo "$name: compiling"
  if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
       > "$build_dir/$name.cc.log" 2>&1; then
    cat "$build_dir/$name.cc.log"
    echo "MODEL $name FAIL: the verifier did not compile"
    failures=$((failures + 1))
    return
  fi

  echo "$name: checking, limit $seconds s"
  timeout "$seconds" stdbuf -oL "$build_dir/$name" > "$log" 2>&1
  status=$?
  grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | sed "s/^[[:space:]]*/$name: /"
  found=$(grep -A2 'error trace for the error' "$log" | sed -n '3{s/^[[:space:]]*//;s/^Assertion failed: //;s/^[^ ]*: //;s/ within rule.*//;p}')

  # Judge the run
  if [ "$status" -eq 124 ]; then
    echo "MODEL $name FAIL: time-out after $seconds s"
    failures=$((failures + 1))
  elif [ -z "$expected" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "MODEL $name PASS"
    else
      echo "$name: ${found:-verifier exit $status}"
      echo "MODEL $name FAIL: see $log"
      failures=$((failures + 1))
    fi
  elif [ -n "$found" ] && echo "$found" | grep -qE "$expected"; then
    echo "MODEL $name FAILS AS EXPECTED: $found"
  else
    echo "$name: ${found:-no error found}"
    echo "MODEL $name FAIL: expected an error matching '$expected'"
    failures=$((failures + 1))
  fi
}

# Write a broken variant, failing when the edit does not apply
variant() {
  local name=$1
  local source=$2
  local edit=$3
  sed -e "$edit" "$source" > "$build_dir/$name.m"
  if cmp -s "$source" "$build_dir/$name.m"; then
    echo "MODEL $name FAIL: the edit '$edit' changed nothing"
    failures=$((failures + 1))
    return 1
  fi
}

# Check the models
check pipeline "$model_dir/pipeline.m"
check messages "$model_dir/messages.m"

# Break one rule at a time; each must be caught
if variant pipeline_no_forward "$model_dir/pipeline.m" \
     's/issued\[l\]\.forward := .*;/issued[l].forward := false;/'; then
  check pipeline_no_forward "$build_dir/pipeline_no_forward.m" \
    'read returns data other than the last write|SRAM differs'
fi
if variant pipeline_no_supersede "$model_dir/pipeline.m" \
     's/issued\[l\]\.supersede := .*;/issued[l].supersede := false;/'; then
  check pipeline_no_supersede "$build_dir/pipeline_no_supersede.m" \
    'read returns data other than the last write|SRAM differs'
fi
if variant pipeline_no_scoreboard "$model_dir/pipeline.m" \
     's/  return scoreboard\[2\]\[sub\];/  return false;/'; then
  check pipeline_no_scoreboard "$build_dir/pipeline_no_scoreboard.m" \
    'write-back meets an access|under an older narrow write'
fi
if variant messages_no_scoreboard "$model_dir/messages.m" \
     's/  return scoreboard\[2\]\[sub\];/  return false;/'; then
  check messages_no_scoreboard "$build_dir/messages_no_scoreboard.m" \
    'write-back meets an access|under an older narrow write'
fi
if variant messages_short_return "$model_dir/messages.m" \
     's/expect\[5\]\[l\]/expect[4][l]/g'; then
  check messages_short_return "$build_dir/messages_short_return.m" \
    'read with no return|return for a lane with no read'
fi
if variant messages_tag_any_write "$model_dir/messages.m" \
     '/last_writes\[l\]\.op\.kind = NARROW$/d'; then
  check messages_tag_any_write "$build_dir/messages_tag_any_write.m" \
    'forward with no merged word|supersede with no merge'
fi

# Report
if [ "$failures" -ne 0 ]; then
  echo "MODELS FAIL: $failures"
  exit 1
fi
echo "MODELS PASS"
