#!/usr/bin/env bash
# Own checks on good and bad inputs

set -u -o pipefail
cd "$(dirname "$0")/.."

work=${CHECKS_DIR:-build/checks}/faults
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run one check and compare its verdict with the expected one
# A failure counts only with its expected reason in the log, so that a crash is not taken for a caught fault.
expect() {
  local label=$1
  local verdict=$2
  local reason=$3
  shift 3
  local log=$work/$label.log
  "$@" >"$log" 2>&1
  local status=$?
  local last
  last=$(grep -E "^check_[a-z_]+: (PASS|FAIL)" "$log" | tail -n 1)
  if [ "$verdict" = PASS ] && [ $status -eq 0 ] && [[ $last == *": PASS" ]]; then
    echo "check_faults: $label passes, as expected"
    passed=$((passed + 1))
  elif [ "$verdict" = FAIL ] && [ $status -ne 0 ] && grep -q -- "$reason" "$log"; then
    echo "check_faults: $label fails, as expected: $(grep -m 1 -- "$reason" "$log")"
    passed=$((passed + 1))
  else
    echo "check_faults: $label should $([ "$verdict" = PASS ] && echo pass || echo "fail with '$reason'"), but ended with status $status"
    tail -n 15 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Build the inputs
build() {
  local label=$1
  shift
  if "$@" >"$work/$label.log" 2>&1; then
    echo "check_faults: built $label"
  else
    echo "check_faults: cannot build $label"
    tail -n 15 "$work/$label.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

build "scan netlists" python3 tests/cases/make_scan_cases.py --out "$work/scan"
for case in clock utilization sites; do
  build "$case layouts" openroad -python -exit tests/cases/make_layout_cases.py --case $case --out "$work/layout"
done
layout=$work/layout

# Unknown outputs after reset
expect x_after_reset_good PASS "" \
  scripts/check_x_after_reset.sh --no-rtl --scratch "$work/x_good" tests/cases/x_after_reset_good.v
expect x_after_reset_bad FAIL "s_axil_bresp is unknown" \
  scripts/check_x_after_reset.sh --no-rtl --scratch "$work/x_bad" tests/cases/x_after_reset_bad.v
expect x_after_reset_origin FAIL "cycles of the early frame with unknown" \
  scripts/check_x_after_reset.sh --no-rtl --scratch "$work/x_origin" tests/cases/x_after_reset_origin.v

# Scan shift
expect scan_good PASS "" \
  openroad -python -exit scripts/check_scan_shift.py --netlist "$work/scan/scan_good.v" --scratch "$work/scan_good"
expect scan_broken_stitch FAIL "chain 5: reaches tie" \
  openroad -python -exit scripts/check_scan_shift.py --netlist "$work/scan/scan_broken_stitch.v" --scratch "$work/scan_broken"
expect scan_gate_enable FAIL "a chain did not shift its pattern" \
  openroad -python -exit scripts/check_scan_shift.py --netlist "$work/scan/scan_gate_enable.v" --scratch "$work/scan_gate"

# Clock tree
expect clock_good PASS "" \
  openroad -python -exit scripts/check_clock_tree.py --db "$layout/clock_good.odb" --sdc "$layout/clock_case.sdc" \
  --spef "" --scratch "$work/clock_good"
expect clock_late_sink FAIL "clk skew" \
  openroad -python -exit scripts/check_clock_tree.py --db "$layout/clock_late_sink.odb" --sdc "$layout/clock_case.sdc" \
  --spef "" --scratch "$work/clock_late"

# Utilization and threshold flavours
expect utilization_good PASS "" \
  openroad -python -exit scripts/check_utilization_vt.py --floorplan "$layout/utilization_good.odb" \
  --final "$layout/utilization_good.odb"
expect utilization_dense FAIL "starting utilization" \
  openroad -python -exit scripts/check_utilization_vt.py --floorplan "$layout/utilization_dense.odb" \
  --final "$layout/utilization_good.odb"
expect utilization_slvt FAIL "SLVT share" \
  openroad -python -exit scripts/check_utilization_vt.py --floorplan "$layout/utilization_good.odb" \
  --final "$layout/utilization_slvt.odb"

# Register sites and read nets
expect sites_good PASS "" \
  openroad -python -exit scripts/check_register_sites.py --db "$layout/sites_good.odb" --sites "$layout/sites_good.csv"
expect sites_moved FAIL "off their planned site" \
  openroad -python -exit scripts/check_register_sites.py --db "$layout/sites_moved.odb" --sites "$layout/sites_good.csv"
expect sites_far FAIL "longer than 30 um" \
  openroad -python -exit scripts/check_register_sites.py --db "$layout/sites_far.odb" --sites "$layout/sites_far.csv"

# Hand-off views of a tiny block made like the final one, by the flow's own view scripts
# The bad abstract is the good one without the pin s_part_tvalid, cut out here.
views=$work/views
view_env=(env BUILD="$views" PLATFORM_DIR="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"
  FUNC_SDC=flow/constraints/chalk_csu_func.sdc SHIFT_SDC=flow/constraints/chalk_csu_shift.sdc)
build "views block" "${view_env[@]}" CORNERS="ss ff" openroad -no_init -exit tests/cases/make_view_cases.tcl
build "views abstract" "${view_env[@]}" openroad -python -exit flow/lef_abstract.py "$views/pnr/6_final.odb" \
  "$views/pnr/6_final_abstract.lef" "$views/pnr/views/chalk_csu.lef"
build "views shift constraints" "${view_env[@]}" CORNERS="ss ff" MODE=sdc openroad -no_init -exit flow/views.tcl
for corner in ss ff; do
  for mode in func shift report shift_report; do
    build "views $mode $corner" "${view_env[@]}" CORNERS=$corner MODE=$mode openroad -no_init -exit flow/views.tcl
  done
done
build "views missing pin" python3 -c '
import re, sys
text = open(sys.argv[1]).read()
cut = re.sub(r"\n  PIN s_part_tvalid\n.*?\n  END s_part_tvalid\n", "\n", text, flags=re.S)
if cut == text:
    sys.exit("no pin s_part_tvalid to cut")
open(sys.argv[2], "w").write(cut)' "$views/pnr/views/chalk_csu.lef" "$work/views_missing_pin.lef"

expect views_good PASS "" \
  "${view_env[@]}" openroad -python -exit scripts/check_views.py --views "$views/pnr/views" \
  --reports "$views/pnr/reports" --db "$views/pnr/6_final.odb" --scratch "$work/views_good"
expect views_missing_pin FAIL "pins missing from the LEF \['s_part_tvalid'\]" \
  "${view_env[@]}" openroad -python -exit scripts/check_views.py --views "$views/pnr/views" \
  --reports "$views/pnr/reports" --lef "$work/views_missing_pin.lef" --scratch "$work/views_missing_pin"

echo "check_faults: $passed as expected, $failed not"
if [ $failed -ne 0 ]; then
  echo "check_faults: FAIL"
  exit 1
fi
echo "check_faults: PASS"
