# Floorplan and scan check

import argparse
import csv
import os
import re
import sys

import odb

pnr = os.path.join(os.environ.get("BUILD", "build"), "pnr")
parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed block")
parser.add_argument("--db", default=os.path.join(pnr, "3_place.odb"))
parser.add_argument("--sites", default=os.path.join(pnr, "register_sites.csv"))
parser.add_argument("--spares", default=os.path.join(pnr, "spare_cells.csv"))
parser.add_argument("--spare-reach", type=float, default=50.0,
                    help="longest distance in um, |dx| + |dy|, from any flop to a spare flop")
arguments = parser.parse_args()
source = arguments.db
plan_file = arguments.sites

# targets
start_utilization = 0.54
utilization_tolerance = 0.01
placed_utilization_limit = 0.70
aspect = 2.5
chains = 16
top_signal_layer = "M7"
corner_reach_um = 1.0
spare_prefix = "spare_"
spare_clusters = {"west": 4, "unit0": 2, "unit1": 2, "unit2": 2, "unit3": 2, "unit4": 2, "band": 10, "east": 3}
spare_reach_um = arguments.spare_reach

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def check(ok, label, detail):
    print(f"{'pass' if ok else 'FAIL'}  {label}: {detail}")
    if not ok:
        failures.append(label)


def um(value):
    return value / dbu


def clean(name):
    return name.replace("\\", "")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# spare cells by name
spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith(spare_prefix)),
                key=lambda inst: inst.getName())
spare_area = sum(um(inst.getBBox().getDX()) * um(inst.getBBox().getDY()) for inst in spares)

# outline and utilization
print(f"checking {source}")
ratio = die.dx() / die.dy()
check(abs(ratio / aspect - 1.0) < 0.005, "die aspect", f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, {ratio:.3f} to 1")
cell_property = odb.dbDoubleProperty_find(block, "synthesized_cell_area")
macro_property = odb.dbDoubleProperty_find(block, "synthesized_macro_area")
setting = odb.dbDoubleProperty_find(block, "start_utilization")
check(setting is not None and abs(setting.getValue() - start_utilization) < 1e-6, "utilization setting",
      "not recorded" if setting is None else f"the floorplan sized the core for {100 * setting.getValue():.0f}%")
if cell_property is None or macro_property is None:
    check(False, "start utilization", "the floorplan did not record the synthesized area")
else:
    core_area = um(core.dx()) * um(core.dy())
    start = (cell_property.getValue() + macro_property.getValue()) / core_area
    with_spares = start + spare_area / core_area
    check(abs(start - start_utilization) <= utilization_tolerance, "start utilization",
          f"{100 * start:.2f}% of {core_area:.0f} um2 ({100 * with_spares:.2f}% with {spare_area:.1f} um2 of spares), "
          f"target {100 * start_utilization:.0f} +- {100 * utilization_tolerance:.0f}%")
placed_area = 0
for inst in block.getInsts():
    if inst.getMaster().isFiller() or inst.getMaster().getName().startswith("DECAP"):
        continue
    box = inst.getBBox()
    inside = box.xMax() > core.xMin() and box.xMin() < core.xMax() and box.yMax() > core.yMin() and box.yMin() < core.yMax()
    if inst.isPlaced() and inside:
        placed_area += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
placed = placed_area / (core.dx() * core.dy())
check(placed <= placed_utilization_limit, "placed utilization",
      f"{100 * placed:.1f}% with taps and SRAMs, without fill, limit {100 * placed_utilization_limit:.0f}%")

# banks
banks = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = re.search(r"u_unit(\d)\b.*_(even|odd)\b", inst.getName())
        if match:
            banks[(int(match.group(1)), match.group(2))] = inst
check(len(banks) == 10, "banks", f"{len(banks)} of 10 found by name")
site = block.getRows()[0].getSite()
for (unit, side), inst in sorted(banks.items()):
    box = inst.getBBox()
    if side == "even":
        placed_right = inst.getOrient() == "R0" and box.yMin() == core.yMin()
        where = "R0 on the south core edge"
    else:
        placed_right = inst.getOrient() == "MX" and box.yMax() == core.yMax()
        where = "MX on the north core edge"
    on_grid = (box.xMin() - core.xMin()) % site.getWidth() == 0
    check(placed_right and on_grid and inst.isFixed(), f"bank {unit} {side}",
          f"{inst.getOrient()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}), want {where} on the site grid, fixed")
    halo = inst.getHalo()
    check(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= dbu, f"bank {unit} {side} halo",
          "none" if halo is None else f"{um(halo.xMin()):.2f} {um(halo.yMin()):.2f} {um(halo.xMax()):.2f} {um(halo.yMax()):.2f} um")
columns = [banks[(unit, "even")].getBBox().xMin() for unit in range(5) if (unit, "even") in banks]
aligned = all(banks[(unit, "even")].getBBox().xMin() == banks[(unit, "odd")].getBBox().xMin()
              for unit in range(5) if (unit, "even") in banks and (unit, "odd") in banks)
check(columns == sorted(columns) and aligned, "unit columns", "units 0 to 4 west to east, each pair stacked")

# channel mouths
soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
covered = 0
for inst in banks.values():
    box = inst.getBBox()
    inner = box.yMax() if inst.getOrient() == "R0" else box.yMin()
    for blockage in soft:
        area = blockage.getBBox()
        if area.xMax() <= box.xMin() and box.xMin() - area.xMax() < 2 * dbu and area.yMin() < inner < area.yMax():
            covered += 1
            break
check(covered == len(banks) and banks, "channel mouths", f"{covered} of {len(banks)} bank corners under a soft blockage")

# pins
sides = {"west": [], "east": [], "north": [], "south": []}
layers = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if len(pins) != 1 or not pins[0].getBoxes():
        check(False, "pin placed", f"{clean(bterm.getName())} has no single placed pin")
        continue
    box = pins[0].getBoxes()[0]
    layers[clean(bterm.getName())] = box.getTechLayer().getName()
    if box.xMin() == die.xMin():
        sides["west"].append((clean(bterm.getName()), box))
    elif box.xMax() == die.xMax():
        sides["east"].append((clean(bterm.getName()), box))
    elif box.yMax() == die.yMax():
        sides["north"].append((clean(bterm.getName()), box))
    elif box.yMin() == die.yMin():
        sides["south"].append((clean(bterm.getName()), box))


def off_side(side, pattern):
    # the pins matching a pattern, and those of them not on the side
    names = [name for name, _ in sides[side]]
    wanted = [name for names_on in sides.values() for name, _ in names_on if re.match(pattern, name)]
    return wanted, [name for name in wanted if name not in names]


for side, pattern in (("west", r"s_part_"), ("east", r"m_grid_"), ("north", r"(s_axil_|cfg_)"), ("south", r"(scan_|clk$|rst_n$)")):
    wanted, stray = off_side(side, pattern)
    check(wanted and not stray, f"pins {pattern}", f"{len(wanted) - len(stray)} of {len(wanted)} on the {side} edge"
          + (f", not {stray[:3]}" if stray else ""))
west_half = all(box.xMax() <= die.xMin() + die.dx() // 2 for name, box in sides["south"] if name.startswith("scan_"))
check(west_half, "scan pins", "in the west half of the south edge")
clock = dict(sides["south"]).get("clk")
check(clock is not None and clock.xMin() - core.xMin() < corner_reach_um * dbu and clock.xMin() >= core.xMin(), "clock pin",
      "missing" if clock is None else f"{um(clock.xMin() - die.xMin()):.3f} um from the southwest corner")
wrong_layer = [name for name, layer in layers.items() if layer not in ("M4", "M5")]
check(not wrong_layer, "pin layers", f"{len(layers)} pins on M4 and M5" if not wrong_layer else f"{wrong_layer[:4]}")

# routing layers
top = tech.findLayer(top_signal_layer).getRoutingLevel()
maximum = block.getMaxRoutingLayer()
clock_maximum = block.getMaxLayerForClock()
check(0 < maximum <= top and 0 < clock_maximum <= top, "signal layers",
      f"signals up to level {maximum}, clocks up to level {clock_maximum}, limit {top_signal_layer}")
high_signal = 0
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            if decoder.getLayer().getRoutingLevel() > top:
                high_signal += 1
        operation = decoder.next()
check(high_signal == 0, "wires above M7", f"{high_signal} signal shapes")
power_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None:
                    power_layers.add(shape.getTechLayer().getName())
check({"M8", "M9"} <= power_layers, "power straps", f"supply layers {sorted(power_layers)}")

# bank registers at their planned sites
if os.path.exists(plan_file):
    with open(plan_file) as handle:
        plan = list(csv.DictReader(handle))
    moved = []
    for row in plan:
        inst = block.findInst(row["register"])
        if inst is None:
            moved.append(row["register"])
            continue
        x, y = inst.getLocation()
        if x != round(float(row["x_um"]) * dbu) or y != round(float(row["y_um"]) * dbu):
            moved.append(row["register"])
    check(len(plan) == 5120 and not moved, "bank registers", f"{len(plan) - len(moved)} of {len(plan)} at their planned sites")
else:
    check(False, "bank registers", f"no plan at {plan_file}")

# scan chains
pass_through = re.compile(r"^(BUF|INV|HB)")


def follow(net):
    # collect SI pins and scan ports behind a net, through buffers and inverters
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and clean(bterm.getName()).startswith("scan_out"):
                found.append(("port", clean(bterm.getName())))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif pass_through.match(inst.getMaster().getName()):
                pending.append(inst.getFirstOutput().getNet())
    return found


flops = {inst.getId() for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith(spare_prefix)}
spare_flops = [inst for inst in spares if inst.getMaster().getName().startswith("SDFH")]
stitched = set()
lengths = []
broken = []
for index in range(chains):
    bterm = block.findBTerm(f"scan_in[{index}]") or block.findBTerm(f"scan_in\\[{index}\\]")
    if bterm is None or bterm.getNet() is None:
        broken.append(f"scan_in[{index}] missing")
        continue
    net = bterm.getNet()
    length = 0
    while True:
        found = follow(net)
        flop_steps = [item for kind, item in found if kind == "flop" and item.getId() not in stitched]
        ports = [item for kind, item in found if kind == "port"]
        if ports:
            if ports != [f"scan_out[{index}]"] or flop_steps:
                broken.append(f"chain {index} ends on {ports}")
            break
        if len(flop_steps) != 1:
            broken.append(f"chain {index} forks or stops after {length} flops")
            break
        stitched.add(flop_steps[0].getId())
        length += 1
        net = flop_steps[0].findITerm("QN").getNet()
    lengths.append(length)
check(not broken and len(lengths) == chains, "scan chains", f"{len(lengths)} traced" if not broken else "; ".join(broken[:4]))
if lengths:
    check(max(lengths) - min(lengths) <= 1, "chain balance", f"{min(lengths)} to {max(lengths)} flops")
check(flops and stitched == flops, "flops on chains",
      f"{len(stitched & flops)} of {len(flops)} scan flops, spares aside")
chained_spares = [inst.getName() for inst in spare_flops if inst.getId() in stitched]
check(not chained_spares, "spare flops off the chains",
      f"{len(chained_spares)} of {len(spare_flops)} on a chain" + (f", {chained_spares[:2]}" if chained_spares else ""))

# spare cells
# The spare stage records its cell count, so a database that never passed the stage fails here.
recorded = odb.dbIntProperty_find(block, "spare_cell_count")
if recorded is None and not spares:
    check(False, "spare cells", "none in this database and no spare stage recorded")
else:
    check(recorded is not None and recorded.getValue() == len(spares), "spare cells",
          f"{len(spares)} found, {'none' if recorded is None else recorded.getValue()} placed by the spare stage, "
          f"{spare_area:.1f} um2")
    kits = {}
    for inst in spares:
        parts = inst.getName()[len(spare_prefix):].split("_")
        kits.setdefault(parts[0], {}).setdefault(parts[1], []).append(inst.getMaster().getName())
    for region in sorted(set(spare_clusters) | set(kits)):
        clusters = kits.get(region, {})
        cells = [inst for inst in spares if inst.getName().startswith(f"{spare_prefix}{region}_")]
        loose = [inst.getName() for inst in cells if inst.getPlacementStatus() != "FIRM" or not inst.isDoNotTouch()]
        flop_count = sum(1 for inst in cells if inst.getMaster().getName().startswith("SDFH"))
        check(len(clusters) == spare_clusters.get(region, 0) and not loose, f"spares {region}",
              f"{len(clusters)} clusters of {spare_clusters.get(region, 0)}, {len(cells)} cells, {flop_count} flops, "
              + (f"not fixed and dont_touch: {loose[:2]}" if loose else "all fixed and dont_touch"))
    if os.path.exists(arguments.spares):
        with open(arguments.spares) as handle:
            listed = list(csv.DictReader(handle))
        moved = []
        for row in listed:
            inst = block.findInst(row["name"])
            if inst is None or inst.getOrient() != row["orient"] or \
                    inst.getLocation() != [round(float(row["x_um"]) * dbu), round(float(row["y_um"]) * dbu)]:
                moved.append(row["name"])
        check(not moved, "spare sites", f"{len(listed) - len(moved)} of {len(listed)} at their listed sites"
              + (f", not {moved[:2]}" if moved else ""))
    else:
        check(False, "spare sites", f"no spare list at {arguments.spares}")
    contents = {tuple(sorted(masters)) for clusters in kits.values() for masters in clusters.values()}
    check(len(contents) == 1, "spare kit", "every cluster holds the same cells" if len(contents) == 1 else
          f"{len(contents)} different cluster contents")

    # every flop near a spare flop
    # Distances run |dx| + |dy| between cell centres, the least wire that an ECO can lay.
    spare_centres = [center(inst) for inst in spare_flops]
    distances = []
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if inst.getId() in flops and spare_centres:
            x, y = center(inst)
            nearest = min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in spare_centres)
            distances.append((nearest, clean(inst.getName())))
    farthest, farthest_name = max(distances, default=(0, "none"))
    beyond = sum(1 for distance, _ in distances if distance > spare_reach_um * dbu)
    check(spare_centres and beyond == 0, "spare reach",
          f"{beyond} of {len(flops)} flops farther than {spare_reach_um:g} um from a spare flop, farthest "
          f"{um(farthest):.1f} um ({farthest_name})" if spare_centres else "no spare flops")

print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
sys.exit(1 if failures else 0)
