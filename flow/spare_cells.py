# Spare cell placement

import bisect
import csv
import sys

import odb

source, target, report_file = sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# kit of one cluster
# Kinds, masters and counts follow the plan's spare cell table. The kit has no
# mux cell, so a 2:1 mux is an AO22 with a spare inverter on its select.
kit = [
    ("sdfh", "SDFHx1", 2),
    ("inv", "INVx1", 4),
    ("buf", "BUFx2", 1),
    ("hb1", "HB1xp67", 2),
    ("hb2", "HB2xp67", 1),
    ("nand2", "NAND2x1", 2),
    ("nor2", "NOR2x1", 2),
    ("nand3", "NAND3x1", 1),
    ("nor3", "NOR3x1", 1),
    ("and2", "AND2x2", 1),
    ("or2", "OR2x2", 1),
    ("and3", "AND3x1", 1),
    ("or3", "OR3x1", 1),
    ("and4", "AND4x1", 1),
    ("or4", "OR4x1", 1),
    ("ao21", "AO21x1", 2),
    ("oa21", "OA21x2", 2),
    ("aoi21", "AOI21x1", 1),
    ("oai21", "OAI21x1", 1),
    ("aoi22", "AOI22x1", 1),
    ("oai22", "OAI22x1", 1),
    ("ao22", "AO22x1", 2),
    ("xor2", "XOR2x2", 1),
    ("xnor2", "XNOR2x2", 1),
    ("maj", "MAJx2", 1),
    ("fa", "FAx1", 1),
    ("ha", "HAxp5", 1),
]
flavour = "_ASAP7_75t_L"
tie_master = "TIELOx1" + flavour
tie_fanout = 24
prefix = "spare_"

# find the banks, south and north
instances = sorted(block.getInsts(), key=lambda inst: inst.getName())
banks = [inst for inst in instances if inst.getMaster().isBlock()]
if len(banks) != 10 or not all(bank.isPlaced() for bank in banks):
    sys.exit(f"error: want 10 placed SRAMs, found {len(banks)}")
core = block.getCoreArea()
middle = (core.yMin() + core.yMax()) // 2
south = sorted((bank for bank in banks if bank.getBBox().yMax() < middle), key=lambda bank: bank.getBBox().xMin())
north = sorted((bank for bank in banks if bank.getBBox().yMin() > middle), key=lambda bank: bank.getBBox().xMin())
if len(south) != 5 or len(north) != 5:
    sys.exit("error: want five banks on each side of the middle band")

# measure the strips, the channels and the band
# Every channel is as wide as the gap between two banks, the first one too, so
# the west strip ends one gap west of the first bank.
columns = [bank.getBBox() for bank in south]
gap = columns[1].xMin() - columns[0].xMax()
band_low = max(bank.getBBox().yMax() for bank in south)
band_high = min(bank.getBBox().yMin() for bank in north)
west_edge = columns[0].xMin() - gap
east_edge = columns[-1].xMax()
channel_west = [west_edge] + [box.xMax() for box in columns[:-1]]
print(f"west strip to {west_edge / dbu:.2f} um, channels {gap / dbu:.2f} um, east strip from {east_edge / dbu:.2f} um, "
      f"band {band_low / dbu:.2f} to {band_high / dbu:.2f} um")

# find the bank register columns in each channel
registers = [inst for inst in instances
             if inst.getMaster().getName().startswith("SDFH") and inst.getPlacementStatus() == "FIRM"]
register_west = []
for unit, box in enumerate(columns):
    inside = [inst.getBBox().xMin() for inst in registers if channel_west[unit] <= inst.getBBox().xMin() < box.xMin()]
    if not inside:
        sys.exit(f"error: no bank registers in the channel of unit {unit}; run the bank register placement first")
    register_west.append(min(inside))

# set the cluster centres
# The west strip takes four clusters and the east strip three, evenly up the
# core. Each unit column takes one beside each bank, halfway between the
# channel's west edge and its register columns, and the band takes two per
# unit column, evenly along it.
clusters = []
height = core.yMax() - core.yMin()
west_x = (core.xMin() + west_edge) // 2
for index in range(4):
    clusters.append(("west", index, west_x, core.yMin() + (2 * index + 1) * height // 8))
for unit in range(5):
    x = (channel_west[unit] + register_west[unit]) // 2
    for index, bank in enumerate((south[unit], north[unit])):
        box = bank.getBBox()
        clusters.append((f"unit{unit}", index, x, (box.yMin() + box.yMax()) // 2))
band_step = (east_edge - west_edge) / 10
for index in range(10):
    clusters.append(("band", index, round(west_edge + (index + 0.5) * band_step), (band_low + band_high) // 2))
east_x = (east_edge + core.xMax()) // 2
for index in range(3):
    clusters.append(("east", index, east_x, core.yMin() + (2 * index + 1) * height // 6))

# collect the rows
rows = {}
for row in sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin())):
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getOrient()))
row_levels = sorted(rows)
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()

# note what already takes sites
# Spares keep one site clear of every other cell, and stay out of the soft
# blockages at the channel mouths, which are kept for the banks' wires.
taken = {level: [] for level in row_levels}
blocked = {level: [] for level in row_levels}
fixed_states = ("FIRM", "LOCKED", "COVER")


def levels_under(y_low, y_high):
    first = bisect.bisect_left(row_levels, y_low - row_height + 1)
    return [level for level in row_levels[first:] if level < y_high]


def occupy(x_low, y_low, x_high, y_high):
    for level in levels_under(y_low, y_high):
        bisect.insort(taken[level], (x_low, x_high))


for inst in instances:
    if inst.getPlacementStatus() in fixed_states and not inst.getMaster().isBlock():
        box = inst.getBBox()
        occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())
for box in sorted((blockage.getBBox() for blockage in block.getBlockages()), key=lambda box: (box.xMin(), box.yMin())):
    for level in levels_under(box.yMin(), box.yMax()):
        blocked[level].append((box.xMin(), box.xMax()))


def free(level, x, width):
    # cells in a row never overlap, so only the last one starting west of the slot can reach into it
    low = x - site_width
    high = x + width + site_width
    if not any(start <= x and x + width <= end for start, end, _ in rows[level]):
        return False
    if any(start < high and end > low for start, end in blocked[level]):
        return False
    spans = taken[level]
    index = bisect.bisect_left(spans, (high, high))
    return index == 0 or spans[index - 1][1] <= low


def orientation(level, x):
    return next(orient for start, end, orient in rows[level] if start <= x < end)


def nearest_slot(width, centre_x, centre_y):
    # search rows outwards from the centre for the free site nearest by wire
    best = None
    first = bisect.bisect_left(row_levels, centre_y - row_height // 2)
    order = sorted(range(max(0, first - 60), min(len(row_levels), first + 60)),
                   key=lambda index: (abs(row_levels[index] + row_height // 2 - centre_y), row_levels[index]))
    for index in order:
        level = row_levels[index]
        dy = abs(level + row_height // 2 - centre_y)
        if best is not None and dy >= best[0]:
            break
        start = (centre_x - width // 2 - core.xMin()) // site_width * site_width + core.xMin()
        for step in range(400):
            dx = step * site_width
            if best is not None and dy + dx >= best[0]:
                break
            for x in (start - dx, start + dx):
                if free(level, x, width):
                    cost = dy + abs(x + width // 2 - centre_x)
                    if best is None or cost < best[0]:
                        best = (cost, x, level)
                    break
            else:
                continue
            break
    return best


# find the supply nets
supplies = {}
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if net.isSpecial() and net.getSigType() in ("POWER", "GROUND"):
        supplies.setdefault(net.getSigType(), net)
if set(supplies) != {"POWER", "GROUND"}:
    sys.exit("error: no VDD and VSS nets in the database")


def add_cell(name, master_name, centre_x, centre_y):
    master = db.findMaster(master_name)
    if master is None:
        sys.exit(f"error: no master {master_name}")
    if block.findInst(name) is not None:
        sys.exit(f"error: {name} already exists; run the stage on a database without spares")
    slot = nearest_slot(master.getWidth(), centre_x, centre_y)
    if slot is None:
        sys.exit(f"error: no free site for {name}")
    _, x, level = slot
    inst = odb.dbInst_create(block, master, name)
    inst.setOrient(orientation(level, x))
    inst.setLocation(x, level)
    inst.setPlacementStatus("FIRM")
    occupy(x, level, x + master.getWidth(), level + row_height)
    for iterm in inst.getITerms():
        if iterm.getSigType() in supplies:
            iterm.connect(supplies[iterm.getSigType()])
    return inst


def input_count(master_name):
    return sum(1 for mterm in db.findMaster(master_name).getMTerms()
               if mterm.getIoType() == "INPUT" and mterm.getSigType() in ("SIGNAL", "CLOCK"))


# place each cluster
# Each tie cell goes in just ahead of the cells whose inputs it holds, so it
# lands among them. Every cell is FIRM, the database's name for DEF FIXED, and
# cells and tie nets are marked dont_touch, which keeps the repair and sizing
# commands of later stages off them.
report = []
spare_area = 0
for region, index, centre_x, centre_y in clusters:
    cluster = f"{prefix}{region}_{index}"

    # share out the tie cells
    # The flops take a tie cell of their own, and the gates one for every
    # tie_fanout inputs in kit order.
    groups = []
    inputs = 0
    for kind, master_name, count in kit:
        for number in range(count):
            pins = input_count(master_name + flavour)
            flop = kind == "sdfh"
            if not groups or (groups[-1][0][0] == "sdfh") != flop or inputs + pins > tie_fanout:
                groups.append([])
                inputs = 0
            groups[-1].append((kind, f"{cluster}_{kind}_{number}", master_name + flavour))
            inputs += pins
    placed = []
    for number, members in enumerate(groups):
        tie = add_cell(f"{cluster}_tielo_{number}", tie_master, centre_x, centre_y)
        net = odb.dbNet_create(block, f"{cluster}_tielo_{number}_net")
        tie.findITerm("L").connect(net)
        placed.append(tie)
        for _, name, master_name in members:
            inst = add_cell(name, master_name, centre_x, centre_y)
            for iterm in inst.getITerms():
                if iterm.getIoType() == "INPUT" and iterm.getSigType() in ("SIGNAL", "CLOCK"):
                    iterm.connect(net)
            placed.append(inst)
        net.setDoNotTouch(True)
    for inst in placed:
        inst.setDoNotTouch(True)
        box = inst.getBBox()
        spare_area += box.getDX() * box.getDY()
        report.append((inst.getName(), inst.getMaster().getName(), region, index,
                       box.xMin() / dbu, box.yMin() / dbu, inst.getOrient()))
    flops = sum(1 for inst in placed if inst.getMaster().getName().startswith("SDFH"))
    print(f"{cluster}: {len(placed)} cells, {flops} flops, {len(groups)} tie cells, "
          f"centre ({centre_x / dbu:.2f}, {centre_y / dbu:.2f}) um")

# record the stage for the floorplan check
spare_area_um2 = spare_area / dbu / dbu
odb.dbIntProperty_create(block, "spare_cell_count", len(report))
odb.dbDoubleProperty_create(block, "spare_cell_area", spare_area_um2)
synthesized = odb.dbDoubleProperty_find(block, "synthesized_cell_area")
summary = f"placed {len(report)} spare cells in {len(clusters)} clusters, {spare_area_um2:.1f} um2"
if synthesized is not None:
    summary += f", {100 * spare_area_um2 / synthesized.getValue():.2f}% of the synthesized cell area"
print(summary)

# write the report
with open(report_file, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["name", "master", "region", "cluster", "x_um", "y_um", "orient"])
    writer.writerows(report)
print(f"spare list in {report_file}")

odb.write_db(db, target)
print(f"wrote {target}")
