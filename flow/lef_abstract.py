# Chalk-CSU LEF abstract: generator
#
# Generated file: views/chalk_csu.lef is written by this script from the final database and the abstract of
# write_abstract_lef. Do not edit the LEF by hand; rerun 'make handoff'.
#
#   openroad -python -exit flow/lef_abstract.py FINAL_ODB RAW_LEF OUT_LEF
#
# It keeps the signal pins of the raw abstract as they are (sides and layers of the floorplan), replaces its
# supply pins by the M8 and M9 straps of VDD and VSS from the database, and replaces its obstructions, which cover
# the outline on every layer up to M9, by the outline on M1 to M7 with a window around each signal pin on its layer,
# so that the pins can be reached and the chip can strap to M8 and M9. Pins, shapes and numbers are sorted, so the
# file is the same for the same database.

import re
import sys

import odb

OBS_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = [("VDD", "POWER"), ("VSS", "GROUND")]


def fail(message):
    print(f"lef_abstract: error: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: lef_abstract.py FINAL_ODB RAW_LEF OUT_LEF")
odb_path, raw_path, out_path = sys.argv[1:]

db = odb.dbDatabase.create()
if odb.read_db(db, odb_path) is None:
    fail(f"cannot read {odb_path}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    # Exact decimal text of a database coordinate, without float rounding
    sign = "-" if value < 0 else ""
    whole, part = divmod(abs(value), dbu)
    digits = len(str(dbu)) - 1
    text = f"{whole}.{part:0{digits}d}".rstrip("0").rstrip(".")
    return sign + text


def to_dbu(text):
    return int(round(float(text) * dbu))


def rectangles(boxes, holes=()):
    # Union of boxes minus holes as rectangles, in horizontal or vertical bands, whichever gives fewer
    across = bands(boxes, holes)
    turned = [(y0, x0, y1, x1) for x0, y0, x1, y1 in bands([flip(b) for b in boxes], [flip(h) for h in holes])]
    return sorted(turned) if len(turned) < len(across) else across


def flip(box):
    return (box[1], box[0], box[3], box[2])


def bands(boxes, holes):
    # Split at every y of any box or hole, take the free x intervals of each band, and join bands with the same
    # intervals.
    ys = sorted({y for box in list(boxes) + list(holes) for y in (box[1], box[3])})
    bands = []
    for low, high in zip(ys, ys[1:]):
        inside = [(b[0], b[2]) for b in boxes if b[1] <= low and b[3] >= high]
        cut = [(h[0], h[2]) for h in holes if h[1] <= low and h[3] >= high]
        intervals = []
        for start, end in sorted(inside):
            if intervals and start <= intervals[-1][1]:
                intervals[-1][1] = max(intervals[-1][1], end)
            else:
                intervals.append([start, end])
        for cut_start, cut_end in sorted(cut):
            kept = []
            for start, end in intervals:
                if cut_end <= start or cut_start >= end:
                    kept.append([start, end])
                    continue
                if start < cut_start:
                    kept.append([start, cut_start])
                if cut_end < end:
                    kept.append([cut_end, end])
            intervals = kept
        intervals = tuple(tuple(i) for i in intervals if i[1] > i[0])
        if bands and bands[-1][1] == low and bands[-1][2] == intervals:
            bands[-1][1] = high
        else:
            bands.append([low, high, intervals])
    return sorted((start, low, end, high) for low, high, intervals in bands for start, end in intervals)


# Split the raw abstract into its head, its pin blocks and the rest
raw = open(raw_path).read().splitlines()
head, pins, order = [], {}, []
index = 0
while index < len(raw) and not re.match(r"^\s*PIN\s", raw[index]):
    head.append(raw[index])
    index += 1
while index < len(raw):
    match = re.match(r"^\s*PIN\s+(\S+)", raw[index])
    if not match:
        break
    name = match.group(1)
    block_lines = []
    while index < len(raw):
        block_lines.append(raw[index])
        index += 1
        if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", block_lines[-1]):
            break
    else:
        fail(f"pin {name} has no END in {raw_path}")
    pins.setdefault(name, []).extend(block_lines)
    order.append(name)
tail = raw[index:]
if not any(re.match(r"^\s*OBS\b", line) for line in tail):
    fail(f"no OBS after the pins of {raw_path}")
if not any(re.match(r"^MACRO\s+\S+", line) for line in head):
    fail(f"no MACRO in {raw_path}")
macro = next(re.match(r"^MACRO\s+(\S+)", line).group(1) for line in head if re.match(r"^MACRO\s+\S+", line))
if macro != block.getName():
    fail(f"{raw_path} describes {macro}, the database {block.getName()}")

# Every signal port of the database is a pin of the abstract, and no other
signal_ports = sorted(b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND"))
signal_pins = sorted(name for name in pins if name not in dict(SUPPLIES))
if signal_pins != signal_ports:
    missing = sorted(set(signal_ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(signal_ports))
    fail(f"pins of {raw_path} differ from the database's ports: missing {missing[:5]}, extra {extra[:5]}")

# Pin shapes by layer, for the obstruction windows
pin_shapes = {}
for name in signal_pins:
    layer = None
    for line in pins[name]:
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            if layer is None:
                fail(f"pin {name} has a RECT before its LAYER")
            pin_shapes.setdefault(layer, []).append(tuple(to_dbu(v) for v in match.groups()))
    if not any(re.match(r"^\s*RECT\s", line) for line in pins[name]):
        fail(f"pin {name} has no shape")

# Supply straps on M8 and M9 from the database
die = block.getDieArea()
outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
straps = {}
for net_name, use in SUPPLIES:
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name} in {odb_path}")
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() not in SUPPLY_LAYERS:
                continue
            straps.setdefault((net_name, wire.getTechLayer().getName()), []).append(
                (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    for layer in SUPPLY_LAYERS:
        if not straps.get((net_name, layer)):
            fail(f"{net_name} has no strap on {layer}")

# Write the abstract
lines = [f"# {macro} abstract, generated by flow/lef_abstract.py from the final database; do not edit", ""]
lines += head
for name in signal_pins:
    lines += pins[name]
for net_name, use in SUPPLIES:
    lines += [f"  PIN {net_name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        for box in rectangles(straps[(net_name, layer)]):
            lines.append("        RECT  " + " ".join(microns(v) for v in box) + " ;")
    lines += ["    END", f"  END {net_name}"]
lines.append("  OBS")
for layer in OBS_LAYERS:
    tech_layer = tech.findLayer(layer)
    if tech_layer is None:
        fail(f"no layer {layer} in the technology")
    gap = max(tech_layer.getSpacing(), tech_layer.getWidth())
    holes = [(x0 - gap, y0 - gap, x1 + gap, y1 + gap) for x0, y0, x1, y1 in pin_shapes.get(layer, [])]
    lines.append(f"    LAYER {layer} ;")
    for box in rectangles([outline], holes):
        lines.append("      RECT  " + " ".join(microns(v) for v in box) + " ;")
lines += ["  END", f"END {macro}", "END LIBRARY", ""]
with open(out_path, "w") as handle:
    handle.write("\n".join(lines))
counts = {layer: len(shapes) for layer, shapes in sorted(pin_shapes.items())}
print(f"lef_abstract: wrote {out_path}: {len(signal_pins)} signal pins {counts}, "
      + ", ".join(f"{net} {layer} {len(rectangles(straps[(net, layer)]))} straps"
                  for net, _ in SUPPLIES for layer in SUPPLY_LAYERS))
