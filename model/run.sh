#!/bin/bash
# Array scheduler model check

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

mode=normal
only=""
case "${1:-}" in
  "")
    ;;
  --bad)
    mode=bad
    only="${2:-}"
    ;;
  *)
    echo "usage: $0 [--bad [NAME]]"
    exit 2
    ;;
esac

if ! command -v rumur > /dev/null; then
  echo "MODEL FAIL: rumur not found (Debian package rumur)"
  exit 1
fi
for tool in cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "MODEL FAIL: $tool not found"
    exit 1
  fi
done
rumur --version | head -1

work="$root/build/model"
mkdir -p "$work" || exit 1

limit=300
failures=0

# Write a copy of a model with some constants changed, for example
# "GATHER_SLOTS=1 FAULT=FAULT_LOAD_PASSES_LOAD".
make_variant() {
  local source=$1 target=$2 settings=$3
  local script="" name value
  for setting in $settings; do
    name=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $name : " "$source" || { echo "no constant $name in $source"; return 1; }
    script="$script s/^  $name : .*;/  $name : $value;/;"
  done
  sed -e "$script" "$source" > "$target"
}

# Build and run one model configuration. Prints the state count and run time,
# and leaves the verifier's output in build/model/NAME.log. Returns 0 when no
# error was found, 1 when an error was found, and 2 when the run could not be
# made or did not finish.
check() {
  local name=$1 model=$2 threads=$3 settings=$4
  local base="$work/$name"

  echo "== $name: model/$model.m $settings"
  make_variant "model/$model.m" "$base.m" "$settings" || return 2
  if ! rumur --threads "$threads" --output "$base.c" "$base.m" > "$base.gen" 2>&1; then
    cat "$base.gen"
    echo "   rumur could not build the model"
    return 2
  fi
  if ! cc -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc" 2>&1; then
    cat "$base.cc"
    echo "   the verifier did not compile"
    return 2
  fi

  local start=$SECONDS status
  timeout "$limit" "$base" > "$base.log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))

  if [ $status -eq 124 ]; then
    echo "   timed out after $limit s"
    return 2
  fi
  local explored
  explored=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$base.log" | tail -1 | sed 's/^[[:space:]]*//')
  echo "   ${explored:-no state count} ($seconds s)"

  if [ $status -eq 0 ] && grep -q "No error found" "$base.log"; then
    return 0
  fi
  if grep -q "error(s) found" "$base.log"; then
    # only a failed property is a counterexample, anything else is a model bug
    if grep -A2 "error trace for the error" "$base.log" | grep -qE "Assertion failed|invariant .* failed|deadlock|liveness"; then
      return 1
    fi
    grep -A2 "error trace for the error" "$base.log" | sed -n 3p
    echo "   the model itself failed"
    return 2
  fi
  tail -5 "$base.log"
  echo "   verifier exited with status $status"
  return 2
}

# Show the failed property and the rules of the counterexample.
show_trace() {
  local log="$work/$1.log"
  grep -A2 "error trace for the error" "$log" | sed -n 3p | sed 's/^[[:space:]]*/   error: /'
  grep -E '^Rule ".*fired\.$' "$log" | sed 's/^Rule /     /; s/ fired\.$//'
}

if [ $mode = normal ]; then
  runs=(
    "pipeline_slots1|array_pipeline|GATHER_SLOTS=1"
    "pipeline_slots2|array_pipeline|GATHER_SLOTS=2"
    "pipeline_returns|array_pipeline|GATHER_SLOTS=2 MAX_PENDING=2 RETURN_PIPES=true"
    "messages_slots1|array_messages|GATHER_SLOTS=1"
    "messages_slots2|array_messages|GATHER_SLOTS=2"
  )
  for run in "${runs[@]}"; do
    IFS='|' read -r name model settings <<< "$run"
    check "$name" "$model" 2 "$settings"
    case $? in
      0)
        echo "   pass"
        ;;
      1)
        show_trace "$name"
        echo "   FAIL"
        failures=$((failures + 1))
        ;;
      *)
        echo "   FAIL"
        failures=$((failures + 1))
        ;;
    esac
  done

  if [ $failures -ne 0 ]; then
    echo "MODEL FAIL: $failures of ${#runs[@]} runs"
    exit 1
  fi
  echo "MODEL PASS: ${#runs[@]} runs"
  exit 0
fi

# Every seeded fault, and return outputs without the reset mask, must give a
# counterexample. One thread gives the shortest trace.
runs=(
  "pipeline_return_after_reset|array_pipeline|MAX_PENDING=2 RETURN_PIPES=true RETURN_OUTPUTS_MASKED=false"
  "pipeline_fill_before_drain|array_pipeline|MAX_PENDING=3 FAULT=FAULT_FILL_BEFORE_DRAIN"
  "pipeline_load_passes_load|array_pipeline|MAX_PENDING=3 FAULT=FAULT_LOAD_PASSES_LOAD"
  "pipeline_heads_only_block|array_pipeline|MAX_PENDING=3 FAULT=FAULT_HEADS_ONLY_BLOCK"
  "pipeline_younger_blocks|array_pipeline|MAX_PENDING=3 FAULT=FAULT_YOUNGER_BLOCKS"
  "pipeline_access_in_reset|array_pipeline|MAX_PENDING=3 FAULT=FAULT_ACCESS_IN_RESET"
  "pipeline_ready_ignores_accept|array_pipeline|MAX_PENDING=3 FAULT=FAULT_READY_IGNORES_ACCEPT"
  "pipeline_merge_any_set|array_pipeline|MAX_PENDING=3 FAULT=FAULT_MERGE_ANY_SET"
  "pipeline_pass_releases_bank|array_pipeline|MAX_PENDING=3 FAULT=FAULT_PASS_RELEASES_BANK"
  "messages_fill_before_drain|array_messages|FAULT=FAULT_FILL_BEFORE_DRAIN"
  "messages_load_passes_load|array_messages|FAULT=FAULT_LOAD_PASSES_LOAD"
  "messages_heads_only_block|array_messages|FAULT=FAULT_HEADS_ONLY_BLOCK"
  "messages_younger_blocks|array_messages|FAULT=FAULT_YOUNGER_BLOCKS"
  "messages_reset_keeps_returns|array_messages|FAULT=FAULT_RESET_KEEPS_RETURNS"
  "messages_merge_any_set|array_messages|FAULT=FAULT_MERGE_ANY_SET"
)
count=0
for run in "${runs[@]}"; do
  IFS='|' read -r name model settings <<< "$run"
  if [ -n "$only" ] && [ "$name" != "$only" ]; then
    continue
  fi
  count=$((count + 1))
  check "$name" "$model" 1 "$settings"
  case $? in
    1)
      show_trace "$name"
      echo "   counterexample found"
      ;;
    0)
      echo "   FAIL: no counterexample"
      failures=$((failures + 1))
      ;;
    *)
      echo "   FAIL"
      failures=$((failures + 1))
      ;;
  esac
done

if [ $count -eq 0 ]; then
  echo "MODEL FAIL: no run named $only"
  exit 1
fi
if [ $failures -ne 0 ]; then
  echo "MODEL FAIL: $failures of $count faulty models gave no counterexample"
  exit 1
fi
echo "MODEL PASS: $count faulty models gave a counterexample"
exit 0
