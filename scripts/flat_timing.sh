#!/bin/bash
# Flat timing of the top at one corner and mode, with the bank alone beside it: flat_timing.sh CORNER MODE
set -uo pipefail
cd "$(dirname "$0")/.."

corner=${1:-slow}
mode=${2:-func}
out=${OUT:-build/flat_timing}
mkdir -p "$out"

# One sta session a level, so that each reads its own corner only
run_level() {
  local level=$1
  local log=$out/${level}_${mode}_${corner}.log
  local started
  started=$(date +%s)
  LEVEL=$level CORNER=$corner SIGNOFF_MODE=$mode REPORT=$out/${level}_${mode}_${corner}.rpt \
    sta -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/flat_timing.tcl >"$log" 2>&1
  local status=$?
  grep -q '^FLAT TIMING ' "$log" || echo "FLAT TIMING FAIL: $level stopped without a verdict (exit $status), see $log" >>"$log"
  echo "== $level, $mode, $corner: $(($(date +%s) - started)) s"
  grep -v '^Warning' "$log"
  return $status
}

run_level tmem_bank
alone_status=$?
run_level tmem
status=$?
[ "$alone_status" = 0 ] || status=1

# INSIDE A BANK, FLAT AGAINST ALONE
awk '
  FNR == 1 { level = FILENAME ~ /\/tmem_bank_[^\/]*$/ ? "alone" : "flat" }
  ($1 == "tmem_bank" || $1 ~ /^u_bank_/) && $2 == "setup" {
    if (!((level, "hold") in worst) || $6 < worst[level, "hold"]) { worst[level, "hold"] = $6; bank[level] = $1 }
    if (!((level, "setup") in worst) || $3 < worst[level, "setup"]) worst[level, "setup"] = $3
  }
  END {
    if (!(("alone", "hold") in worst) || !(("flat", "hold") in worst)) { print "inside a bank: no comparison, a level stopped before its paths"; exit }
    printf "inside a bank: hold %.1f ps flat (%s) against %.1f ps alone, %+.1f ps; setup %.1f ps flat against %.1f ps alone\n",
      worst["flat", "hold"], bank["flat"], worst["alone", "hold"], worst["flat", "hold"] - worst["alone", "hold"],
      worst["flat", "setup"], worst["alone", "setup"]
  }' "$out/tmem_bank_${mode}_${corner}.log" "$out/tmem_${mode}_${corner}.log"
echo "bank alone: $(grep -m1 '^FLAT TIMING ' "$out/tmem_bank_${mode}_${corner}.log")"
echo "top: $(grep -m1 '^FLAT TIMING ' "$out/tmem_${mode}_${corner}.log")"
exit $status
