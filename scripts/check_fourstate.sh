#!/bin/bash
# Four-state reset check of the RTL with Icarus Verilog
#
# Usage: scripts/check_fourstate.sh          the RTL as it is, exits 0 when no control output is unknown
#        scripts/check_fourstate.sh --bad    the RTL with tests/cases/fourstate_bad.patch applied, which
#                                            removes the reset of apb_pready; exits 0 only when the check
#                                            reports that output as unknown

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

mode=normal
if [ "${1:-}" = "--bad" ]; then
  mode=bad
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--bad]"
  exit 2
fi

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FOURSTATE FAIL: $tool not found"
    exit 1
  fi
done

work=$(mktemp -d /tmp/fourstate.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Read the RTL file list from design.json
if ! files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
  echo "FOURSTATE FAIL: cannot read the file list from design.json"
  exit 1
fi
echo "fourstate: $(echo "$files" | wc -l) RTL files from design.json"

# Copy the RTL, so that the bad run can patch it without touching the work tree
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "FOURSTATE FAIL: $file is missing"
    exit 1
  fi
  mkdir -p "$work/src/$(dirname "$file")"
  cp "$file" "$work/src/$file"
done <<< "$files"

if [ "$mode" = bad ]; then
  echo "fourstate: applying tests/cases/fourstate_bad.patch to a copy of the RTL"
  if ! patch -p1 -d "$work/src" < tests/cases/fourstate_bad.patch; then
    echo "FOURSTATE FAIL: the bad-input patch no longer applies to the RTL"
    exit 1
  fi
fi

sources=()
while read -r file; do
  sources+=("$work/src/$file")
done <<< "$files"

# Build with Icarus; a parse error fails the check
echo "fourstate: building with iverilog -g2012"
if ! iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb tb/fourstate_tb.sv "${sources[@]}" \
     sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_L.v > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "FOURSTATE FAIL: iverilog could not build the RTL with the four-state bench"
  exit 1
fi

echo "fourstate: simulating"
timeout 300 vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL: vvp exited with status $status"
  exit 1
fi

if [ "$mode" = normal ]; then
  if grep -q "^FOURSTATE PASS$" "$work/run.log" && ! grep -q "FOURSTATE FAIL" "$work/run.log"; then
    echo "fourstate: check passed"
    exit 0
  fi
  echo "fourstate: check failed"
  exit 1
fi

# The bad run must fail, and on the output whose reset the patch removes
if grep -q "FOURSTATE FAIL unknown apb_pready" "$work/run.log"; then
  echo "fourstate: bad input detected as expected"
  exit 0
fi
echo "fourstate: the check did not detect the missing reset of apb_pready"
exit 1
