#!/bin/bash
# Flat timing must pass the signed-off bank and refuse each bad input, each for its own reason.
# The flat cases take the top's netlist and SPEF from TOP_NETLIST and TOP_SPEF (TOP_SPEF=none before routing).
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/flat_timing_selftest}
rm -rf "$out"
mkdir -p "$out"
failed=0

# expect NAME EXIT PATTERN [VARIABLE=VALUE ...]: the run must end with EXIT and print PATTERN
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  local started
  started=$(date +%s)
  env "$@" REPORT="$out/$name.rpt" sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl >"$out/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -m1 '^FLAT TIMING ' "$out/$name.log" || echo "no verdict")
  if [[ $status == $wanted ]] && grep -q -- "$pattern" "$out/$name.log"; then
    echo "ok      $name: exit $status in $(($(date +%s) - started)) s, $verdict"
  else
    echo "WRONG   $name: exit $status (expected $wanted, with '$pattern'), $verdict"
    failed=1
  fi
}

# BANK ALONE
# Parasitics of another block, written here, whose nets the bank does not hold
mkdir -p build/flat_timing_selftest
cat > build/flat_timing_selftest/other_design.spef <<'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "tmem_cfg"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

// Parasitics of another block, whose nets the bank does not hold: flat timing must refuse them.

*D_NET split_q[0] 0.0012
*CONN
*I split_q[0]_reg:QN O
*I compare_split_0:A I
*CAP
1 split_q[0]_reg:QN 0.0006
2 compare_split_0:A 0.0006
*RES
1 split_q[0]_reg:QN compare_split_0:A 12.5
*END
SPEF

expect bank_good 0 '^FLAT TIMING PASS$' LEVEL=tmem_bank
expect bank_fast_clock 1 '^FLAT TIMING FAIL.*setup slack -' LEVEL=tmem_bank SDC=tests/cases/flat_timing_fast_clock.sdc
expect bank_other_spef 1 '^FLAT TIMING FAIL.*loaded nets unannotated' LEVEL=tmem_bank BANK_SPEF=build/flat_timing_selftest/other_design.spef

# TOP WITH THE BANKS
top_netlist=${TOP_NETLIST:-build/tmem/results/asap7/tmem/base/6_final.v}
top_spef=${TOP_SPEF:-build/tmem/results/asap7/tmem/base/6_final.spef}
sed -f tests/cases/flat_timing_unlinked_bank.sed "$top_netlist" >"$out/unlinked_bank.v"
expect top_missing_bank_spef 1 '^FAIL  missing bank SPEF' LEVEL=tmem TOP_NETLIST="$top_netlist" TOP_SPEF="$top_spef" \
  BANK_SPEF="$out/no_such_bank.spef"
expect top_unlinked_bank 1 '^FLAT TIMING FAIL.*tmem_bank_stale' LEVEL=tmem TOP_NETLIST="$out/unlinked_bank.v" TOP_SPEF="$top_spef"

# The top with its banks may fail on slack only, and without the top's SPEF it can never pass.
if [ "$top_spef" = none ]; then
  expect top_good 1 '^FLAT TIMING FAIL.*no top SPEF' LEVEL=tmem TOP_NETLIST="$top_netlist" TOP_SPEF=none
else
  expect top_good "[01]" '^banks        8 linked to the netlist' LEVEL=tmem TOP_NETLIST="$top_netlist" TOP_SPEF="$top_spef"
fi
others=$(grep '^FAIL ' "$out/top_good.log" | grep -v -e ' slack ' -e 'no top SPEF' | head -1)
if [ -n "$others" ] || ! grep -q '^banks        8 linked to the netlist' "$out/top_good.log"; then
  echo "WRONG   top_good: ${others:-the eight banks were not linked}"
  failed=1
fi

if [ "$failed" = 0 ]; then
  echo "FLAT TIMING SELFTEST PASS"
else
  echo "FLAT TIMING SELFTEST FAIL"
fi
exit $failed
