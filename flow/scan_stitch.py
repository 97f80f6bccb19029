# Scan chain stitching

import re
import sys

import odb

source, target, chain_file = sys.argv[1:4]
chains = 16

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def port(name):
    # a netlist with split buses names the bit scan_in\[0\]
    bterm = block.findBTerm(name)
    if bterm is None:
        bterm = block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))
    if bterm is None:
        sys.exit(f"error: no port {name}")
    return bterm


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# collect the scan flops, spares left out
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")]
if not all(flop.isPlaced() for flop in flops):
    sys.exit("error: scan flops must be placed before stitching")
print(f"stitching {len(flops)} scan flops into {chains} chains")

# keep reset stages off chain ends
# A flop whose D comes straight from an input port is the first stage of a
# reset or input register. Ending a chain there gives it a second load on
# scan_out, which the crossing check rejects for a synchronizer.
input_nets = {bterm.getNet().getId() for bterm in block.getBTerms()
              if bterm.getIoType() == "INPUT" and bterm.getNet() is not None}


def first_stage(flop):
    net = flop.findITerm("D").getNet()
    return net is not None and net.getId() in input_nets


# split into sixteen regions of equal count
# Four vertical slices of equal count are each cut into four bands, so every
# chain covers a compact region and the lengths differ by one flop at most.
sizes = [len(flops) // chains + (1 if index < len(flops) % chains else 0) for index in range(chains)]
by_x = sorted(flops, key=lambda flop: center(flop))
groups = []
start = 0
for column in range(4):
    count = sum(sizes[column * 4:column * 4 + 4])
    slice_flops = sorted(by_x[start:start + count], key=lambda flop: center(flop)[1])
    start += count
    offset = 0
    for band in range(4):
        size = sizes[column * 4 + band]
        groups.append(slice_flops[offset:offset + size])
        offset += size

# order each chain as a snake through its region
# Lanes ten rows high keep the hop between neighbours short at this flop
# density, and each chain starts at the south end, nearer the scan pins.
row_height = block.getRows()[0].getSite().getHeight()
ordered = []
for group in groups:
    ys = [center(flop)[1] for flop in group]
    span_y = max(ys) - min(ys) + 1
    lanes = max(1, round(span_y / (10 * row_height)))
    lane_height = span_y / lanes
    low_y = min(ys)

    def key(flop):
        x, y = center(flop)
        lane = min(lanes - 1, int((y - low_y) / lane_height))
        return (lane, x if lane % 2 == 0 else -x)

    chain = sorted(group, key=key)
    for _ in range(len(chain)):
        if not first_stage(chain[-1]):
            break
        chain.insert(0, chain.pop())
    if first_stage(chain[-1]):
        sys.exit("error: a chain holds only first-stage flops")
    ordered.append(chain)

# stitch
tie_cells = set()
for index, chain in enumerate(ordered):
    scan_in = port(f"scan_in[{index}]")
    scan_out = port(f"scan_out[{index}]")

    # release scan_out from its tie
    old_net = scan_out.getNet()
    if old_net is not None:
        scan_out.disconnect()
        source_pin = next((iterm for iterm in old_net.getITerms() if iterm.isOutputSignal()), None)
        if source_pin is not None and source_pin.getInst().getMaster().getName().startswith("TIE"):
            tie_cells.add(source_pin.getInst().getName())
        if not old_net.getITerms() and not old_net.getBTerms():
            odb.dbNet_destroy(old_net)

    # chain the flops
    previous = scan_in.getNet()
    if previous is None:
        previous = odb.dbNet_create(block, f"scan_in_{index}")
        scan_in.connect(previous)
    for flop in chain:
        shift_in = flop.findITerm("SI")
        shift_in.disconnect()
        shift_in.connect(previous)
        previous = flop.findITerm("QN").getNet()
    scan_out.connect(previous)

# remove ties left without loads
for name in sorted(tie_cells):
    inst = block.findInst(name)
    net = inst.getFirstOutput().getNet()
    if net is None or all(iterm.getInst() == inst for iterm in net.getITerms()) and not net.getBTerms():
        if net is not None:
            odb.dbNet_destroy(net)
        odb.dbInst_destroy(inst)
        print(f"removed tie {name}")

# report and write the chains
lengths = [len(chain) for chain in ordered]
with open(chain_file, "w") as handle:
    for index, chain in enumerate(ordered):
        handle.write(f"chain {index} scan_in[{index}] scan_out[{index}] {len(chain)}\n")
        for flop in chain:
            handle.write(f"  {flop.getName()}\n")
print(f"chain lengths {min(lengths)} to {max(lengths)}, list in {chain_file}")

odb.write_db(db, target)
print(f"wrote {target}")
