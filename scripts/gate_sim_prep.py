#!/usr/bin/env python3
# Cell wrappers for Icarus

import argparse
import glob
import os
import re
import sys

KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Flop and latch outputs change 10 ps after the clock edge. With zero-delay
# models, a register behind more clock buffers than its neighbour samples the
# neighbour's new value, and a scan chain skips a stage.
CLOCK_TO_OUTPUT_NS = 0.01

parser = argparse.ArgumentParser(description="Prepare the ASAP7 cell models and a netlist for Icarus")
parser.add_argument("--out", required=True, help="folder for the generated files")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--netlist", help="gate-level netlist of chalk_csu")
source.add_argument("--rtl", nargs="+", help="RTL files that instantiate kit cells")
parser.add_argument("--top", default="chalk_csu")
args = parser.parse_args()


def stop(message):
    print(f"gate_sim_prep: error: {message}")
    sys.exit(1)


# The kit ships behavioural models for the RVT cells only. LVT and SLVT cells
# have the same function, so every cell name the design uses gets a wrapper
# around the RVT model where it lies.
def kit_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    files = []
    for group in KIT_GROUPS:
        found = sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_RVT_*.v"))
        if not found:
            stop(f"no ASAP7 model for the {group} cells in {folder}")
        files.append(found[-1])
    return files


def read_kit(files):
    models = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            base, body = match.group(1), match.group(3)
            pins = []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                pins += [(direction, name.strip()) for name in names.split(",")]
            storage = "altos_dff" in body or ("altos_latch" in body and not base.startswith("ICG"))
            models[base] = (pins, storage)
    return models


def wrapper(name, base, pins, storage):
    ports = ", ".join(pin for _, pin in pins)
    lines = [f"module {name} ({ports});"]
    for direction, pin in pins:
        lines.append(f"  {direction} {pin};")
    connections = []
    for direction, pin in pins:
        if storage and direction == "output":
            lines.append(f"  wire {pin}_model;")
            lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = {pin}_model;")
            connections.append(f".{pin}({pin}_model)")
        else:
            connections.append(f".{pin}({pin})")
    lines.append(f"  {base}_ASAP7_75t_R model ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def port_shell(text, top):
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if header is None:
        stop(f"no module {top} in the netlist")
    order = []
    ports = {}
    for direction, high, _, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;",
            header.group(2), re.M):
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if bit:
            base, index = bit.group(1), int(bit.group(2))
            entry = ports.setdefault(base, [direction, -1, []])
            entry[1] = max(entry[1], index)
            entry[2].append((f"{name} ", f"{base}[{index}]"))
        else:
            width = int(high) if high else -1
            ports[name] = [direction, width, [(name, name)]]
        base = bit.group(1) if bit else name
        if base not in order:
            order.append(base)
    if not ports:
        stop(f"module {top} declares no ports")
    lines = [f"module {top} ({', '.join(order)});"]
    for base in order:
        direction, high, _ = ports[base]
        lines.append(f"  {direction} {'[' + str(high) + ':0] ' if high >= 0 else ''}{base};")
    connections = [f".{port}({signal})" for base in order for port, signal in ports[base][2]]
    lines.append(f"  {top}_netlist netlist (")
    lines.append(",\n".join("    " + item for item in connections))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(order)


os.makedirs(args.out, exist_ok=True)
files = kit_files()
models = read_kit(files)
print(f"gate_sim_prep: {len(models)} kit models in {len(files)} files")

# Find the cells that the design uses
if args.netlist:
    if not os.path.isfile(args.netlist):
        stop(f"missing {args.netlist}")
    text = open(args.netlist).read()
    used = sorted(set(CELL.findall(text)))
else:
    text = ""
    for path in args.rtl:
        text += open(path).read()
    used = sorted(set(CELL.findall(text)))

# Write one wrapper a cell name
missing = []
wrappers = []
for base, vt in used:
    name = f"{base}_ASAP7_75t_{vt}"
    if base not in models:
        if base.startswith(PHYSICAL):
            wrappers.append(f"module {name}{'_sim' if args.netlist else ''};\nendmodule\n")
        else:
            missing.append(name)
        continue
    pins, storage = models[base]
    if args.netlist:
        wrappers.append(wrapper(name + "_sim", base, pins, storage))
    elif vt != "R":
        wrappers.append(wrapper(name, base, pins, False))
if missing:
    stop(f"no kit model for {', '.join(missing)}")
with open(os.path.join(args.out, "cells.v"), "w") as handle:
    handle.write("`timescale 1ns/1ps\n")
    handle.writelines(wrappers)
with open(os.path.join(args.out, "kit_files.txt"), "w") as handle:
    handle.write("\n".join(files) + "\n")
print(f"gate_sim_prep: {len(used)} cell types, wrappers in {args.out}/cells.v")

# Rename the netlist's cells and top, and wrap its ports in vectors
if args.netlist:
    netlist = CELL.sub(lambda match: match.group(0) + "_sim", text)
    netlist, count = re.subn(rf"^module\s+{args.top}\b", f"module {args.top}_netlist", netlist, flags=re.M)
    if count != 1:
        stop(f"expected one module {args.top} in {args.netlist}, found {count}")
    shell, ports = port_shell(text, args.top)
    with open(os.path.join(args.out, "netlist.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(netlist)
        handle.write("\n")
        handle.write(shell)
    instances = len(re.findall(r"_ASAP7_75t_(?:R|L|SL)_sim\s", netlist))
    print(f"gate_sim_prep: {instances} cell instances, {ports} port vectors in {args.out}/netlist.v")
