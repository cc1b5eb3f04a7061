#!/bin/bash
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath -m "${1:-$project/build/flow/6_final.odb}")
work=$(realpath -m "${2:-$project/build/gate_sim/bist_faults}")
tests=${FAULT_SIM_TESTS:-bist_fault}

fail() {
  echo "FAIL bist faults: $*"
  exit 1
}

[ -f "$design" ] || fail "no netlist or database $design"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's Liberty cannot be found"
for tool in openroad yosys verilator make; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work" || fail "cannot create $work"
cd "$work" || fail "cannot enter $work"

# one read bit and stuck value per macro, alternating so that the compares of ones and of zeros both flag
faults=(
  "bank[0]:0:1" "bank[1]:9:0" "bank[2]:18:1" "bank[3]:27:0"
  "bank[4]:36:1" "bank[5]:45:0" "bank[6]:54:1" "bank[7]:63:0"
  "array[0]:0:1" "array[1]:15:0" "array[2]:30:1" "array[3]:45:0"
)

# The single-fault runs also stick each bit at the other value, so that every
# macro's compares of ones and of zeros are each seen to flag.
reversed=()
for fault in "${faults[@]}"; do
  reversed+=("${fault%:*}:$((1 - ${fault##*:}))")
done

start=$SECONDS
source "$project/scripts/netlist_models.sh"
write_netlist "$design" || fail "netlist not written from $design"
models=$project/tb/models
cell_models "$netlist" "$models" || fail "cell models"
echo "netlist and models: $((SECONDS - start)) s"

# bench build
# The bench reads the package for its decoder count, and nothing else of the
# RTL is compiled, so every module of the design comes from the netlist.
start=$SECONDS
# DESIGN_FILE names another design file, such as an ECO's patched copy.
design_file=${DESIGN_FILE:-design.json}
read_design() {
  (cd "$project" && python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print(\" \".join($1))" "$design_file")
}
bench_files=$(read_design 'design["bench"]["files"]') || fail "cannot read the bench files of $design_file"
bench_include=$(read_design 'design["bench"]["inc"]') || fail "cannot read the bench folders of $design_file"
package=$(read_design 'f for f in design["files"] if f.endswith("_pkg.sv")') || fail "cannot read the files of $design_file"
[ -n "$bench_files" ] && [ -n "$package" ] || fail "no bench or package in $design_file"
rm -rf obj
timeout 3600 verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module dobby_txd_tb -o bench \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir obj $(printf -- "-I$project/%s " $bench_include) $(printf "$project/%s " $package) "$netlist" cells.v physical.v clock_gates.v \
  "$models/fakeram_256x64.v" "$models/fakeregfile_32x46.v" $(printf "$project/%s " $bench_files) \
  > build.log 2>&1 || { grep -m 5 "^%Error" build.log; fail "bench does not build, see $work/build.log"; }

# The model is compiled without optimisation. On a netlist of this size -O1
# costs minutes of compiling and saves under a second per run.
timeout 3600 make -s -C obj -f Vdobby_txd_tb.mk -j 4 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 > compile.log 2>&1 \
  || { tail -5 compile.log; fail "bench does not compile, see $work/compile.log"; }
echo "bench build: $((SECONDS - start)) s"

# runs
# Each run starts from random register and memory contents, and passes on
# BENCH PASS as its last line with no failure before it.
period=$(read_design '[str(design["clocks"][0]["period_ns"])]') || fail "cannot read the clock period of $design_file"
runs=()
for test in $tests; do
  case $test in
    bist) runs+=("+test=bist") ;;
    bist_fail) runs+=("+test=bist_fail +macro_fault=$(IFS=,; echo "${faults[*]}")") ;;
    *) for fault in "${faults[@]}" "${reversed[@]}"; do runs+=("+test=$test +macro_fault=$fault"); done ;;
  esac
done
[ ${#runs[@]} -gt 0 ] || fail "no runs in FAULT_SIM_TESTS"

# the fault lists hold brackets, which must not be read as patterns
set -f
failed=0
number=0
for run in "${runs[@]}"; do
  number=$((number + 1))
  log=$work/run$number.log
  start=$SECONDS
  (cd "$project" && timeout 1200 "$work/obj/bench" +verilator+rand+reset+2 +verilator+seed+$number $run \
    +period_ns=$period > "$log" 2>&1)
  status=$?
  seconds=$((SECONDS - start))
  result=$(grep -E "^BIST |^FIGURE bist_cycles" "$log" | paste -sd ';' | sed 's/;/; /g')

  # every fault entry must reach exactly one macro model
  entries=0
  [[ $run == *macro_fault=* ]] && entries=$(($(tr -cd , <<< "${run#*macro_fault=}" | wc -c) + 1))
  hooked=$(grep -c "read bit [0-9]* stuck at" "$log")

  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log" \
      && [ "$hooked" -eq "$entries" ]; then
    echo "PASS ${run//+/}: $result ($seconds s)"
  else
    failed=$((failed + 1))
    trouble=$(grep -m 1 "BENCH FAIL\|%Error" "$log")
    [ -n "$trouble" ] || [ "$hooked" -eq "$entries" ] || trouble="$hooked macros faulted for $entries fault entries"
    echo "FAIL ${run//+/}: ${trouble:-exit status $status, no verdict} ($seconds s, see $log)"
  fi
done

echo "$((${#runs[@]} - failed)) of ${#runs[@]} runs passed"
[ $failed -eq 0 ]
