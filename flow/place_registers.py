# Bank register placement

import csv
import math
import re
import sys

import odb

source, target, plan_file = sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

width = 256
halo = 1.08
read_strip = 2.16
write_strip = 4.32
pass_through = re.compile(r"^(BUF|INV|HB)")


def um(value):
    return int(round(value * dbu))


def is_register(inst):
    return inst.getMaster().getName().startswith("SDFH")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def write_back(net):
    # walk back from a wd_in pin through buffers and inverters
    for _ in range(4):
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if is_register(inst):
            return inst
        if not pass_through.match(inst.getMaster().getName()):
            return None
        net = inst.getFirstInput().getNet()
        if net is None:
            return None
    return None


def read_staging(net):
    # walk forward from an rd_out pin to the first registers it reaches on D
    frontier = [net]
    seen = set()
    for _ in range(4):
        found = []
        following = []
        for current in frontier:
            for load in current.getITerms():
                if not load.isInputSignal():
                    continue
                inst = load.getInst()
                if is_register(inst):
                    if load.getMTerm().getName() == "D":
                        found.append(inst)
                    continue
                if inst.getId() in seen:
                    continue
                seen.add(inst.getId())
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        following.append(output.getNet())
        if found:
            return found
        frontier = following
    return []


def pick(candidates, keyword):
    named = [inst for inst in candidates if keyword in inst.getName()]
    if len(candidates) == 1:
        return candidates[0]
    if len(named) == 1:
        return named[0]
    return None


# find the banks
banks = []
for inst in block.getInsts():
    if inst.getMaster().getName() != "fakeram7_64x256":
        continue
    match = re.search(r"u_unit(\d)\b.*_(even|odd)\b", inst.getName())
    if match is None:
        sys.exit(f"error: SRAM {inst.getName()} is not a unit bank")
    if not inst.isPlaced():
        sys.exit(f"error: bank {inst.getName()} is not placed")
    banks.append((int(match.group(1)), match.group(2), inst))
banks.sort(key=lambda bank: (bank[0], bank[1]))
if len(banks) != 10:
    sys.exit(f"error: found {len(banks)} banks, want 10")

# collect the rows and what already sits in them
rows = {}
for row in block.getRows():
    origin_x, origin_y = row.getOrigin()
    rows.setdefault(origin_y, []).append(row)
row_height = block.getRows()[0].getSite().getHeight()
site_width = block.getRows()[0].getSite().getWidth()
taken = {}


def occupy(y, x_low, x_high):
    taken.setdefault(y, []).append((x_low, x_high))


for inst in block.getInsts():
    if inst.isPlaced() and inst.isFixed() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        occupy(box.yMin(), box.xMin(), box.xMax())


def free(y, x, size):
    inside = any(row.getBBox().xMin() <= x and x + size <= row.getBBox().xMax() for row in rows.get(y, []))
    clear = all(x + size <= low or x >= high for low, high in taken.get(y, []))
    return inside and clear


def nearest_site(y, x, size, west_limit, east_limit):
    # search westwards first, then eastwards, in whole sites
    for step in range(0, 400):
        for candidate in (x - step * site_width, x + step * site_width):
            if west_limit <= candidate and candidate + size <= east_limit and free(y, candidate, size):
                return candidate
    return None


def row_for(y_target, y_low, y_high):
    # the row nearest the pin level that lies inside the bank's span
    best = None
    for y in rows:
        if y < y_low or y + row_height > y_high:
            continue
        if best is None or abs(y + row_height / 2 - y_target) < abs(best + row_height / 2 - y_target):
            best = y
    return best


# check the names only where the netlist kept them
named_in_netlist = {keyword: any(keyword in inst.getName() for inst in block.getInsts())
                    for keyword in ("rd_stage", "wr_back")}

plan = []
for unit, side, bank in banks:
    box = bank.getBBox()
    for pin_name, keyword, strip in (("rd_out", "rd_stage", read_strip), ("wd_in", "wr_back", write_strip)):
        # find the register behind every pin
        pins = [bank.findITerm(f"{pin_name}[{bit}]") for bit in range(width)]
        registers = []
        for bit, pin in enumerate(pins):
            net = pin.getNet()
            if net is None:
                sys.exit(f"error: {bank.getName()}/{pin_name}[{bit}] is not connected")
            if pin_name == "rd_out":
                register = pick(read_staging(net), keyword)
            else:
                register = write_back(net)
            if register is None:
                sys.exit(f"error: no single register behind {bank.getName()}/{pin_name}[{bit}]")
            registers.append(register)
        if len({register.getId() for register in registers}) != width:
            sys.exit(f"error: {bank.getName()}/{pin_name} registers are not distinct")
        named = sum(keyword in register.getName() for register in registers)
        if named_in_netlist[keyword] and named != width:
            sys.exit(f"error: only {named} registers behind {bank.getName()}/{pin_name} are named {keyword}")

        # lay the groups out row by row along the pins
        # Each row holds a group of consecutive bits, lowest bit nearest the
        # bank's outer core edge, so every register stays level with its pin.
        # The strip next to the bank stays free for the read muxes, or for the
        # write path's inverters and one hold buffer per SRAM input. Columns
        # stand two sites apart, so that timing repair can size a register up
        # to x3 in place.
        levels = [(pin.getBBox().yMin() + pin.getBBox().yMax()) // 2 for pin in pins]
        y_low = max(min(levels) - row_height, box.yMin() - um(halo))
        y_high = min(max(levels) + row_height, box.yMax() + um(halo))
        per_row = math.ceil(width / ((max(levels) - min(levels)) // row_height))
        pitch = max(register.getMaster().getWidth() for register in registers)
        pitch = (pitch + site_width - 1) // site_width * site_width + 2 * site_width
        east_limit = box.xMin() - um(halo)
        start = east_limit - um(strip)
        west_limit = start - 2 * per_row * pitch
        longest = 0
        for group in range(0, width, per_row):
            bits = range(group, min(group + per_row, width))
            y_target = sum(levels[bit] for bit in bits) // len(bits)
            y = row_for(y_target, y_low, y_high)
            if y is None:
                sys.exit(f"error: no row beside {bank.getName()} near {y_target / dbu:.3f} um")
            orient = rows[y][0].getOrient()
            for column, bit in enumerate(bits):
                register = registers[bit]
                size = register.getMaster().getWidth()
                x = nearest_site(y, start - (column + 1) * pitch, size, west_limit, east_limit)
                if x is None:
                    sys.exit(f"error: no free site for {register.getName()}")
                register.setOrient(orient)
                register.setLocation(x, y)
                register.setPlacementStatus("FIRM")
                occupy(y, x, x + size)
                distance = abs(east_limit - x) + abs(y + row_height // 2 - levels[bit])
                longest = max(longest, distance)
                plan.append((register.getName(), bank.getName(), f"{pin_name}[{bit}]", x / dbu, y / dbu, orient))
        print(f"{bank.getName()} {pin_name}: 256 registers in {per_row} columns, "
              f"{named} named {keyword}, farthest {longest / dbu:.1f} um from its pin")

# write the plan
with open(plan_file, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["register", "bank", "pin", "x_um", "y_um", "orient"])
    writer.writerows(plan)
print(f"fixed {len(plan)} registers, plan in {plan_file}")

odb.write_db(db, target)
print(f"wrote {target}")
