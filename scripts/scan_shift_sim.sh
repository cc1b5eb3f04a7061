#!/bin/bash
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST.v|DATABASE.odb CHAINS.tsv [WORK_DIR]" >&2
  exit 2
fi
project=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath "$1")
chains=$(realpath "$2")
work=$(realpath -m "${3:-$project/build/scan/sim}")
mkdir -p "$work"
cd "$work"

source "$project/scripts/netlist_models.sh"
write_netlist "$design" || { echo "FAIL scan shift: netlist"; exit 1; }

# flops per chain, in hexadecimal for the bench
awk -F'\t' 'NR > 1 && $3 == "flop" { count[$1]++ }
  END { for (chain = 0; chain < 16; chain++) printf "%x\n", count[chain] }' "$chains" > chain_lengths.hex

models=$project/tb/models
cell_models "$netlist" "$models" || { echo "FAIL scan shift: cell models"; exit 1; }

timeout 1200 iverilog -g2012 -s scan_shift_bench -o scan_shift.vvp \
  "$project/tests/scan/scan_shift_bench.sv" "$netlist" cells.v physical.v \
  clock_gates.v "$models/fakeram_256x64.v" "$models/fakeregfile_32x46.v" \
  > compile.log 2>&1 || { tail -20 compile.log; echo "FAIL scan shift: compile"; exit 1; }

timeout 3600 vvp -n scan_shift.vvp +lengths=chain_lengths.hex > simulation.log 2>&1 || true
grep -v "^VCD\|^\$finish" simulation.log | tail -25
if grep -q "^PASS scan shift" simulation.log && ! grep -q "^FAIL" simulation.log; then
  exit 0
fi
grep -q "^FAIL" simulation.log || echo "FAIL scan shift: no result"
exit 1
