#!/usr/bin/env bash
# Bench runs at another lane count
set -euo pipefail
cd "$(dirname "$0")/.."

lanes=${1:?usage: scripts/bench_lanes.sh LANES [JOBS]}
jobs=${2:-4}
copy=build/bench_lanes$lanes

# copy the RTL with LANES changed
echo "bench_lanes: RTL at LANES = $lanes in $copy"
rm -rf "$copy"
mkdir -p "$copy/rtl"
cp rtl/*.sv "$copy/rtl/"
sed -i "s/parameter int LANES = [0-9]*;/parameter int LANES = $lanes;/" "$copy/rtl/chalk_csu_pkg.sv"
grep -q "parameter int LANES = $lanes;" "$copy/rtl/chalk_csu_pkg.sv"

# list the copied sources in design order
mapfile -t files < <(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)')
sources=()
for file in "${files[@]}"; do
  sources+=("$copy/$file")
done

# build and run every bench run on the copy
echo "bench_lanes: building with $jobs jobs"
mkdir -p "$copy/bench"
cp tb/chalk_csu_tb.sv "$copy/bench/"
verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module chalk_csu_tb --Mdir "$copy/obj" -o chalk_csu_tb \
  tests/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram7_64x256.sv "${sources[@]}" tb/chalk_csu_tb.sv > "$copy/build.log" 2>&1 || {
  tail -30 "$copy/build.log"
  echo "bench_lanes: build failed"
  exit 1
}
runs=(
  "+test=workload" "+test=exact16,auto_drop_rate" "+test=wrap,auto_drop_edge,auto_drop_drop_write"
  "+test=advance,sparse" "+test=backpressure,advance_stall" "+test=out_of_order,auto_drop,auto_drop_held,auto_drop_both"
  "+test=flush,origin_switch"
  "+test=core_reset,config_reset,auto_drop_core_reset,auto_drop_config_reset,config_reset_origin"
  "+test=reset_ready,power_up" "+test=registers,control,auto_drop_reset_write" "+test=mixed +seed=1" "+test=mixed +seed=2"
)
failed=0
for run in "${runs[@]}"; do
  read -r -a arguments <<< "$run"
  log="$copy/$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_').log"
  "$copy/obj/chalk_csu_tb" "${arguments[@]}" +period_ns=1.0 > "$log" 2>&1 || true
  if [[ $(grep -v "^- " "$log" | tail -n 1) == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    echo "bench_lanes: $run PASS $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "bench_lanes: $run FAIL"
    failed=$((failed + 1))
  fi
done
echo "bench_lanes: $(( ${#runs[@]} - failed )) passed, $failed failed at LANES = $lanes"
[[ $failed -eq 0 ]]
