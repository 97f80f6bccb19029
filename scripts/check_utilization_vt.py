#!/usr/bin/env -S openroad -python -exit
# Starting utilization and SLVT share

import argparse
import os
import sys

import odb

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.0
SLVT_MAX_PCT = 35.0

# Taps, fillers and decaps are left out of both counts
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser(description="Starting utilization and SLVT share of cells")
parser.add_argument("--floorplan", default="build/pnr/1_floorplan.odb")
parser.add_argument("--final", default="build/pnr/6_final.odb")
args = parser.parse_args()


def read_block(path):
    if not os.path.isfile(path):
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    return chip.getBlock() if chip else None


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES)


failures = []

# Measure the floorplan
block = read_block(args.floorplan)
if block is None:
    failures.append(f"cannot read {args.floorplan}")
else:
    print(f"check_utilization_vt: read {args.floorplan}")
    core = block.getCoreArea()
    units = block.getDbUnitsPerMicron()
    core_um2 = core.dx() * core.dy() / units / units
    cell_um2 = 0.0
    macro_um2 = 0.0
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_physical(master):
            continue
        area = master.getWidth() * master.getHeight() / units / units
        if master.isBlock():
            macro_um2 += area
            macros += 1
        else:
            cell_um2 += area
            cells += 1
    if core_um2 <= 0 or cells == 0:
        failures.append("floorplan has no core area or no cells")
    else:
        utilization = 100.0 * (cell_um2 + macro_um2) / core_um2
        low = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT
        high = UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
        print()
        print(f"{'item':<22}{'count':>8}{'area um2':>12}")
        print(f"{'standard cells':<22}{cells:>8}{cell_um2:>12.1f}")
        print(f"{'macros':<22}{macros:>8}{macro_um2:>12.1f}")
        print(f"{'core':<22}{'':>8}{core_um2:>12.1f}")
        print(f"{'utilization':<22}{'':>8}{utilization:>11.2f}%   target {UTILIZATION_PCT:.0f}% +-{UTILIZATION_TOLERANCE_PCT:.0f}")
        print()
        if not low <= utilization <= high:
            failures.append(f"starting utilization {utilization:.2f}% outside {low:.0f}% to {high:.0f}%")

# Count threshold flavours on the final database
block = read_block(args.final)
if block is None:
    failures.append(f"cannot read {args.final}")
else:
    print(f"check_utilization_vt: read {args.final}")
    flavours = {"SL": 0, "L": 0, "R": 0}
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        suffix = master.getName().rsplit("_", 1)[-1]
        if suffix in flavours:
            flavours[suffix] += 1
        else:
            unknown.add(master.getName())
    total = sum(flavours.values())
    if unknown:
        failures.append(f"cells of unknown threshold flavour: {', '.join(sorted(unknown)[:5])}")
    if total == 0:
        failures.append("final database has no standard cells")
    else:
        print()
        print(f"{'flavour':<10}{'cells':>9}{'share':>9}")
        for name, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
            print(f"{label:<10}{flavours[name]:>9}{100.0 * flavours[name] / total:>8.1f}%")
        print(f"{'total':<10}{total:>9}")
        print()
        share = 100.0 * flavours["SL"] / total
        if share > SLVT_MAX_PCT:
            failures.append(f"SLVT share {share:.1f}% over {SLVT_MAX_PCT:.0f}%")

for message in failures:
    print(f"error: {message}")
print(f"check_utilization_vt: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
