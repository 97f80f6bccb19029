#!/usr/bin/env bash
# Project checks on the final layout
set -uo pipefail
cd "$(dirname "$0")/.."

pnr=${BUILD:-build}/pnr

# The floorplan and the bank register plan are the start's when the final database comes from the functional ECO
start=${START_PNR:-$pnr}
passed=0
failed=0
failures=()

# run one check and count it
check() {
  local name=$1
  shift
  echo "=== own check: $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

check "reset values" bash scripts/check_x_after_reset.sh "$pnr/6_final.v"
check "scan shift" openroad -python -exit scripts/check_scan_shift.py --netlist "$pnr/6_final.v"
check "clock tree" openroad -python -exit scripts/check_clock_tree.py --db "$pnr/6_final.odb" --spef "$pnr/6_final.spef"
check "utilization and SLVT share" openroad -python -exit scripts/check_utilization_vt.py \
  --floorplan "$start/1_floorplan.odb" --final "$pnr/6_final.odb"
check "bank register sites" openroad -python -exit scripts/check_register_sites.py \
  --db "$pnr/6_final.odb" --sites "$start/register_sites.csv"
check "floorplan, pins and chains" openroad -python -exit scripts/check_floorplan.py \
  --db "$pnr/6_final.odb" --sites "$start/register_sites.csv"
check "hand-off views" openroad -python -exit scripts/check_views.py --views "$pnr/views" --reports "$pnr/reports" \
  --db "$pnr/6_final.odb"

if [ $failed -gt 0 ]; then
  echo "own checks: failed: ${failures[*]}"
fi
echo "own checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
