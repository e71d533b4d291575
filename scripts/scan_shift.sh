#!/bin/bash
# Scan shift simulation through every chain of a level's netlist: scan_shift.sh LEVEL CHAINS NETLIST [NETLIST ...]
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
chains=$2
shift 2
out=${OUT:-build/scan_shift/$level}
mkdir -p "$out"

for netlist in "$@"; do
  [ -f "$netlist" ] || { echo "SCAN-SHIFT FAIL: missing netlist $netlist"; exit 1; }
done
[ -f build/cell_models/cells.v ] || scripts/cell_models.sh

sed 's/ICGx1_ASAP7_75t_L/ICGx1_ASAP7_75t_R/' tests/reset_x/icg_model.v > "$out/icg_rvt.v"

iverilog -g2012 -o "$out/sim" -s scan_shift_tb -DDUT="$level" -DCHAINS="$chains" \
  build/cell_models/cells.v tests/scan_shift/physical_cells.v tests/reset_x/icg_model.v "$out/icg_rvt.v" rtl/fakeregfile_128x64.sv \
  "$@" tests/scan_shift/scan_shift_tb.sv >"$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; echo "SCAN-SHIFT FAIL: compile"; exit 1; }

vvp -n "$out/sim" >"$out/run.log" 2>&1 || true
cat "$out/run.log" | grep -v '^VCD' | tail -n $((chains + 4))

# Every scan flop of the netlists must sit on a chain. The first netlist is the level's own; each
# further one defines a hardened block, whose flops count once for every instance of it.
flops=$(grep -cE '^\s*SDFH' "$1" || true)
for block_netlist in "${@:2}"; do
  module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$block_netlist" | head -1)
  copies=$(grep -cE "^\s*$module\s" "$1" || true)
  block_flops=$(grep -cE '^\s*SDFH' "$block_netlist" || true)
  echo "block $module: $copies copies of $block_flops scan flops"
  flops=$((flops + copies * block_flops))
done
on_chains=$(sed -n 's/^SCAN FLOPS ON CHAINS //p' "$out/run.log")
echo "scan flops in the netlist: $flops, on chains: ${on_chains:-none}"
grep -q '^SCAN-SHIFT PASS$' "$out/run.log"
[ "$flops" = "$on_chains" ] || { echo "SCAN-SHIFT FAIL: $flops scan flops, $on_chains on chains"; exit 1; }
