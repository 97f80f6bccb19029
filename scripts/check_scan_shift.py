#!/usr/bin/env -S openroad -python -exit
# Scan chain shift simulation

import argparse
import os
import subprocess
import sys

from openroad import Design, Tech

CHAINS = 16
MARGIN = 200
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of the final netlist")
parser.add_argument("--netlist", default="build/pnr/6_final.v")
parser.add_argument("--sram-model", default=os.path.join(ROOT, "tb/models/fakeram7_64x256.sv"))
parser.add_argument("--scratch", default=os.path.join(os.environ.get("CHECKS_DIR", "build/checks"), "scan_shift"))
parser.add_argument("--top", default="chalk_csu")
args = parser.parse_args()


def fail(message):
    print(f"check_scan_shift: error: {message}")
    print("check_scan_shift: FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def port(block, name, index):
    return block.findBTerm(f"{name}[{index}]") or block.findBTerm(f"{name}\\[{index}\\]")


for path in (args.netlist, args.sram_model):
    if not os.path.isfile(path):
        fail(f"missing {path}")
platform = os.environ.get("FLOW_HOME", "") + "/platforms/asap7"
if not os.path.isdir(platform):
    fail("FLOW_HOME does not point at an ORFS flow with the ASAP7 platform")
os.makedirs(args.scratch, exist_ok=True)

# Read the netlist with the kit's abstracts
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
tech.readLef(f"{platform}/lef/fakeram7_64x256.lef")
design = Design(tech)
design.readVerilog(args.netlist)
design.link(args.top)
block = design.getBlock()
print(f"check_scan_shift: read {args.netlist}, {len(block.getInsts())} instances")


def trace(chain):
    # Walk back from scan_out through flops, buffers and inverters to scan_in
    bterm = port(block, "scan_out", chain)
    if bterm is None:
        return None, 0, f"no port scan_out[{chain}]"
    net = bterm.getNet()
    flops = []
    seen = set()
    inversions = 0
    while True:
        if net is None:
            return None, 0, f"unconnected after {len(flops)} flops"
        inputs = [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if inputs:
            name = plain(inputs[0].getName())
            if name != f"scan_in[{chain}]":
                return None, 0, f"starts at port {name}"
            return list(reversed(flops)), inversions, None
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return None, 0, f"net {plain(net.getName())} has {len(drivers)} drivers"
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            if inst.getName() in seen:
                return None, 0, f"loops at {plain(inst.getName())}"
            seen.add(inst.getName())
            flops.append(inst)
            if drivers[0].getMTerm().getName() == "QN":
                inversions += 1
            net = inst.findITerm("SI").getNet()
        elif master.startswith(("BUF", "HB")):
            net = inst.findITerm("A").getNet()
        elif master.startswith(("INV", "CKINV")):
            inversions += 1
            net = inst.findITerm("A").getNet()
        else:
            return None, 0, f"reaches {plain(inst.getName())} ({master}) after {len(flops)} flops"


# Trace every chain
chains = []
failures = []
on_chain = set()
broken = set()
for chain in range(CHAINS):
    flops, inversions, problem = trace(chain)
    if problem:
        print(f"check_scan_shift: chain {chain}: {problem}")
        failures.append(f"chain {chain} broken")
        broken.add(chain)
        chains.append((0, 0))
        continue
    on_chain.update(inst.getName() for inst in flops)
    chains.append((len(flops), inversions % 2))
    print(f"check_scan_shift: chain {chain}: {len(flops)} flops, {inversions} inversions, "
          f"{plain(flops[0].getName()) if flops else '-'} to {plain(flops[-1].getName()) if flops else '-'}")

# Look for registers outside the chains
# Spare flops stay off the chains until an ECO uses one.
registers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
spares = [inst for inst in registers if inst.getName().startswith("spare_") and inst.getName() not in on_chain]
spare_names = {inst.getName() for inst in spares}
registers = [inst for inst in registers if inst.getName() not in spare_names]
outside = [plain(inst.getName()) for inst in registers if inst.getName() not in on_chain]
lengths = [length for length, _ in chains if length]
print(f"check_scan_shift: {len(registers)} registers, {len(on_chain)} on chains, {len(outside)} outside, "
      f"{len(spares)} spare flops apart")
for name in outside[:10]:
    print(f"  not on a chain: {name}")
if outside:
    failures.append(f"{len(outside)} registers are not on a chain")
if any(length == 0 for chain, (length, _) in enumerate(chains) if chain not in broken):
    failures.append("a chain has no flops")
if lengths and max(lengths) - min(lengths) > 1:
    failures.append(f"chains are unbalanced, {min(lengths)} to {max(lengths)} flops")
if failures and not lengths:
    for message in failures:
        print(f"check_scan_shift: error: {message}")
    print("check_scan_shift: FAIL")
    sys.exit(1)

# Write the chain table for the testbench
table = os.path.join(args.scratch, "chains.txt")
with open(table, "w") as handle:
    for chain, (length, inverted) in enumerate(chains):
        handle.write(f"{chain} {length} {inverted}\n")

# Prepare the cell models and simulate
cells = os.path.join(args.scratch, "cells")
prep = subprocess.run(["python3", os.path.join(ROOT, "scripts/gate_sim_prep.py"), "--out", cells,
                       "--netlist", args.netlist, "--top", args.top])
if prep.returncode != 0:
    fail("cannot prepare the netlist for simulation")
kit = open(os.path.join(cells, "kit_files.txt")).read().split()
binary = os.path.join(args.scratch, "scan_shift.vvp")
print("check_scan_shift: compiling")
compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                           os.path.join(ROOT, "tests/scan_shift_tb.sv"), os.path.join(cells, "netlist.v"),
                           os.path.join(cells, "cells.v"), args.sram_model] + kit,
                          capture_output=True, text=True)
if compiled.returncode != 0:
    print("\n".join(line for line in compiled.stderr.splitlines() if "sorry: ifnone" not in line)[:3000])
    fail("the netlist does not compile")
cycles = max(lengths) + MARGIN
print(f"check_scan_shift: simulating {cycles} shift cycles")
result = subprocess.Popen(["timeout", "3600", "vvp", "-n", binary, f"+chains={table}", f"+cycles={cycles}"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
passed = False
for line in result.stdout:
    if line.startswith("scan_shift:"):
        print(line.rstrip(), flush=True)
        passed = passed or line.startswith("scan_shift: RESULT PASS")
if result.wait() != 0:
    failures.append(f"simulation ended with status {result.returncode}")
if not passed:
    failures.append("a chain did not shift its pattern")

for message in failures:
    print(f"check_scan_shift: error: {message}")
print(f"check_scan_shift: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
