#!/usr/bin/env bash
# Flow check through placement
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${THREADS:-8}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
pnr=$build/pnr
start=$SECONDS

# build from a clean tree
echo "flow check: clean build in $build"
rm -rf "$build/synth" "$build/pnr"
make BUILD="$build" THREADS=$threads place
echo "flow check: placed in $((SECONDS - start)) s"

# constraints, supplies, macros and legality in both modes
# Shift mode holds the clock gates open by case analysis, which OpenSTA does not
# time through, so its endpoints are left to sign-off.
echo "flow check: functional constraints"
BUILD="$build" CHECK_SDC=flow/constraints/chalk_csu_func.sdc \
  openroad -no_init -threads $threads -exit scripts/check_constraints.tcl
echo "flow check: shift constraints"
BUILD="$build" CHECK_SDC=flow/constraints/chalk_csu_shift.sdc CHECK_ENDPOINTS=0 \
  openroad -no_init -threads $threads -exit scripts/check_constraints.tcl

# the constraint check must reject faulty constraints
echo "flow check: constraint check on faulty constraints"
if BUILD="$build" CHECK_SDC=tests/cases/constraints_faults.sdc openroad -no_init -threads $threads -exit scripts/check_constraints.tcl > "$pnr/faulty_constraints.log" 2>&1; then
  cat "$pnr/faulty_constraints.log"
  echo "flow check: the constraint check passed faulty constraints"
  exit 1
fi
grep -E "^(pass|FAIL)" "$pnr/faulty_constraints.log"
for label in "constraints:" "timing setup:"; do
  if ! grep -qF "FAIL  $label" "$pnr/faulty_constraints.log"; then
    echo "flow check: the constraint check missed the fault '$label'"
    exit 1
  fi
done

# early sign-off on the placed block
echo "flow check: early sign-off"
signoff run signoff/chalk_csu.toml --early "$pnr/3_place.odb" --out "$build/signoff_early" -j $threads 2>&1 | tee "$pnr/signoff_early.log"
verdict=$(tail -n 1 "$pnr/signoff_early.log")
case "$verdict" in
  "SIGNOFF PARTIAL"*|"SIGNOFF PASS"*) ;;
  *) echo "flow check: early sign-off gave '$verdict'"; exit 1 ;;
esac

# floorplan and scan targets
echo "flow check: floorplan and scan targets"
openroad -python -exit scripts/check_floorplan.py --db "$pnr/3_place.odb" --sites "$pnr/register_sites.csv"

# the floorplan check must reject a faulty copy
echo "flow check: floorplan check on a faulty copy"
GOOD_ODB="$pnr/3_place.odb" BAD_ODB="$pnr/faulty.odb" openroad -no_init -exit tests/cases/floorplan_faults.tcl
set +e
openroad -python -exit scripts/check_floorplan.py --db "$pnr/faulty.odb" --sites "$pnr/register_sites.csv" > "$pnr/faulty_check.log" 2>&1
status=$?
set -e
cat "$pnr/faulty_check.log"
for label in "bank 2 odd:" "pins (scan_" "signal layers:"; do
  if ! grep -qF "FAIL  $label" "$pnr/faulty_check.log"; then
    echo "flow check: the floorplan check missed the fault '$label'"
    exit 1
  fi
done
if [ $status -eq 0 ]; then
  echo "flow check: the floorplan check passed a faulty database"
  exit 1
fi

echo "flow check passed in $((SECONDS - start)) s"
