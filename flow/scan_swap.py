# Scan flop swap

import re
import sys

import odb

source, target = sys.argv[1:3]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# find the scan enable
scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("error: scan_en is not connected in the netlist")
scan_enable = scan_enable.getNet()

# swap every DFFHQN for the SDFH of the same drive and Vt
# scan_replace does not work on this kit, so each flop is recreated under its
# own name with its data, clock and supply pins moved across. SDFH has only QN,
# so the chains invert at every stage. SI is tied to the flop's own QN until
# the chains are stitched after global placement.
flop = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
swapped = 0
for inst in list(block.getInsts()):
    match = flop.match(inst.getMaster().getName())
    if not match:
        continue
    scan_name = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    scan_master = db.findMaster(scan_name)
    if scan_master is None:
        sys.exit(f"error: no {scan_name} for {inst.getName()}")
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    inst.rename(name + "_unscanned")
    scan_inst = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            scan_inst.findITerm(pin).connect(net)
    if nets["QN"] is None:
        nets["QN"] = odb.dbNet_create(block, name + "_qn")
        scan_inst.findITerm("QN").connect(nets["QN"])
    scan_inst.findITerm("SE").connect(scan_enable)
    scan_inst.findITerm("SI").connect(nets["QN"])
    odb.dbInst_destroy(inst)
    swapped += 1
print(f"swapped {swapped} flops to SDFH")

# stop on any register left without scan
# Clock gates are not chain members and keep SE on scan_en from the netlist.
unscanned = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if re.match(r"^(DFF|DHL|DLL|SDFL)", master):
        unscanned[master] = unscanned.get(master, 0) + 1
if unscanned:
    sys.exit(f"error: registers with no scan twin: {unscanned}")

# check the clock gates' test enable
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
loose = [gate.getName() for gate in gates if gate.findITerm("SE").getNet() != scan_enable]
if loose:
    sys.exit(f"error: clock gates without SE on scan_en: {loose[:5]}")
print(f"{len(gates)} clock gates have SE on scan_en")

odb.write_db(db, target)
print(f"wrote {target}")
