# Reset register copies

import re
import sys

import odb

source, target = sys.argv[1:3]
copies = 16
fanout_limit = 500

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
pass_through = re.compile(r"^(BUF|INV|HB)")
input_nets = {bterm.getNet().getId() for bterm in block.getBTerms()
              if bterm.getIoType() == "INPUT" and bterm.getNet() is not None}
dbu = block.getDbUnitsPerMicron()


def center(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def output_tree(net):
    # collect the loads behind buffers and inverters, with their inversion
    leaves = []
    cells = []
    pending = [(net, 0)]
    while pending:
        current, inverted = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if pass_through.match(inst.getMaster().getName()):
                cells.append(inst)
                flip = 1 if inst.getMaster().getName().startswith("INV") else 0
                pending.append((inst.getFirstOutput().getNet(), inverted ^ flip))
            else:
                leaves.append((iterm, inverted))
    return leaves, cells


def regions(leaves, count):
    # four slices of equal count by x, each cut into bands of equal count by y
    by_x = sorted(leaves, key=lambda leaf: center(leaf[0]))
    groups = []
    columns = 4
    bands = count // columns
    for column in range(columns):
        part = by_x[column * len(by_x) // columns:(column + 1) * len(by_x) // columns]
        part.sort(key=lambda leaf: center(leaf[0])[1])
        for band in range(bands):
            groups.append(part[band * len(part) // bands:(band + 1) * len(part) // bands])
    return groups


# find reset registers with a large fanout
# The core reset is registered once and clears registers all over the die in
# the next cycle, which no buffer tree across the block does in 1 ns. Such a
# register is copied once for each region of the placed block. Every copy
# samples the same port at the same edge, so the function is unchanged.
inverter = db.findMaster("INVx2_ASAP7_75t_L")
candidates = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    data = inst.findITerm("D").getNet()
    if data is not None and data.getId() in input_nets:
        candidates.append(inst)

for original in candidates:
    output = original.findITerm("QN").getNet()
    leaves, cells = output_tree(output)
    leaves = [leaf for leaf in leaves if leaf[0].getInst() != original]
    if len(leaves) < fanout_limit:
        continue
    name = original.getName()
    print(f"{name}: {len(leaves)} loads behind {len(cells)} buffers and inverters")

    # take the old tree apart
    tree_nets = [cell.getFirstOutput().getNet() for cell in cells]
    for iterm, _ in leaves:
        iterm.disconnect()
    for cell in cells:
        odb.dbInst_destroy(cell)
    for net in tree_nets:
        if net is not None and not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)

    # one register, and an inverter where needed, for each region
    pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in original.getITerms()}
    for index, group in enumerate(regions(leaves, copies)):
        xs = sorted(center(iterm)[0] for iterm, _ in group)
        ys = sorted(center(iterm)[1] for iterm, _ in group)
        x, y = xs[len(xs) // 2], ys[len(ys) // 2]
        if index == 0:
            copy = original
        else:
            copy = odb.dbInst_create(block, original.getMaster(), f"{name}_copy{index}")
            for pin, net in pins.items():
                if pin not in ("QN", "SI") and net is not None:
                    copy.findITerm(pin).connect(net)
            copy_output = odb.dbNet_create(block, f"{name}_copy{index}_qn")
            copy.findITerm("QN").connect(copy_output)
            copy.findITerm("SI").connect(copy_output)
        copy.setLocation(x, y)
        copy.setPlacementStatus("PLACED")
        true_net = copy.findITerm("QN").getNet()
        inverted_net = None
        for iterm, inverted in group:
            if not inverted:
                iterm.connect(true_net)
                continue
            if inverted_net is None:
                cell = odb.dbInst_create(block, inverter, f"{name}_copy{index}_inverter")
                inverted_net = odb.dbNet_create(block, f"{name}_copy{index}_n")
                cell.findITerm("A").connect(true_net)
                cell.findITerm("Y").connect(inverted_net)
                for pin in ("VDD", "VSS"):
                    cell.findITerm(pin).connect(copy.findITerm(pin).getNet())
                cell.setLocation(x, y)
                cell.setPlacementStatus("PLACED")
            iterm.connect(inverted_net)
        print(f"  copy {index}: {len(group)} loads near ({x / dbu:.1f}, {y / dbu:.1f}) um")

odb.write_db(db, target)
print(f"wrote {target}")
