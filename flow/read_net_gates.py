# Long SRAM read nets after routing

import sys

import odb

LIMIT_UM = 25.0

routed, listing = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, routed)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# List the gate behind every read net routed longer than the limit
gates = []
for sram in block.getInsts():
    if sram.getMaster().getName() != "fakeram7_64x256":
        continue
    for pin in sram.getITerms():
        if not pin.getMTerm().getName().startswith("rd_out"):
            continue
        net = pin.getNet()
        wire = net.getWire() if net else None
        if wire is None or wire.getLength() / units < LIMIT_UM:
            continue
        for sink in net.getITerms():
            if sink.getInst().getName() != sram.getName():
                gates.append(sink.getInst().getName())
                print(f"read_net_gates: {net.getName()} {wire.getLength() / units:.2f} um, gate {sink.getInst().getName()}")

with open(listing, "w") as handle:
    handle.write("".join(f"{name}\n" for name in gates))
print(f"read_net_gates: {len(gates)} gates to move")
