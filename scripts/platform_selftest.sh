#!/bin/bash
# The platform check must pass the built platform and refuse an SLVT cell, an SLVT file and a config.mk without the SLVT refusal.
set -uo pipefail
cd "$(dirname "$0")/.."

platform=${1:-build/platform/asap7}
out=build/platform_selftest
rm -rf "$out"
mkdir -p "$out"
failed=0

# expect NAME EXIT PATTERN COMMAND...: the command must end with EXIT and print PATTERN
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  if [ $status = "$wanted" ] && grep -q -- "$pattern" "$out/$name.log"; then
    echo "ok      $name: exit $status, $(grep -m1 -- "$pattern" "$out/$name.log" | cut -c1-160)"
  else
    echo "WRONG   $name: exit $status (expected $wanted, with '$pattern'), see $out/$name.log"
    failed=1
  fi
}

# scratch NAME: a platform folder with config.mk copied and four views of the built platform linked
views="lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz lef/asap7sc7p5t_28_L_1x_220121a.lef
  gds/asap7sc7p5t_28_L_220121a.gds yoSys/cells_latch_L.v"
scratch() {
  local copy=$out/$1
  mkdir -p "$copy/lib/NLDM" "$copy/lef" "$copy/gds" "$copy/yoSys"
  cp "$platform/config.mk" "$copy/"
  for view in $views; do
    ln -s "$(realpath "$platform/$view")" "$copy/$view"
  done
}

for view in config.mk $views; do
  if [ ! -f "$platform/$view" ]; then
    echo "PLATFORM SELFTEST FAIL: $platform/$view is missing, build the platform first"
    exit 1
  fi
done

# BUILT PLATFORM
expect built 0 'passes' python3 scripts/platform_check.py "$platform"

scratch clean
expect scratch_clean 0 'passes' python3 scripts/platform_check.py "$out/clean"

# SLVT CELL
scratch slvt_cell
cp tests/cases/platform_slvt_cell.lib "$out/slvt_cell/lib/NLDM/"
expect slvt_cell 1 'SLVT cells remain in' python3 scripts/platform_check.py "$out/slvt_cell"

# SLVT FILE
scratch slvt_file
cp tests/cases/platform_slvt_cell.lib "$out/slvt_file/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib"
expect slvt_file 1 'SLVT and SRAM-Vt files remain in' python3 scripts/platform_check.py "$out/slvt_file"

# SLVT REFUSAL
scratch no_refusal
sed -f tests/cases/platform_no_vt_refusal.sed "$platform/config.mk" >"$out/no_refusal/config.mk"
expect no_refusal 1 'does not refuse SLVT' python3 scripts/platform_check.py "$out/no_refusal"

# The refusal itself, and the same request taken once the refusal is gone
printf 'vt_list:\n\t@echo VT_LIST=$(strip $(VT_LIST))\n' >"$out/vt_list.mk"
vt_list() {
  make --no-print-directory -f "$1/config.mk" -f "$out/vt_list.mk" PLATFORM_DIR="$1" "${@:2}" vt_list
}
expect vt_default 0 'VT_LIST=LVT RVT$' vt_list "$platform"
expect vt_slvt 2 'SLVT is not available in this platform' vt_list "$platform" ASAP7_USE_VT="LVT RVT SLVT"
expect vt_slvt_unguarded 0 'VT_LIST=LVT RVT SLVT$' vt_list "$out/no_refusal" ASAP7_USE_VT="LVT RVT SLVT"

if [ $failed = 0 ]; then
  echo "PLATFORM SELFTEST PASS"
else
  echo "PLATFORM SELFTEST FAIL"
  exit 1
fi
