#!/bin/bash
# Idle-to-full-load standard-cell power ratio

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
started=$SECONDS

limit=0.15
# The limit applies at SS, and TT is reported beside it.
corners=(SS TT)
binding=SS
period_ns=1.0
unannotated_limit=0.05
jobs=4
bad_case=tests/cases/power_ratio_bad.sed
scope=power_ratio_replay.dut

usage() {
  echo "usage: $0 [--bad] [--netlist FILE] [--spef FILE] [--db FILE]"
  echo "--netlist  gate-level netlist (\$POWER_NETLIST, default build/minke_vxu/8_final.v)"
  echo "--spef     parasitics of that netlist (\$POWER_SPEF, default build/minke_vxu/8_final.spef,"
  echo "           then the sign-off SPEF under build/signoff/minke_vxu)"
  echo "--db       database to write the netlist from (\$POWER_DB); without --spef, the wires"
  echo "           are estimated from its placement"
  echo "--bad      tie every clock gate open in a copy of the netlist; passes only when the ratio at $binding then fails"
  echo "The ratio is reported at ${corners[*]}; the limit applies at $binding. The breakdown by group, unit and"
  echo "clock gate goes to build/power_ratio/<normal|bad>/breakdown.txt."
}

note() {
  echo "power ratio: $* [$((SECONDS - started)) s]"
}

fail() {
  echo "power ratio: $*"
  echo "power ratio: stopped after $((SECONDS - started)) s"
  echo "POWER RATIO FAIL"
  exit 1
}

# Read the options
mode=normal
netlist=${POWER_NETLIST:-}
spef=${POWER_SPEF:-}
database=${POWER_DB:-}
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) mode=bad ;;
    --netlist | --spef | --db)
      [ $# -ge 2 ] && [ -n "$2" ] || { usage; fail "$1 needs a file"; }
      case "$1" in
        --netlist) netlist=$2 ;;
        --spef) spef=$2 ;;
        --db) database=$2 ;;
      esac
      shift ;;
    -h | --help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" ;;
  esac
  shift
done

for tool in verilator yosys openroad python3 sed timeout sha256sum cmp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Clear the results of earlier runs, and keep the Verilator builds
work=build/power_ratio
views=$work/views
run=$work/$mode
mkdir -p "$views" "$work/bench" "$run" || fail "cannot create $work"
rm -f "$views"/* "$work/bench"/*.txt "$work/bench/sim.log" "$run"/*.vcd "$run"/*.txt "$run"/*.json "$run"/*.power.log \
  "$run"/*.tsv "$run/sim.log" "$run/netlist.v"

# Take a snapshot of the views, so that a flow stage writing them meanwhile cannot mix two versions
if [ -n "$database" ]; then
  [ -f "$database" ] || fail "database $database not found"
  [ -z "$netlist" ] || fail "give either --db or --netlist"
  source_view=$database
  cp "$database" "$views/design.odb" || fail "cannot copy $database"
  spef_out=()
  if [ -z "$spef" ]; then
    spef=$views/estimated.spef
    spef_out=(POWER_SPEF_OUT="$root/$spef")
  fi
  note "writing the netlist from $database"
  if ! env POWER_DB="$root/$views/design.odb" POWER_NETLIST_OUT="$root/$views/netlist.v" "${spef_out[@]}" \
       timeout 900 openroad -no_init -no_splash -exit scripts/power_ratio_views.tcl > "$views/views.log" 2>&1; then
    tail -n 20 "$views/views.log"
    fail "openroad could not write the views of $database"
  fi
  [ ${#spef_out[@]} -eq 0 ] || note "estimated the parasitics from placement (no extracted SPEF)"
else
  netlist=${netlist:-build/minke_vxu/8_final.v}
  source_view=$netlist
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  cp "$netlist" "$views/netlist.v" || fail "cannot copy $netlist"
  # Prefer typical wires among the sign-off corners
  if [ -z "$spef" ]; then
    spef=build/minke_vxu/8_final.spef
    if [ ! -f "$spef" ]; then
      spef=$(find build/signoff/minke_vxu -path '*parasitics/*.spef' 2> /dev/null | sort \
        | awk '/typ|[^a-z]tt[^a-z]/ { print; found = 1; exit } NR == 1 { first = $0 } END { if (!found) print first }')
    fi
  fi
fi
[ -n "$spef" ] && [ -f "$spef" ] || fail "no parasitics (SPEF) for the netlist"
case $spef in
  /*) spef_path=$spef ;;
  *) spef_path=$root/$spef ;;
esac
netlist=$views/netlist.v
[ -s "$netlist" ] || fail "the netlist is empty"
note "design $source_view, parasitics $spef, $mode run"

# Find the threshold-voltage flavors in use
# The SRAM has one Liberty view, which is read at both corners.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
flavors=$(grep -oE '_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$flavors" ] || fail "no ASAP7 cells in the netlist"
declare -A liberty condition
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for flavor in $flavors; do
  case $flavor in
    L) vt=LVT ;;
    SL) vt=SLVT ;;
    R) vt=RVT ;;
    *) fail "no Liberty for the cell flavor $flavor" ;;
  esac
  for corner in "${corners[@]}"; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      found=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*)
      [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "expected one $group $vt $corner library"
      liberty[$corner]+="${found[0]} "
    done
  done
  found=("$platform"/lef/asap7sc7p5t_28_${flavor}_1x_*.lef)
  [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "expected one $flavor cell LEF"
  lefs+=("${found[0]}")
done
for view in lib/NLDM/fakeram_256x128.lib lef/fakeram_256x128.lef; do
  [ -f "$platform/$view" ] || fail "$platform/$view not found"
done
lefs+=("$platform/lef/fakeram_256x128.lef")
sram_liberty=$platform/lib/NLDM/fakeram_256x128.lib
# Name the corners
for corner in "${corners[@]}"; do
  seq_lib=$(echo ${liberty[$corner]} | tr ' ' '\n' | grep -m 1 '_SEQ_')
  volts=$(sed -n 's/^[[:space:]]*nom_voltage[[:space:]]*:[[:space:]]*\([0-9.]*\);.*/\1/p' "$seq_lib" | head -n 1)
  degrees=$(sed -n 's/^[[:space:]]*nom_temperature[[:space:]]*:[[:space:]]*\([0-9.-]*\);.*/\1/p' "$seq_lib" | head -n 1)
  [ -n "$volts" ] && [ -n "$degrees" ] || fail "no nominal voltage and temperature in $seq_lib"
  condition[$corner]="$volts V, $degrees C"
  note "$corner at ${condition[$corner]}, $(echo ${liberty[$corner]} | wc -w) cell Liberty files and the SRAM view"
done
note "cell flavors $(echo $flavors)"

# Build the cell models
# Yosys skips the clock gate, whose statetable it cannot read, so sim/ holds its model.
reads=()
for lib in ${liberty[TT]}; do
  reads+=("read_liberty -ignore_miss_func $lib;")
done
if ! timeout 600 yosys -q -l "$views/cells.log" -p "${reads[*]} write_verilog -noattr $views/cells_raw.v" > /dev/null 2>&1; then
  tail -n 20 "$views/cells.log"
  fail "yosys could not build the cell models"
fi
python3 scripts/power_ratio_cells.py "$views/cells_raw.v" "$netlist" "$views/cells.v" || fail "no cell models"
python3 scripts/power_ratio_replay.py "$netlist" "$views/record.sv" "$views/replay.sv" \
  || fail "no recorder and replay bench for the netlist"

# Break a copy of the netlist
replay_netlist=$netlist
if [ "$mode" = bad ]; then
  [ -f "$bad_case" ] || fail "$bad_case not found"
  sed -f "$bad_case" "$netlist" > "$run/netlist.v" || fail "cannot apply $bad_case"
  gates=$(grep -cE '^[[:space:]]*ICG[[:alnum:]_]*[[:space:]]' "$netlist")
  tied=$(grep -c "\.SE(1'b1)" "$run/netlist.v")
  [ "$gates" -gt 0 ] && [ "$tied" -eq "$gates" ] || fail "$bad_case tied $tied of $gates clock gates"
  note "tied SE high on all $gates clock gates in a copy of the netlist"
  replay_netlist=$run/netlist.v
fi

# Verilator builds
# Tracing the testbench stops Verilator 5.046 with an internal error in V3Localize, so the
# bench runs untraced and records the netlist's ports, and a plain replay bench is traced.
# Each build is kept and reused while its sources and options are unchanged.
verilator_options=(--binary --timing --timescale 1ns/1ps
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP)
model_sources=("$views/cells.v" sim/ICGx*_ASAP7_75t_L.v sim/fakeram_256x128.sv)
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ ${#bench_files[@]} -gt 0 ] || fail "no bench files in design.json"
bench_model=(minke_vxu_tb "" "${model_sources[@]}" "$netlist" "${bench_files[@]}" "$views/record.sv")
replay_model=(power_ratio_replay "--trace --trace-underscore" "${model_sources[@]}" "$replay_netlist" "$views/replay.sv")

model_key() {
  local top=$1 trace=$2
  shift 2
  (verilator --version; echo "$top $trace ${verilator_options[*]} $*"; cat "$@") | sha256sum
}

model_current() {
  [ -x "$1/obj/V$2" ] && [ "$(cat "$1/key" 2> /dev/null)" = "$3" ]
}

build_model() {
  local folder=$1 key=$2 build_jobs=$3 top=$4 trace=$5
  shift 5
  model_current "$folder" "$top" "$key" && return 0
  rm -rf "$folder/obj" "$folder/key"
  timeout 1800 verilator "${verilator_options[@]}" -j "$build_jobs" $trace --top-module "$top" \
    --Mdir "$folder/obj" "$@" > "$folder/build.log" 2>&1 || return 1
  echo "$key" > "$folder/key"
}

# Share the jobs between the models that need a build
bench_key=$(model_key "${bench_model[@]}")
replay_key=$(model_key "${replay_model[@]}")
stale=()
model_current "$work/bench" minke_vxu_tb "$bench_key" || stale+=(bench)
model_current "$run" power_ratio_replay "$replay_key" || stale+=(replay)
build_jobs=$((jobs / (${#stale[@]} > 0 ? ${#stale[@]} : 1)))
if [ ${#stale[@]} -eq 0 ]; then
  note "reusing the bench and replay models"
else
  models=$(echo "${stale[*]}" | sed 's/ / and /')
  note "building the $models model$([ ${#stale[@]} -gt 1 ] && echo s) with Verilator, $build_jobs jobs per build"
fi
build_model "$work/bench" "$bench_key" "$build_jobs" "${bench_model[@]}" &
bench_build=$!
build_model "$run" "$replay_key" "$build_jobs" "${replay_model[@]}" &
replay_build=$!
if ! wait $bench_build; then
  grep -m 10 -E '%Error|error:' "$work/bench/build.log"
  wait $replay_build
  fail "Verilator could not build the bench on the netlist"
fi
if ! wait $replay_build; then
  grep -m 10 -E '%Error|error:' "$run/build.log"
  fail "Verilator could not build the replay bench"
fi

# Run the workload on the netlist
note "running +test=workload on the netlist"
timeout 900 "$work/bench/obj/Vminke_vxu_tb" +test=workload +period_ns=$period_ns \
  +power_stimulus="$work/bench/stimulus.txt" +power_response="$work/bench/response.txt" \
  > "$work/bench/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the bench ran out of time"
grep -E '^(BENCH|FIGURE)' "$work/bench/sim.log" | sed 's/^/power ratio: bench: /'
[ $status -eq 0 ] || fail "the bench exited with status $status"
grep -q '^BENCH PASS$' "$work/bench/sim.log" || fail "the workload does not pass on the netlist"

declare -A figure
for name in full_start_ns full_end_ns idle_start_ns idle_end_ns; do
  figure[$name]=$(sed -n "s/^FIGURE $name \([0-9][0-9.]*\)$/\1/p" "$work/bench/sim.log")
  [ "$(echo "${figure[$name]}" | grep -c .)" -eq 1 ] || fail "no single FIGURE $name line"
done
full_cycles=$(python3 -c "print(round((${figure[full_end_ns]} - ${figure[full_start_ns]}) / $period_ns))")
idle_cycles=$(python3 -c "print(round((${figure[idle_end_ns]} - ${figure[idle_start_ns]}) / $period_ns))")

# Replay the recorded ports with tracing
note "replaying $(grep -c . "$work/bench/stimulus.txt") port changes on the $mode netlist with tracing"
timeout 900 "$run/obj/Vpower_ratio_replay" +power_stimulus="$work/bench/stimulus.txt" \
  +power_response="$run/response.txt" +power_vcd="$run/run.vcd" > "$run/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the replay ran out of time"
[ $status -eq 0 ] || { tail -n 5 "$run/sim.log"; fail "the replay exited with status $status"; }
if cmp -s "$work/bench/response.txt" "$run/response.txt"; then
  note "the replay reproduces the bench's outputs in all $(grep -c . "$run/response.txt") cycles"
elif [ "$mode" = normal ]; then
  fail "the replay does not reproduce the outputs that the bench saw"
else
  note "the broken netlist's outputs differ from the bench's, as the open gates change its function"
fi

# Cut the windows
# read_vcd takes no time window, so each window gets a VCD of its own that opens with the values at its start.
note "cutting the full ${figure[full_start_ns]} to ${figure[full_end_ns]} ns and idle" \
  "${figure[idle_start_ns]} to ${figure[idle_end_ns]} ns windows"
python3 scripts/power_ratio_window.py "$run/run.vcd" --scope "$scope" \
  --window "full,${figure[full_start_ns]},${figure[full_end_ns]},$run/full.vcd" \
  --window "idle,${figure[idle_start_ns]},${figure[idle_end_ns]},$run/idle.vcd" \
  || fail "cannot cut the windows from the VCD"

# Report the power of each window at each corner
# Each pair of window and corner takes its own OpenROAD session, and the sessions at the binding corner
# also write the cell tables for the breakdown.
note "reporting power at $(echo ${corners[*]} | sed 's/ / and /') with OpenROAD"
declare -A report_pid
sessions=()
for corner in "${corners[@]}"; do
  for window in full idle; do
    session=$corner.$window
    sessions+=("$session")
    cell_table=()
    [ "$corner" = "$binding" ] && cell_table=(POWER_CELLS="$root/$run/$window.cells.tsv")
    env POWER_CORNER="$corner" POWER_LEF="${lefs[*]}" POWER_LIBERTY="${liberty[$corner]} $sram_liberty" \
      POWER_NETLIST="$root/$replay_netlist" POWER_SPEF="$spef_path" POWER_SCOPE="${scope//./\/}" \
      POWER_VCD="$root/$run/$window.vcd" POWER_JSON="$root/$run/$session.power.json" \
      POWER_INSTANCES="$root/$run/$session.instances.json" POWER_ANNOTATION="$root/$run/$session.annotation.txt" \
      "${cell_table[@]}" \
      timeout 1500 openroad -no_init -no_splash -exit scripts/power_ratio_report.tcl > "$run/$session.power.log" 2>&1 &
    report_pid[$session]=$!
  done
done
declare -A report_status
for session in "${sessions[@]}"; do
  wait "${report_pid[$session]}"
  report_status[$session]=$?
done
for session in "${sessions[@]}"; do
  if [ "${report_status[$session]}" -ne 0 ] || [ ! -s "$run/$session.power.json" ] \
     || [ ! -s "$run/$session.instances.json" ]; then
    grep -m 10 -E '^\[ERROR|^Error' "$run/$session.power.log"
    [ "${report_status[$session]}" -eq 124 ] && echo "power ratio: the $session report ran out of time"
    fail "OpenROAD could not report the power of the ${session/./ } window"
  fi
  sed -n "s/^power ratio: /power ratio: ${session/./ }: /p" "$run/$session.power.log"
done

# Break the power down
note "breaking the power down"
breakdown_args=()
for window in full idle; do
  breakdown_args+=(--cells "$window,$run/$window.cells.tsv")
done
for corner in "${corners[@]}"; do
  breakdown_args+=(--title "$corner,${condition[$corner]}")
  for window in full idle; do
    cycles=$([ $window = full ] && echo "$full_cycles" || echo "$idle_cycles")
    breakdown_args+=(--report "$corner,$window,$cycles,$run/$corner.$window.power.json,$run/$corner.$window.instances.json")
  done
done
python3 scripts/power_ratio_breakdown.py --netlist "$replay_netlist" --detail "$binding" --period-ns "$period_ns" \
  --out "$run/breakdown.txt" "${breakdown_args[@]}" \
  || fail "no power breakdown"

# Compare
echo "power ratio: standard-cell power is the total less the macros, with the clock tree and clock gates in it"
ratio_args=()
for corner in "${corners[@]}"; do
  ratio_args+=(--window "$corner,full,$full_cycles,$run/$corner.full.power.json,$run/$corner.full.annotation.txt")
  ratio_args+=(--window "$corner,idle,$idle_cycles,$run/$corner.idle.power.json,$run/$corner.idle.annotation.txt")
done
python3 scripts/power_ratio_result.py --limit "$limit" --unannotated-limit "$unannotated_limit" --binding "$binding" \
  "${ratio_args[@]}"
result=$?
echo "power ratio: breakdown in $run/breakdown.txt"
echo "power ratio: finished in $((SECONDS - started)) s"
case $result in
  0) echo "POWER RATIO PASS" ;;
  3) echo "power ratio: idle power at $binding is over its limit"; echo "POWER RATIO FAIL" ;;
  *) echo "POWER RATIO FAIL" ;;
esac

if [ "$mode" = normal ]; then
  [ $result -eq 0 ]
  exit
fi

# The bad run must fail on the ratio and on nothing else
if [ $result -eq 3 ]; then
  echo "power ratio: bad input detected as expected, the open clock gates put idle power at $binding over its limit"
  exit 0
fi
echo "power ratio: the check did not report the ratio of the broken netlist at $binding as over its limit"
exit 1
