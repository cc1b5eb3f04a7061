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

# netlist from a database
netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$work/$(basename "${design%.odb}").v
  echo "read_db $design" > write_netlist.tcl
  echo "write_verilog $netlist" >> write_netlist.tcl
  timeout 600 openroad -no_init -no_splash -threads 4 -exit write_netlist.tcl > write_netlist.log 2>&1 \
    || { tail -5 write_netlist.log; echo "FAIL scan shift: netlist"; exit 1; }
fi

# flops per chain, in hexadecimal for the bench
awk -F'\t' 'NR > 1 && $3 == "flop" { count[$1]++ }
  END { for (chain = 0; chain < 16; chain++) printf "%x\n", count[chain] }' "$chains" > chain_lengths.hex

# Cell models come from the kit's Liberty, whose functions match the timing
# views. Yosys leaves out the clock gate, so the project's own model stands in.
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
if [ ! -s cells.v ]; then
  commands=""
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      for library in "$libraries"/asap7sc7p5t_${group}_${vt}_SS_*.lib*; do
        commands+="read_liberty -ignore_miss_func $library; "
      done
    done
  done
  timeout 600 yosys -q -p "${commands} delete ICG*; write_verilog -noattr cells.v" > cells.log 2>&1 \
    || { rm -f cells.v; tail -5 cells.log; echo "FAIL scan shift: cell models"; exit 1; }
fi

# physical-only cells carry no function
: > physical.v
for cell in $(grep -oE "^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*" "$netlist" | sort -u); do
  grep -q "^module $cell(" cells.v || echo "module $cell(); endmodule" >> physical.v
done

# Every clock gate of another size or threshold voltage, which the ECO's
# swaps bring in, has the same function as the modelled one.
models=$project/tb/models
cp "$models/ICGx1_ASAP7_75t_R.v" clock_gates.v
for cell in $(grep -oE "^ *ICGx[0-9a-z]+_ASAP7_75t_[A-Z]+" "$netlist" | sort -u); do
  [ "$cell" = ICGx1_ASAP7_75t_R ] || sed "s/ICGx1_ASAP7_75t_R/$cell/" "$models/ICGx1_ASAP7_75t_R.v" >> clock_gates.v
done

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
