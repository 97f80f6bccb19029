#!/usr/bin/env bash
# Chalk-CSU bench runs

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench}
period=${PERIOD_NS:-1.0}
cd "$root"

# take the source lists from design.json when it exists
if [[ -f design.json ]]; then
  mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)')
  for file in tb/models/*.sv; do
    [[ " ${sources[*]} " == *" $file "* ]] || sources=("$file" "${sources[@]}")
  done
else
  sources=(rtl/chalk_csu_pkg.sv)
  for file in rtl/*.sv tb/models/*.sv; do
    [[ $file == rtl/chalk_csu_pkg.sv ]] || sources+=("$file")
  done
  sources+=(tb/chalk_csu_tb.sv)
fi

# add simulation models of kit cells, such as the clock gate, from CELL_MODELS
read -r -a models <<< "${CELL_MODELS:-}"

runs=(
  "+test=workload"
  "+test=exact16,auto_drop_rate"
  "+test=wrap,auto_drop_edge,auto_drop_drop_write"
  "+test=advance,sparse"
  "+test=backpressure,advance_stall"
  "+test=out_of_order,auto_drop,auto_drop_held,auto_drop_both"
  "+test=flush,origin_switch"
  "+test=core_reset,config_reset,auto_drop_core_reset,auto_drop_config_reset,config_reset_origin"
  "+test=reset_ready,power_up"
  "+test=registers,control,auto_drop_reset_write"
  "+test=mixed +seed=1"
  "+test=mixed +seed=2"
)

# a run can be named on the command line, as in tb/run_bench.sh "+test=order"
if [[ $# -gt 0 ]]; then
  runs=("$@")
fi

# build
echo "building in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module chalk_csu_tb --Mdir "$build" -o chalk_csu_tb \
  "${models[@]}" "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed"
  exit 1
}

# run
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_,=-]/_}.log"
  start=$(date +%s.%N)
  read -r -a arguments <<< "$run"
  "$build/chalk_csu_tb" "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # skip the summary lines that Verilator prints after $finish
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [[ $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep "^FIGURE" "$log" | tr '\n' ' ' || true)
  printf "%-24s %s %6.2f s  %s\n" "$name" "$result" "$seconds" "$figures"
  if [[ $result == FAIL ]]; then
    grep -m 5 "BENCH FAIL\|%Error" "$log" | sed 's/^/    /' || true
  fi
done

echo "$((${#runs[@]} - failed)) of ${#runs[@]} runs passed"
[[ $failed -eq 0 ]]
