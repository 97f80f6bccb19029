# Database dump

import sys

import odb

source, target = sys.argv[1:3]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


finders = {
    odb.dbProperty.STRING_PROP: odb.dbStringProperty_find,
    odb.dbProperty.BOOL_PROP: odb.dbBoolProperty_find,
    odb.dbProperty.INT_PROP: odb.dbIntProperty_find,
    odb.dbProperty.DOUBLE_PROP: odb.dbDoubleProperty_find,
}


def properties(owner):
    # read each value through the finder of its type, since the list gives untyped properties
    values = []
    for prop in odb.dbProperty_getProperties(owner):
        value = finders[prop.getType()](owner, prop.getName()).getValue()
        values.append(f"{prop.getName()!r}={value!r}")
    return values


def pins(net):
    terms = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    terms += [f"port:{bterm.getName()}" for bterm in net.getBTerms()]
    return terms


# write everything in database order
# Object ids are written too, so that a net or instance created in another order shows even when the names match.
with open(target, "w") as handle:
    die = block.getDieArea()
    handle.write(f"block {block.getName()} die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for text in properties(block):
        handle.write(f"property {text}\n")

    # list the instances
    count = 0
    for inst in block.getInsts():
        x, y = inst.getLocation()
        line = (f"inst {inst.getId()} {inst.getName()} {inst.getMaster().getName()} {x} {y} "
                f"{inst.getOrient()} {inst.getPlacementStatus()}")
        if inst.isDoNotTouch():
            line += " dont_touch"
        extra = properties(inst)
        if extra:
            line += " " + " ".join(extra)
        handle.write(line + "\n")
        count += 1
    print(f"{count} instances", flush=True)

    # list the nets and their pins
    count = 0
    for net in block.getNets():
        handle.write(f"net {net.getId()} {net.getName()} {net.getSigType()} {' '.join(pins(net))}\n")
        count += 1
    print(f"{count} nets", flush=True)

    # list the ports
    count = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        handle.write(f"port {bterm.getId()} {bterm.getName()} {bterm.getIoType()} {net.getName() if net else '-'}\n")
        count += 1
    print(f"{count} ports", flush=True)

print(f"wrote {target}")
