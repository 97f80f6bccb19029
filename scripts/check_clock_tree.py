#!/usr/bin/env -S openroad -python -exit
# Clock tree insertion and skew

import argparse
import glob
import os
import sys

import openroad
from openroad import Design, Tech, Timing

LIMITS_PS = {
    "clk": {"insertion": 350.0, "skew": 80.0},
    "cfg_clk": {"insertion": 420.0, "skew": 80.0},
}

# Cells that the clock passes through on its way to a sink
CLOCK_INPUT = {"BUF": "A", "HB": "A", "INV": "A", "CKINV": "A", "ICG": "CLK"}

parser = argparse.ArgumentParser(description="Clock insertion delay and skew at SS")
parser.add_argument("--db", default="build/pnr/6_final.odb")
parser.add_argument("--sdc", default="flow/constraints/chalk_csu_func.sdc")
parser.add_argument("--spef", default="build/pnr/6_final.spef",
                    help="extracted parasitics; if missing, the routed wires are extracted here")
parser.add_argument("--scratch", default=os.path.join(os.environ.get("CHECKS_DIR", "build/checks"), "clock_tree"))
args = parser.parse_args()


def fail(message):
    print(f"error: {message}")
    print("check_clock_tree: FAIL")
    sys.exit(1)


def tcl(command):
    # Catch Tcl errors here, because evalTclString returns them as plain text.
    if design.evalTclString(f"catch {{{command}}} check_message") != "0":
        fail(f"{command}: {design.evalTclString('set check_message')}")


def cell_kind(master_name):
    for prefix in ("CKINV", "ICG", "BUF", "HB", "INV"):
        if master_name.startswith(prefix):
            return prefix
    return None


def is_clock_pin(iterm):
    mterm = iterm.getMTerm()
    if iterm.getInst().getMaster().isBlock():
        return mterm.getName().lower() in ("clk", "clock")
    return mterm.getSigType() == "CLOCK"


def plain(name):
    return name.replace("\\", "")


def is_sink(inst):
    master = inst.getMaster()
    name = master.getName()
    return master.isBlock() or name.startswith(("DFF", "SDF", "DHL", "DLL"))


for path in (args.db, args.sdc):
    if not os.path.isfile(path):
        fail(f"missing {path}")
platform = os.environ.get("FLOW_HOME", "") + "/platforms/asap7"
if not os.path.isdir(platform):
    fail("FLOW_HOME does not point at an ORFS flow with the ASAP7 platform")
os.makedirs(args.scratch, exist_ok=True)
openroad.set_thread_count(4)

# Read the slow corner views
tech = Tech()
libraries = []
for vt in ("R", "L", "SL"):
    libraries += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}VT_SS_nldm_2*.lib*"))
libraries.append(f"{platform}/lib/NLDM/fakeram7_64x256.lib")
for library in libraries:
    tech.readLiberty(library)
print(f"check_clock_tree: read {len(libraries)} SS Liberty files")

# Read the database and constraints
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
tcl(f"read_sdc {{{args.sdc}}}")
tcl(f"source {platform}/setRC.tcl")
print(f"check_clock_tree: read {args.db} and {args.sdc}")

# Load parasitics
routed = sum(1 for net in block.getNets() if net.getWire() is not None)
if os.path.isfile(args.spef):
    tcl(f"read_spef {{{args.spef}}}")
    source = f"SPEF {args.spef}"
elif routed:
    spef = os.path.join(args.scratch, "extracted.spef")
    tcl("define_process_corner -ext_model_index 0 X")
    tcl(f"extract_parasitics -ext_model_file {platform}/rcx_patterns.rules")
    tcl(f"write_spef {{{spef}}}")
    tcl(f"read_spef {{{spef}}}")
    source = f"OpenRCX extraction of {routed} routed nets"
else:
    tcl("set_routing_layers -signal M2-M7 -clock M2-M7")
    tcl("global_route -allow_congestion")
    tcl("estimate_parasitics -global_routing")
    source = "estimate from global routing (no routed wires in the database)"
print(f"check_clock_tree: parasitics from {source}")
tcl("set_propagated_clock [all_clocks]")
timing = Timing(design)
tcl("report_clock_properties")

# Map each clock root to its clock
roots = {}
edges = {}
for clock in timing.getClockInfo():
    for bterm in clock.source_bterms:
        roots[("port", bterm.getName())] = clock.name
    for iterm in clock.source_iterms:
        roots[("pin", iterm.getInst().getName(), iterm.getMTerm().getName())] = clock.name
    edges[clock.name] = clock.waveform[0] if len(clock.waveform) else 0.0
for name in LIMITS_PS:
    if name not in edges:
        fail(f"the constraints define no clock {name}")


def trace_clock(iterm):
    # Walk back through buffers, inverters and clock gates to a clock root
    net = iterm.getNet()
    for _ in range(200):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return roots.get(("port", bterm.getName()))
        driver = next((pin for pin in net.getITerms() if pin.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        key = ("pin", inst.getName(), driver.getMTerm().getName())
        if key in roots:
            return roots[key]
        kind = cell_kind(inst.getMaster().getName())
        if kind is None:
            return None
        net = inst.findITerm(CLOCK_INPUT[kind]).getNet()
    return None


def tied_spare(inst, iterm):
    # A spare flop's clock stays tied low until an ECO hangs it on a leaf
    if not inst.getName().startswith("spare_"):
        return False
    driver = next((pin for pin in iterm.getNet().getITerms() if pin.isOutputSignal()), None)
    return driver is not None and driver.getInst().getMaster().getName().startswith("TIELO")


# Collect every register and SRAM clock pin
sinks = {name: [] for name in edges}
lost = []
spares = 0
for inst in block.getInsts():
    if not is_sink(inst):
        continue
    for iterm in inst.getITerms():
        if not is_clock_pin(iterm) or iterm.getNet() is None:
            continue
        if tied_spare(inst, iterm):
            spares += 1
            continue
        clock = trace_clock(iterm)
        if clock is None:
            lost.append(plain(design.getITermName(iterm)))
            continue
        arrival = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
        if timing.isTimeInf(arrival):
            lost.append(plain(design.getITermName(iterm)))
            continue
        sinks[clock].append((arrival * 1e12 - edges[clock] * 1e12, plain(design.getITermName(iterm))))
registers = sum(1 for inst in block.getInsts() if is_sink(inst))
found = sum(len(pins) for pins in sinks.values())
print(f"check_clock_tree: {registers} registers and SRAMs, {found} clock sinks traced to a root, "
      f"{spares} spare flops with the clock tied low")

failures = []
if lost:
    for name in lost[:10]:
        print(f"  no clock root or arrival at {name}")
    failures.append(f"{len(lost)} clock pins without a clock root or an arrival")
unclocked = [plain(inst.getName()) for inst in block.getInsts()
             if is_sink(inst) and not any(is_clock_pin(pin) and pin.getNet() for pin in inst.getITerms())]
if unclocked:
    for name in unclocked[:10]:
        print(f"  clock pin unconnected on {name}")
    failures.append(f"{len(unclocked)} registers or SRAMs with an unconnected clock pin")

# Tabulate insertion and skew
print()
print(f"{'clock':<9}{'sinks':>7}{'min ps':>9}{'max ps':>9}{'skew ps':>9}{'limit ins':>11}{'limit skew':>12}")
for name, limits in LIMITS_PS.items():
    pins = sorted(sinks[name])
    if not pins:
        failures.append(f"{name} reaches no register")
        print(f"{name:<9}{0:>7}")
        continue
    low, high = pins[0][0], pins[-1][0]
    skew = high - low
    print(f"{name:<9}{len(pins):>7}{low:>9.1f}{high:>9.1f}{skew:>9.1f}"
          f"{limits['insertion']:>11.0f}{limits['skew']:>12.0f}")
    print(f"{'':9}earliest {pins[0][1]}, latest {pins[-1][1]}")
    if high > limits["insertion"]:
        failures.append(f"{name} insertion {high:.1f} ps over {limits['insertion']:.0f} ps")
    if skew > limits["skew"]:
        failures.append(f"{name} skew {skew:.1f} ps over {limits['skew']:.0f} ps")
other = [name for name in sinks if name not in LIMITS_PS and sinks[name]]
for name in other:
    print(f"note: clock {name} has {len(sinks[name])} sinks and no limit here")
print()

for message in failures:
    print(f"error: {message}")
print(f"check_clock_tree: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
