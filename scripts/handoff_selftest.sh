#!/bin/bash
# make handoff must stop on a missing database and on an empty view
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/handoff_selftest
rm -rf "$out"
mkdir -p "$out/empty/tmem_bank"
failed=0

# expect NAME PATTERN COMMAND...: the command must fail and print PATTERN
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" "$out/$name.log"; then
    echo "ok      $name: exit $status, $(grep -m1 -- "$pattern" "$out/$name.log")"
  else
    echo "WRONG   $name: exit $status, expected a failure with '$pattern', see $out/$name.log"
    failed=1
  fi
}

# MISSING DATABASE
read -r -a missing < tests/cases/handoff_missing_database.args
expect missing_database 'no_such_run/6_final.odb' make --no-print-directory handoff HANDOFF_DIR="$out/missing" "${missing[@]}"
if [ -e "$out/missing/manifest.tsv" ]; then
  echo "WRONG   missing_database: a manifest was written"
  failed=1
fi

# EMPTY VIEW
: >"$out/empty/tmem_bank/tmem_bank.lef"
expect empty_view 'HANDOFF FAIL' python3 scripts/handoff_manifest.py --out "$out/empty" --run tmem_bank=selftest \
  --view "$out/empty/tmem_bank/tmem_bank.lef"

if [ $failed = 0 ]; then
  echo "HANDOFF SELFTEST PASS"
else
  echo "HANDOFF SELFTEST FAIL"
fi
exit $failed
