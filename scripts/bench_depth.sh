#!/bin/bash
# Short testbench runs at one accepted scoreboard depth: scripts/bench_depth.sh DEPTH
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BENCH-DEPTH FAIL: $*"
  exit 1
}

# ARGUMENTS
[ $# -eq 1 ] || fail "usage: scripts/bench_depth.sh DEPTH"
[[ $1 =~ ^[0-9]{1,3}$ ]] || fail "depth '$1' is not a number"
depth=$((10#$1))
if [ "$depth" -lt 24 ] || [ "$depth" -gt 40 ]; then
  fail "depth $depth is outside the accepted range of 24 to 40"
fi

for tool in verilator python3; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done

jobs=${JOBS:-4}
out=${OUT:-build/bench_depth/$depth}
rm -rf "$out"
mkdir -p "$out"

# SOURCES
# The macro and clock gate models stand where sign-off puts the kit's own.
read_design() {
  python3 -c "import json; d = json.load(open('design.json')); print($1)"
}
mapfile -t rtl < <(read_design '"\n".join(d["files"])')
mapfile -t bench_files < <(read_design '"\n".join(d["bench"]["files"])')
bench_top=$(read_design 'd["bench"]["top"]') || fail "design.json: no bench top"
period=$(read_design 'd["clocks"][0]["period_ns"]') || fail "design.json: no clock period"
[ ${#rtl[@]} -gt 0 ] && [ ${#bench_files[@]} -gt 0 ] || fail "design.json lists no sources"
models=(rtl/fakeregfile_128x64.sv tests/reset_x/icg_model.v)

# BUILD
# The test code becomes one very large C++ function, which takes over a minute to compile with
# optimization and about 15 s without. The runs stay short at -O0.
verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -DTMEM_SB_DEPTH="$depth" --top-module "$bench_top" --Mdir "$out/obj" -o bench \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  "${models[@]}" "${rtl[@]}" "${bench_files[@]}" >"$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "build at depth $depth, see $out/build.log"; }
[ -x "$out/obj/bench" ] || fail "build at depth $depth left no executable"

# RUNS
runs=("+test=workload" "+test=ordering" "+test=release_race" "+test=reset" "+test=sender_rules" "+test=full"
      "+test=random +seed=1")
failed=()

for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  read -r -a args <<<"$plusargs"
  start=$EPOCHREALTIME
  "$out/obj/bench" +verilator+seed+1 "${args[@]}" +period_ns="$period" >"$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')

  # Verilator's own report lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  problem=""
  if grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed|^ERROR' "$log"; then
    problem=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed|^ERROR' "$log")
  elif [ "$status" -ne 0 ]; then
    problem="exit status $status"
  elif [ "$last" != "BENCH PASS" ]; then
    problem="last line is '$last'"
  elif ! grep -q -x "scoreboard depth $depth" "$log"; then
    problem="no line 'scoreboard depth $depth'"
  fi

  if [ -z "$problem" ]; then
    echo "PASS  $name  ${seconds} s"
  else
    echo "FAIL  $name  ${seconds} s  $problem"
    failed+=("$name")
  fi
done

# WORKLOAD FIGURES
log="$out/run.test=workload.log"
figures=()
for expected in "access_rate 4.000" "order_rate 2.000" "min_load_latency 7" "max_load_latency 7" \
                "min_grant_latency 4" "max_grant_latency 4"; do
  figure=${expected% *}
  lines=$(grep -c "^FIGURE $figure " "$log" 2>/dev/null)
  value=$(grep "^FIGURE $figure " "$log" 2>/dev/null | awk '{ print $3 }')
  if [ "$lines" != "1" ] || [ -z "$value" ]; then
    echo "FAIL  figure $figure not found once in the workload run"
    failed+=("$figure")
  elif [ "$figure $value" != "$expected" ]; then
    echo "FAIL  figure $figure is $value, expected ${expected#* }"
    failed+=("$figure")
  fi
  figures+=("$figure ${value:-none}")
done
echo "figures at depth $depth: $(IFS=,; echo "${figures[*]}" | sed 's/,/, /g')"

if [ ${#failed[@]} -gt 0 ]; then
  fail "depth $depth, ${failed[*]}"
fi
echo "BENCH-DEPTH PASS: depth $depth, ${#runs[@]} runs and the workload figures"
