#!/bin/bash
# Scan shift simulation of the gate-level netlist

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
started=$SECONDS

usage() {
  echo "usage: $0 [--bad] [NETLIST [CHAIN_REPORT]]"
  echo "NETLIST is a flat Verilog netlist or an OpenROAD database (.odb)."
  echo "Defaults: \$SCAN_NETLIST or build/minke_vxu/8_final.v, \$SCAN_REPORT or build/minke_vxu/reports/scan_chains.tsv"
}

fail() {
  echo "scan shift: stopped after $((SECONDS - started)) s"
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Read the options
mode=normal
inputs=()
for arg in "$@"; do
  case "$arg" in
    --bad) mode=bad ;;
    -h | --help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) inputs+=("$arg") ;;
  esac
done
if [ ${#inputs[@]} -gt 2 ]; then
  usage
  exit 2
fi
netlist=${inputs[0]:-${SCAN_NETLIST:-build/minke_vxu/8_final.v}}
report=${inputs[1]:-${SCAN_REPORT:-build/minke_vxu/reports/scan_chains.tsv}}
bad_case=tests/cases/scan_shift_bad.txt

for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$report" ] || fail "chain report $report not found"

# Start from an empty run folder
work=build/scan_shift/$mode
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"
echo "scan shift: netlist $netlist, chain report $report, run folder $work"

# Write Verilog from a database
if [[ "$netlist" == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  echo "scan shift: writing Verilog from $netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$netlist")" "$root/$work/netlist.v" > "$work/write_verilog.tcl"
  if ! openroad -no_init -no_splash -exit "$work/write_verilog.tcl" > "$work/write_verilog.log" 2>&1 \
       || [ ! -s "$work/netlist.v" ]; then
    cat "$work/write_verilog.log"
    fail "openroad could not write Verilog from $netlist"
  fi
  netlist=$work/netlist.v
fi

# Build cell models from the kit's Liberty
# Yosys skips the clock gates, whose statetable it cannot read, so sim/ holds their model.
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for flavor in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    found=("$lib_dir"/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*)
    [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "expected one $group $flavor SS library in $lib_dir"
    libraries+=("read_liberty -ignore_miss_func ${found[0]};")
  done
done
echo "scan shift: building cell models from ${#libraries[@]} Liberty files"
if ! yosys -q -l "$work/cells.log" -p "${libraries[*]} write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
  tail -n 20 "$work/cells.log"
  fail "yosys could not build the cell models"
fi

# Check the report against the netlist and write the bench
break_options=()
if [ "$mode" = bad ]; then
  [ -f "$bad_case" ] || fail "$bad_case not found"
  echo "scan shift: breaking a copy of the netlist as $bad_case describes"
  break_options=(--break-case "$bad_case" --broken-netlist "$work/broken.v")
fi
python3 scripts/scan_shift_bench.py --netlist "$netlist" --report "$report" \
  --models "$work/cells.v" sim/ICGx*_ASAP7_75t_L.v sim/fakeram_256x128.sv \
  --bench "$work/scan_shift_chains.svh" --stubs "$work/stubs.v" "${break_options[@]}" \
  | tee "$work/bench.log"
bench_status=${PIPESTATUS[0]}
case $bench_status in
  0) inventory=clean ;;
  1) inventory=failed ;;
  *) fail "no bench was built from the netlist and the chain report" ;;
esac
if [ "$mode" = bad ]; then
  netlist=$work/broken.v
fi
chains=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);$/\1/p' "$work/scan_shift_chains.svh")
[ -n "$chains" ] || fail "the bench does not give the number of chains"

# Compile with Icarus
echo "scan shift: compiling with iverilog"
if ! timeout 600 iverilog -g2012 -o "$work/scan_shift.vvp" -I "$work" -s scan_shift_tb tb/scan_shift_tb.sv \
     "$netlist" "$work/cells.v" "$work/stubs.v" sim/ICGx*_ASAP7_75t_L.v sim/fakeram_256x128.sv \
     > "$work/compile.log" 2>&1; then
  tail -n 30 "$work/compile.log"
  fail "iverilog could not compile the netlist with the bench"
fi
echo "scan shift: compiled in $((SECONDS - started)) s, $(grep -ci warning "$work/compile.log") compiler warnings"

# Simulate
echo "scan shift: simulating"
timeout 1200 vvp -n "$work/scan_shift.vvp" 2>&1 | tee "$work/sim.log"
sim_status=${PIPESTATUS[0]}
[ "$sim_status" -eq 124 ] && fail "the simulation ran out of time"
[ "$sim_status" -eq 0 ] || fail "vvp exited with status $sim_status"

# Read the results
failures=0
unexpected=0
passed_chains=()
failed_chains=()
while IFS= read -r line; do
  if [[ "$line" =~ ^chain\ ([0-9]+)\ [a-z_]+:\ .*:\ (PASS|FAIL)$ ]]; then
    if [ "${BASH_REMATCH[2]}" = PASS ]; then
      passed_chains+=("${BASH_REMATCH[1]}")
    else
      failed_chains+=("${BASH_REMATCH[1]}")
    fi
  elif [[ ! "$line" =~ ^scan_shift_tb:\  ]]; then
    echo "scan shift: unexpected simulator output: $line"
    unexpected=$((unexpected + 1))
  fi
done < "$work/sim.log"
reported=$(printf '%s\n' "${passed_chains[@]}" "${failed_chains[@]}" | grep -c .)
distinct=$(printf '%s\n' "${passed_chains[@]}" "${failed_chains[@]}" | grep . | sort -un | wc -l)

grep -q '^scan_shift_tb: done$' "$work/sim.log" || { echo "scan shift: the bench did not finish"; failures=$((failures + 1)); }
if [ "$reported" -ne "$chains" ] || [ "$distinct" -ne "$chains" ]; then
  echo "scan shift: $reported chain results for $chains chains"
  failures=$((failures + 1))
fi
[ "$inventory" = clean ] || failures=$((failures + 1))
failures=$((failures + unexpected + ${#failed_chains[@]}))

echo "scan shift: ${#passed_chains[@]} chains passed, ${#failed_chains[@]} failed, in $((SECONDS - started)) s"
if [ "$failures" -eq 0 ]; then
  echo "SCAN SHIFT PASS"
else
  echo "SCAN SHIFT FAIL"
fi

if [ "$mode" = normal ]; then
  [ "$failures" -eq 0 ]
  exit
fi

# The bad run must fail on exactly the broken chains
broken=$(sed -n 's/^scan_shift: broken chains //p' "$work/bench.log")
expected=$(echo "$broken" | tr ' ' '\n' | grep . | sort -n | tr '\n' ' ')
actual=$(printf '%s\n' "${failed_chains[@]}" | grep . | sort -n | tr '\n' ' ')
if [ -n "$expected" ] && [ "$actual" = "$expected" ] && [ "$inventory" = clean ] && [ "$unexpected" -eq 0 ] \
   && [ "$reported" -eq "$chains" ]; then
  echo "scan shift: bad input detected as expected, chain $broken failed and no other"
  exit 0
fi
echo "scan shift: the check did not single out the broken chain ${broken:-?} (failed: ${actual:-none})"
exit 1
