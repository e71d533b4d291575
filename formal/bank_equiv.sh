#!/usr/bin/env bash
# Sequential equivalence of the bank partition with a copy that has one mutant patched in.
set -uo pipefail

scan_low=0
if [ "${1:-}" = "--scan-low" ]; then
  scan_low=1
  shift
fi

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: formal/bank_equiv.sh [--scan-low] MUTANT.patch [BUILD_DIR]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=$(realpath "$1")
name=$(basename "$patch_file" .patch)
build=$(realpath -m "${2:-$root/build/formal}")
work=$build/$name
verdict="at the bank ports and the macro pins"
if [ $scan_low -eq 1 ]; then
  work=$build/${name}_scan_low
  verdict="$verdict, with scan_en low"
fi

# DESIGN AND MUTANT COPIES
rm -rf "$work"
mkdir -p "$work/design" "$work/mutant" "$work/proof"
cp -r "$root/rtl" "$work/design/"
cp -r "$root/rtl" "$work/mutant/"
cp "$root"/formal/*.sv "$work/proof/"
cp "$root/formal/tmem_bank_equiv.sby" "$work/"
if [ $scan_low -eq 1 ]; then
  sed -i 's/^read_slang --top tmem_bank_miter /&-G SCAN_HELD_LOW=1 /' "$work/tmem_bank_equiv.sby"
fi

if ! patch -s -p1 -d "$work/mutant" < "$patch_file"; then
  echo "bank_equiv: $name: the patch does not apply" >&2
  exit 2
fi
if diff -rq "$work/design/rtl" "$work/mutant/rtl" >/dev/null; then
  echo "bank_equiv: $name: the patch changes nothing" >&2
  exit 2
fi

# The mutated copy's modules are renamed so that both banks can stand in one design. The macro
# keeps its name, because both banks share the proof's model of its pins.
modules=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$work"/mutant/rtl/*.sv | grep -v '^fakeregfile_')
for module in $modules; do
  sed -i "s/\\b$module\\b/${module}_mutant/g" "$work"/mutant/rtl/*.sv
done

# PROOF
cd "$work"
sby -f tmem_bank_equiv.sby > sby.log 2>&1
status=$?
grep -E "summary:|Property proved|was asserted|DONE" sby.log

# Exit status 0 is a proof, 1 a counterexample and 2 anything else (error, time-out, undecided)
if [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" sby.log; then
  echo "bank_equiv: $name: PROVED EQUAL $verdict"
  exit 0
fi
if grep -q "DONE (FAIL" sby.log; then
  echo "bank_equiv: $name: NOT EQUAL, counterexample in $work/tmem_bank_equiv/engine_0/trace.vcd"
  exit 1
fi
echo "bank_equiv: $name: NO RESULT (sby exit $status), see $work/sby.log" >&2
exit 2
