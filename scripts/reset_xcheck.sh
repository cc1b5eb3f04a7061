#!/bin/bash
# Four-state reset check of dobby_txd in Icarus. The first optional argument
# is the checkout to check, so that a modified copy can be checked as well.
# The second is a netlist or database to check in place of the RTL, and the
# third the folder to work in.

root=${1:-$(cd "$(dirname "$0")/.." && pwd)}
design=${2:+$(realpath -m "$2")}
build=$(realpath -m "${3:-$root/build/xcheck}")

fail() {
  echo "reset_xcheck FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -f "$root/design.json" ] || fail "$root/design.json not found"
[ -f "$root/tests/xcheck/xcheck_tb.sv" ] || fail "bench not found"

cd "$root" || fail "cannot enter $root"
mkdir -p "$build" || fail "cannot create $build"

# design files in the order of the project's file list, or the netlist
if [ -z "$design" ]; then
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
    || fail "cannot read the file list of design.json"
else
  [ -f "$design" ] || fail "$design not found"
  source "$root/scripts/netlist_models.sh"
  (cd "$build" && write_netlist "$design" && cell_models "$netlist" "$root/tb/models") > "$build/netlist.log" 2>&1 \
    || { tail -5 "$build/netlist.log"; fail "netlist or cell models not written"; }
  netlist=$build/$(basename "${design%.odb}").v
  [[ $design == *.odb ]] || netlist=$design
  files="$netlist $build/cells.v $build/physical.v $build/clock_gates.v"
fi
for file in $files; do
  [ -f "$file" ] || fail "$file not found"
done

# project macro and kit-cell models, never the kit's own
models=$(ls tb/models/*.v 2> /dev/null)
[ -n "$models" ] || fail "no models in tb/models"
[ -z "$design" ] || models=$(ls tb/models/fake*.v)

iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb $files $models tests/xcheck/xcheck_tb.sv \
  > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -20
  fail "compile failed, see $build/compile.log"
fi

timeout 600 vvp -n "$build/xcheck.vvp" > "$build/simulation.log" 2>&1
status=$?
grep -E "^(unknown|XCHECK)" "$build/simulation.log"
[ $status -eq 0 ] || fail "simulation exited with status $status, see $build/simulation.log"
grep -q "^XCHECK PASS" "$build/simulation.log" || fail "control outputs unknown after reset"

echo "reset_xcheck PASS"
