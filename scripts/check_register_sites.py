#!/usr/bin/env -S openroad -python -exit
# Staging register sites and SRAM read nets

import argparse
import csv
import os
import re
import sys

import odb

READ_NET_MAX_UM = 30.0
SRAM_MASTER = "fakeram7_64x256"

parser = argparse.ArgumentParser(description="Read-staging and write-back registers at their planned sites")
parser.add_argument("--db", default="build/pnr/6_final.odb")
parser.add_argument("--sites", default="build/pnr/register_sites.csv",
                    help="CSV written by the placement script: register,bank,pin,x_um,y_um,orient")
args = parser.parse_args()


def fail(message):
    print(f"error: {message}")
    print("check_register_sites: FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


if not os.path.isfile(args.db):
    fail(f"missing {args.db}")
if not os.path.isfile(args.sites):
    fail(f"missing {args.sites}")

# Read the planned sites
planned = {}
with open(args.sites, newline="") as handle:
    reader = csv.DictReader(handle)
    columns = set(reader.fieldnames or [])
    if not {"register", "bank", "pin", "x_um", "y_um"} <= columns:
        fail(f"{args.sites} needs the columns register, bank, pin, x_um, y_um and optionally orient")
    for line, row in enumerate(reader, start=2):
        try:
            planned[plain(row["register"])] = (float(row["x_um"]), float(row["y_um"]), (row.get("orient") or "").strip(),
                                               plain(row["bank"]), row["pin"].split("[")[0])
        except (AttributeError, TypeError, ValueError):
            fail(f"{args.sites}:{line} cannot be read: {row}")
print(f"check_register_sites: {len(planned)} planned sites in {args.sites}")

# Read the database
db = odb.dbDatabase.create()
odb.read_db(db, args.db)
if db.getChip() is None:
    fail(f"{args.db} holds no design")
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
instances = {plain(inst.getName()): inst for inst in block.getInsts()}
print(f"check_register_sites: read {args.db}, {len(instances)} instances")

failures = []

# Compare each register with its site
moved = []
missing = []
for name, (x_um, y_um, orient, _, _) in sorted(planned.items()):
    inst = instances.get(name)
    if inst is None:
        missing.append(name)
        continue
    x, y = inst.getLocation()
    off_x = x / units - x_um
    off_y = y / units - y_um
    if abs(off_x) * units > 0.5 or abs(off_y) * units > 0.5 or (orient and orient != inst.getOrient()):
        moved.append((name, off_x, off_y, inst.getOrient(), orient))
for name in missing[:10]:
    print(f"  missing {name}")
for name, off_x, off_y, now, was in moved[:10]:
    print(f"  moved {name} by ({off_x:+.3f}, {off_y:+.3f}) um, orient {now} planned {was or '-'}")
if missing:
    failures.append(f"{len(missing)} planned registers not in the database")
if moved:
    failures.append(f"{len(moved)} registers off their planned site")

# Count the planned registers of every bank
banks = sorted(plain(inst.getName()) for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER)
width = sum(1 for mterm in block.getDb().findMaster(SRAM_MASTER).getMTerms()
            if mterm.getName().startswith("rd_out")) if banks else 0
counts = {(bank, pin): 0 for bank in banks for pin in ("rd_out", "wd_in")}
for name, (_, _, _, bank, pin) in planned.items():
    counts[(bank, pin)] = counts.get((bank, pin), 0) + 1
moved_names = {name for name, *_ in moved} | set(missing)
print()
print(f"{'bank':<40}{'rd_out':>8}{'wd_in':>8}{'off site':>10}")
for bank in banks:
    off = sum(1 for name, entry in planned.items() if entry[3] == bank and name in moved_names)
    print(f"{bank:<40}{counts[(bank, 'rd_out')]:>8}{counts[(bank, 'wd_in')]:>8}{off:>10}")
print()
if not banks:
    failures.append(f"no {SRAM_MASTER} in the database")
short = [f"{bank}/{pin}" for (bank, pin), count in sorted(counts.items()) if count != width]
if short:
    failures.append(f"{len(short)} bank ports without exactly {width} planned registers, first {short[0]}")

# Find named staging registers that have no site
unplanned = [name for name, inst in instances.items()
             if inst.getMaster().getName().startswith(("DFF", "SDF")) and re.search(r"rd_stage|wr_back", name)
             and name not in planned]
for name in unplanned[:10]:
    print(f"  no planned site for {name}")
if unplanned:
    failures.append(f"{len(unplanned)} registers named rd_stage or wr_back without a planned site")
fixed = sum(1 for name in planned if name in instances and instances[name].getPlacementStatus() in ("FIRM", "LOCKED", "COVER"))
print(f"check_register_sites: {len(planned) - len(missing) - len(moved)} of {len(planned)} at their site, {fixed} fixed")

# Measure every SRAM read-data net
lengths = []
routed = 0
floating = 0
unplaced = 0
for inst in block.getInsts():
    if inst.getMaster().getName() != SRAM_MASTER:
        continue
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getName().startswith("rd_out"):
            continue
        net = iterm.getNet()
        if net is None:
            floating += 1
            continue
        label = f"{plain(inst.getName())}/{iterm.getMTerm().getName()}"
        wire = net.getWire()
        if wire is not None:
            length = wire.getLength() / units
            routed += 1
        else:
            if any(not pin.getInst().isPlaced() for pin in net.getITerms()):
                unplaced += 1
                continue
            centers = [((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
                       for box in [pin.getBBox() for pin in net.getITerms()] + [term.getBBox() for term in net.getBTerms()]]
            xs = [x for x, _ in centers]
            ys = [y for _, y in centers]
            length = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        lengths.append((length, label, plain(net.getName())))
if floating:
    print(f"note: {floating} rd_out pins have no net")
if unplaced:
    failures.append(f"{unplaced} read-data nets reach unplaced cells and cannot be measured")
if not lengths and not unplaced:
    failures.append(f"no {SRAM_MASTER} rd_out net found")
if lengths:
    lengths.sort(reverse=True)
    method = "routed wire" if routed == len(lengths) else (
        "pin bounding box (unrouted)" if routed == 0 else
        f"routed wire for {routed}, pin bounding box for {len(lengths) - routed}")
    print(f"check_register_sites: {len(lengths)} SRAM read-data nets, length from {method}")
    print(f"{'longest read-data nets':<60}{'um':>8}")
    for length, label, net in lengths[:5]:
        print(f"{label + ' (' + net + ')':<60}{length:>8.2f}")
    over = [item for item in lengths if item[0] > READ_NET_MAX_UM]
    if over:
        failures.append(f"{len(over)} read-data nets longer than {READ_NET_MAX_UM:.0f} um, longest {lengths[0][0]:.2f} um")

for message in failures:
    print(f"error: {message}")
print(f"check_register_sites: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
