#!/bin/bash
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-rtl}
work=$(realpath -m "${2:-$project/build/seed_sweep/$(basename "${design%.*}")}")
seeds=${SWEEP_SEEDS:-1-20}
tests=${SWEEP_TESTS:-}
jobs=${SWEEP_JOBS:-4}
extra=${SWEEP_PLUSARGS:-}

fail() {
  echo "FAIL seed sweep: $*"
  exit 1
}

[ "$design" = rtl ] || design=$(realpath -m "$design")
[ "$design" = rtl ] || [ -f "$design" ] || fail "no netlist or database $design"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "SWEEP_JOBS is not a positive number: $jobs"
tools="verilator make python3"
[ "$design" = rtl ] || tools+=" openroad yosys"
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ "$design" = rtl ] || [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's Liberty cannot be found"

# seeds, as single numbers or ranges such as 1-200
seed_list=()
for item in $seeds; do
  if [[ $item =~ ^([1-9][0-9]*)-([1-9][0-9]*)$ ]]; then
    for ((seed = BASH_REMATCH[1]; seed <= BASH_REMATCH[2]; seed++)); do
      seed_list+=($seed)
    done
  elif [[ $item =~ ^[1-9][0-9]*$ ]]; then
    seed_list+=($item)
  else
    fail "SWEEP_SEEDS holds $item, not a seed above 0 or a range of them"
  fi
done
[ ${#seed_list[@]} -gt 0 ] || fail "no seeds in SWEEP_SEEDS"

# runs and clock from the design file
read_design() {
  (cd "$project" && python3 -c "import json; design = json.load(open('design.json')); $1")
}
period=$(read_design 'print(design["clocks"][0]["period_ns"])') || fail "cannot read the first clock of design.json"
rtl_files=$(read_design 'print(" ".join(design["files"]))') || fail "cannot read the files of design.json"
bench_top=$(read_design 'print(design["bench"]["top"])') || fail "cannot read the bench top of design.json"
bench_files=$(read_design 'print(" ".join(design["bench"]["files"]))') || fail "cannot read the bench files of design.json"
bench_include=$(read_design 'print(" ".join(design["bench"]["inc"]))') || fail "cannot read the bench includes of design.json"
mapfile -t entries < <(read_design 'print("\n".join(design["bench"]["plusargs"]))')
[ ${#entries[@]} -gt 0 ] || fail "no bench runs in design.json"

# runs, narrowed by SWEEP_TESTS to the entries of those test names
selected=()
for entry in "${entries[@]}"; do
  name=$(grep -oE "\+test=[^ ]+" <<< "$entry")
  name=${name#+test=}
  [ -n "$name" ] || fail "bench run '$entry' names no test"
  if [ -z "$tests" ] || [[ " $tests " == *" $name "* ]]; then
    selected+=("$name|$entry")
  fi
done
for name in $tests; do
  [[ " ${selected[*]} " == *" $name|"* ]] || fail "SWEEP_TESTS names $name, which is no run of design.json"
done

mkdir -p "$work/runs" || fail "cannot create $work"
cd "$work" || fail "cannot enter $work"
models=$project/tb/models
includes=""
for folder in $bench_include; do
  includes+=" -I$project/$folder"
done
bench_sources=$(printf "$project/%s " $bench_files)

# design sources
# A netlist is compiled with the package alone, for the bench's decoder count,
# so every module of the design comes from the netlist.
start=$SECONDS
if [ "$design" = rtl ]; then
  for file in $rtl_files $bench_files; do
    [ -f "$project/$file" ] || fail "$file not found"
  done
  sources="$(printf "$project/%s " $rtl_files) $models/*.v"
else
  source "$project/scripts/netlist_models.sh"
  write_netlist "$design" || fail "netlist not written from $design"
  cell_models "$netlist" "$models" || fail "cell models"
  sources="$project/rtl/txd_pkg.sv $netlist cells.v physical.v clock_gates.v $models/fakeram_256x64.v $models/fakeregfile_32x46.v"
fi

# bench build
rm -rf obj
timeout 3600 verilator --cc --main --exe --timing --timescale 1ns/1ps --top-module "$bench_top" -o bench \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir obj $includes $sources $bench_sources \
  > build.log 2>&1 || { grep -m 5 "^%Error" build.log; fail "bench does not build, see $work/build.log"; }

# The model is compiled without optimisation. On the RTL as well, -O1 costs
# minutes of compiling and saves at most a few seconds per run.
timeout 3600 make -s -C obj -f "V$bench_top.mk" -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 > compile.log 2>&1 \
  || { tail -5 compile.log; fail "bench does not compile, see $work/compile.log"; }
echo "bench build: $((SECONDS - start)) s"

# A netlist starts from random register and memory contents, drawn from the
# seed as the traffic is. The RTL starts from zeros, because its assertions
# are already evaluated in the two cycles before the synchronized reset
# arrives, and fail there on a random start.
start_state="+verilator+rand+reset+0"
[ "$design" = rtl ] || start_state="+verilator+rand+reset+2"

# one run
run_bench() {
  local name=$1 entry=$2 seed=$3
  local log=$work/runs/$name.seed$seed.log
  local start=$SECONDS status seconds trouble
  set -f
  (cd "$project" && timeout 1200 "$work/obj/bench" $start_state +verilator+seed+$seed $entry $extra \
    +seed=$seed +period_ns=$period > "$log" 2>&1)
  status=$?
  set +f
  seconds=$((SECONDS - start))

  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "PASS test=$name seed=$seed ($seconds s)"
  else
    trouble=$(grep -m 1 "BENCH FAIL\|%Error" "$log")
    [ $status -ne 124 ] || trouble="timed out"
    echo "FAIL test=$name seed=$seed: ${trouble:-exit status $status, no verdict} ($seconds s, see $log)"
  fi
}

# runs in parallel, seed by seed
: > results.txt
start=$SECONDS
for seed in "${seed_list[@]}"; do
  for run in "${selected[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_bench "${run%%|*}" "${run#*|}" "$seed" | tee -a results.txt &
  done
done
wait
echo "runs: $((SECONDS - start)) s"

# count by test
total=$(grep -c "^PASS \|^FAIL " results.txt)
passed=$(grep -c "^PASS " results.txt)
expected=$((${#selected[@]} * ${#seed_list[@]}))
for run in "${selected[@]}"; do
  name=${run%%|*}
  echo "test=$name: $(grep -c "^PASS test=$name seed=" results.txt) of ${#seed_list[@]} passed"
done
echo "$passed of $expected runs passed"
[ "$total" -eq "$expected" ] || fail "only $total of $expected runs gave a line"
[ "$passed" -eq "$expected" ]
