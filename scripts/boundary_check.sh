#!/bin/bash
# Worst port slacks of a level's Liberty views against its full layout, at SS and FF in func mode
set -uo pipefail
cd "$(dirname "$0")/.."

level=${BOUNDARY_LEVEL:-tmem}
handoff=${HANDOFF_DIR:-build/handoff}/$level
source=${BOUNDARY_SOURCE_DIR:-${HANDOFF_TOP_DIR:-}}
out=${BOUNDARY_OUT:-build/handoff_boundary}
optimism=${BOUNDARY_OPTIMISM_PS:-5}
pessimism=${BOUNDARY_PESSIMISM_PS:-5}
threads=${BOUNDARY_THREADS:-2}
mkdir -p "$out"
status=0

session() {
  local view=$1 corner=$2 tool=$3
  local log=$out/${view}_$corner.log
  shift 3
  rm -f "$out/${view}_$corner.tsv"
  env "$@" BOUNDARY_VIEW=$view BOUNDARY_LEVEL=$level BOUNDARY_CORNER=$corner BOUNDARY_RESULT="$out/${view}_$corner.tsv" \
    BOUNDARY_SDC=constraints/$level.sdc PLATFORM_DIR="${PLATFORM_DIR:-build/platform/asap7}" \
    $tool -threads "$threads" -exit scripts/boundary_check.tcl >"$log" 2>&1
  local result=$?
  grep -E '^(boundary_check|port reference|BOUNDARY ERROR|Error)' "$log"
  if [ $result -ne 0 ] || [ ! -s "$out/${view}_$corner.tsv" ]; then
    echo "BOUNDARY FAIL: $view session at $corner stopped (exit $result), see $log"
    status=1
  fi
}

# FULL LAYOUT AND VIEW, ONE CORNER A SESSION
# BOUNDARY_FULL names the results of an earlier full run to compare with, so that a view alone can be checked.
for corner in slow fast; do
  if [ -n "${BOUNDARY_FULL:-}" ]; then
    cp "$BOUNDARY_FULL/full_$corner.tsv" "$out/full_$corner.tsv" || status=1
  else
    session full $corner "openroad -no_init" BOUNDARY_DB="$source/6_final.odb" \
      BOUNDARY_SPEF="$source/6_final.spef" BOUNDARY_BANK_LIB="${HANDOFF_BANK_VIEWS:-}/tmem_bank_$corner.lib"
  fi
  library=BOUNDARY_LIB_$corner
  library_min=BOUNDARY_MIN_LIB_$corner
  session view $corner "sta -no_init -no_splash" BOUNDARY_LIB="${!library:-$handoff/${level}_$corner.lib}" \
    BOUNDARY_MIN_LIB="${!library_min:-$handoff/${level}_${corner}_min.lib}" BOUNDARY_NETLIST="$handoff/$level.v" \
    BOUNDARY_REFERENCE="$handoff/${level}_func_$corner.sdc"
done
[ $status = 0 ] || exit 1

# COMPARISON
# A view may read at most BOUNDARY_OPTIMISM_PS more slack than the layout, which would hide a miss,
# and at most BOUNDARY_PESSIMISM_PS less, which only costs margin.
cat "$out"/full_*.tsv | sed 's/^/full\t/' >"$out/both.tsv"
cat "$out"/view_*.tsv | sed 's/^/view\t/' >>"$out/both.tsv"
awk -F'\t' -v optimism="$optimism" -v pessimism="$pessimism" '
  {
    key = $2 FS $3 FS $4 FS $5
    if (!(key in seen)) { seen[key] = 1; order[++n] = key }
    slack[$1, key] = $6
    port[$1, key] = $7
  }
  END {
    printf "%-6s %-5s %-6s %-4s %10s %10s %8s  %s\n", "corner", "check", "group", "dir", "full", "view", "gap", "worst port (full)"
    failed = 0
    count = 0
    for (i = 1; i <= n; i++) {
      key = order[i]
      split(key, part, FS)
      full = slack["full", key]
      view = slack["view", key]
      verdict = ""
      if (full == "" || view == "" || full == "none" || view == "none") {
        verdict = (full == view) ? "" : "  FAIL: a path in one run only"
        gap = "-"
      } else {
        gap = sprintf("%+.1f", view - full)
        if (view - full > optimism) verdict = "  FAIL: view optimistic"
        if (full - view > pessimism) verdict = "  FAIL: view pessimistic"
      }
      if (verdict != "") failed++
      count++
      printf "%-6s %-5s %-6s %-4s %10s %10s %8s  %s%s\n", part[1], part[2], part[3], part[4], full, view, gap, port["full", key], verdict
    }
    if (failed) printf "BOUNDARY FAIL: %d of %d port groups outside +%s/-%s ps\n", failed, count, optimism, pessimism
    else printf "BOUNDARY PASS: %d port groups within +%s/-%s ps\n", count, optimism, pessimism
    exit failed > 0
  }' "$out/both.tsv" | tee "$out/comparison.txt"
exit "${PIPESTATUS[0]}"
