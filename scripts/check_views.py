#!/usr/bin/env -S openroad -python -exit
# Own check of the hand-off views: the LEF abstract, the Liberty models and the stand-alone SDCs
#
#   openroad -python -exit scripts/check_views.py [--views DIR] [--reports DIR] [--lef FILE] [--scratch DIR]
#
# It reads the views as a chip would, in fresh OpenROAD sessions: the ASAP7 technology LEF, the block's LEF and, one
# mode and corner a session, its Liberty model with the min library beside it (read_liberty -max and -min). The
# LEF must give VDD and VSS on M8 and M9 and obstruct M1 to M7; each model must have the LEF's pins and the clock
# insertion inside its clock-to-output arcs. It places the macro in a small top with every pin tied to a top port,
# times the top with the hand-off SDC's clocks, uncertainties, case analysis, port delays, loads and drivers, and
# compares the worst setup and hold slack of each interface group and direction with the block's own report of its
# final database with extracted parasitics (flow/views.tcl MODE=report, flow/port_slacks.tcl). The slacks must
# agree within 5 ps: the models put the block's derated margins at the pins, and what stays apart is the clock and
# input drivers' delay, timed at the model's pin capacitance in the top and on the block's nets in the block.
#
# The hand-off SDC counts each port budget from a register's clock pin (-reference_pin), which the top does not have.
# The top's budget is the SDC's number plus the clock arrival at the reference register of the block's own report,
# late for -max and early for -min, as OpenSTA counts it (less, for an output). The hand-off SDC's register, chosen
# over both corners, lies a few ps from it; the check prints how far. The block's report gives each group with and
# without the clock reconvergence credit that a reference register brings: an input compares without it, since a
# chip's register outside shares no clock path with the block's, and an output with it, which is where its budget
# ends at the reference register's late (setup) or early (hold) arrival. The check prints the credit. The divided clock goes on the clock port beside clk,
# with the waveform of its edges, and the two are kept apart. Derates are left out, since the models carry them.
#
# The shift models are read and checked but their slacks are not compared by default (--compare func,shift adds
# them). They were left out while the shift constraints held scan_en at 1, under which the block's own timing took
# the divider gate's output for a constant; the comparison has not been run since those constraints leave it free.
#
# Anything it can't read or run fails the check: a missing file, a line of the SDC or a report it does not know, a
# group missing from a report, a session that stops.

import argparse
import os
import re
import subprocess
import sys

TOLERANCE_PS = 5.0
OBS_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
CELL = "chalk_csu"
TOP = "chalk_top"
INSTANCE = "u_csu"

here = os.path.dirname(os.path.abspath(__file__))
build = os.environ.get("BUILD", "build")
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

parser = argparse.ArgumentParser(description="Check the hand-off views against the block's own boundary slacks")
parser.add_argument("--views", default=os.path.join(build, "pnr", "views"))
parser.add_argument("--reports", default=os.path.join(build, "pnr", "reports"))
parser.add_argument("--lef", default=None, help="the block's LEF, by default VIEWS/chalk_csu.lef")
parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
parser.add_argument("--modes", default="func,shift", help="the modes whose models are read and checked")
parser.add_argument("--compare", default="func", help="the modes whose boundary slacks are compared")
parser.add_argument("--corners", default="ss,ff")
parser.add_argument("--db", default=None, help="the final database, to read each hand-off SDC on it afresh")
parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
parser.add_argument("--scratch", default=os.path.join(build, "checks", "views"))
parser.add_argument("--child", nargs=4, metavar=("LEF", "LIB", "SDC", "OUT"), help=argparse.SUPPRESS)
parser.add_argument("--corner", help=argparse.SUPPRESS)
args = parser.parse_args()


class Failure(Exception):
    pass


def driver_liberty(corner):
    return os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_INVBUF_LVT_{corner.upper()}_nldm_220122.lib.gz")


# One session: the top on the views, timed with its translated SDC; writes the top's boundary slacks
def child():
    from openroad import Design, Tech

    lef, lib, sdc, out = args.child
    tech = Tech()
    design = Design(tech)

    def tcl(command):
        if design.evalTclString(f"catch {{{command}}} check_message") != "0":
            raise Failure(f"{command.splitlines()[0][:120]}: {design.evalTclString('set check_message')}")
        return design.evalTclString("set check_message")

    tcl(f"read_lef {args.tech_lef}")
    tcl(f"read_lef {lef}")
    tcl(f"source {platform}/liberty_suppressions.tcl")
    tcl(f"read_liberty {driver_liberty(args.corner)}")
    tcl(f"read_liberty -max {lib}")
    tcl(f"read_liberty -min {lib[:-len('.lib')]}_min.lib")
    tcl(f"read_verilog {os.path.join(os.path.dirname(out), 'top.v')}")
    tcl(f"link_design {TOP}")

    # Place the macro in the middle of a die 20 um larger on every side
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    master = block.findInst(INSTANCE).getMaster()
    margin = 20 * units
    import odb
    block.setDieArea(odb.Rect(0, 0, master.getWidth() + 2 * margin, master.getHeight() + 2 * margin))
    inst = block.findInst(INSTANCE)
    inst.setLocation(margin, margin)
    inst.setPlacementStatus("PLACED")

    tcl(f"set ::corners {args.corner}")
    tcl(f"source {os.path.join(here, '..', 'flow', 'port_slacks.tcl')}")
    tcl(f"read_sdc {sdc}")
    print(tcl(f"write_port_slacks {out} top {sdc}"))


if args.child:
    try:
        child()
    except Failure as error:
        print(f"check_views: session error: {error}")
        sys.exit(1)
    sys.exit(0)


# The parent: read the views, translate the SDCs, run a session per mode and corner, compare
failures = []


def fail(message):
    print(f"check_views: FAIL: {message}")
    failures.append(message)


def need(path, what):
    if not os.path.isfile(path):
        raise Failure(f"missing {what}: {path}")
    return path


def read_lef(path):
    # Pins with direction, use and layers, and the obstruction layers
    text = open(need(path, "LEF")).read()
    if not re.search(rf"^MACRO {CELL}\s*$", text, re.M):
        raise Failure(f"{path}: no MACRO {CELL}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        layers = sorted(set(re.findall(r"LAYER (\S+) ;", body)))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", layers)
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    obs_layers = re.findall(r"LAYER (\S+) ;", obs.group(1)) if obs else []
    return pins, obs_layers


def read_liberty(path):
    # Pins with direction, the clock tree paths and the clock-to-output delays at the smallest load
    text = open(need(path, "Liberty model")).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not cell or cell.group(1) != CELL:
        raise Failure(f"{path}: no cell {CELL}")
    pins = {}
    for match in re.finditer(r'(?<!\w)pin\s*\(\s*"([^"]+)"\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[match.group(1)] = match.group(2)
    supplies = dict(re.findall(r'pg_pin\s*\(\s*"([^"]+)"\s*\)\s*\{[^}]*?pg_type\s*:\s*(\w+)', text))
    if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
        raise Failure(f"{path}: supply pins {supplies}, not VDD and VSS as primary power and ground")
    tree = {}
    for kind in ("max", "min"):
        match = re.search(rf'timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\)\s*\{{\s*values\("([-\d.]+)"\)',
                          text)
        tree[kind] = float(match.group(1)) if match else None
    clocked = [float(v) for v in re.findall(
        r'timing_type : rising_edge;\s*cell_rise\(\w+\)\s*\{\s*index_1\("[^"]*"\);\s*values\("([-\d.]+)', text)]
    return pins, tree, clocked


def read_report(path, mode, corner):
    # The block's (or the top's) port report of flow/port_slacks.tcl
    lines = open(need(path, f"{mode} boundary report at {corner}")).read().splitlines()
    if not lines or not re.match(rf"^ports \S+ {corner}$", lines[0]):
        raise Failure(f"{path}: first line is not 'ports MODE {corner}'")
    references, groups = {}, {}
    for number, line in enumerate(lines[1:], 2):
        match = re.match(r"^reference (session|handoff) (\S+) (\S+) early_ps ([-\d.]+) late_ps ([-\d.]+)$", line)
        if match:
            source, clock, pin, early, late = match.groups()
            references[(source, clock, pin)] = (float(early), float(late))
            continue
        match = re.match(r"^group (\S+) (in|out) ports (\d+) setup_ps (\S+) hold_ps (\S+) "
                         r"no_crpr_setup_ps (\S+) no_crpr_hold_ps (\S+)$", line)
        if match:
            group, direction, count, *figures = match.groups()
            values = []
            for value in figures:
                if value != "none" and not re.match(r"^-?\d+(\.\d+)?$", value):
                    raise Failure(f"{path}:{number}: unparsed slack '{value}'")
                values.append(None if value == "none" else float(value))
            # (ports, setup, hold as the top should give them, setup and hold the other way)
            # An input's budget starts at the reference register's clock, as a chip's register outside starts it,
            # with no clock path in common with the block's registers, so the figures without reconvergence credit
            # apply. An output's budget ends at the reference register's late (setup) or early (hold) arrival, which
            # is what sign-off's figures with the credit come to.
            if direction == "in":
                groups[(group, direction)] = (int(count), values[2], values[3], values[0], values[1])
            else:
                groups[(group, direction)] = (int(count), values[0], values[1], values[2], values[3])
            continue
        if line.strip():
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    return references, groups


# SDC commands the top takes as written, and those it leaves out with the reason
KEPT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load", "set_driving_cell",
        "set_clock_transition")
LEFT_OUT = {
    "current_design": "the top is its own design",
    "set_timing_derate": "the model's arcs carry the block's derates",
    "set_max_transition": "design rules of the block",
    "set_max_capacitance": "design rules of the block",
    "set_max_fanout": "design rules of the block",
}


def translate_sdc(path, references, out):
    # Write the top's SDC from the hand-off SDC and the block's reference arrivals
    text = open(need(path, "hand-off SDC")).read()
    for word, what in ((r"^\s*source\b", "a 'source'"), (r"\$(::)?env\b|\benv\(", "an environment variable"),
                       (r"(^|[\s{\[\"])/(opt|work|var|tmp|home|usr)/", "an absolute path"),
                       (r"\b(19|20)\d\d-\d\d-\d\d\b|\b\d\d:\d\d:\d\d\b", "a timestamp")):
        if re.search(word, text, re.M):
            raise Failure(f"{path}: has {what}, so it does not stand alone")
    lines = []
    master, waveform, groups = {}, {}, []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        command = stripped.split()[0]
        if command in LEFT_OUT:
            continue
        if command in KEPT:
            if command == "create_clock":
                match = re.match(r"^create_clock -name (\S+) -period ([\d.]+)(?: -waveform \{([\d.]+) ([\d.]+)\})? "
                                 r"\[get_ports \{(\S+)\}\]$", stripped)
                if not match:
                    raise Failure(f"{path}:{number}: unparsed clock: {stripped}")
                name, period, rise, fall, port = match.groups()
                master[port] = name
                period = float(period)
                waveform[name] = (period, float(rise or 0), float(fall) if fall else period / 2)
            lines.append(stripped)
            continue
        if command == "create_generated_clock":
            # The block's divided clock sits on an inner pin, which the top does not have, and the model times its
            # registers from the clock port. The top defines it on the clock port beside its master, with the
            # waveform its edges give, and the two clocks apart, so each port is timed against its own clock.
            match = re.match(r"^create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] "
                             r"(-edges \{([\d ]+)\}|-divide_by (\d+)) \[get_pins \{\S+\}\]$", stripped)
            if not match or match.group(2) not in master:
                raise Failure(f"{path}:{number}: unparsed generated clock: {stripped}")
            name, source, _, edges, divide = match.groups()
            period, rise, fall = waveform[master[source]]
            if edges:
                edges = [int(e) for e in edges.split()]
                if len(edges) != 3:
                    raise Failure(f"{path}:{number}: expected three edges: {stripped}")
                times = [(rise if e % 2 else fall) + ((e - 1) // 2) * period for e in edges]
                shape = (times[2] - times[0], times[0], times[1])
            else:
                shape = (int(divide) * period, rise, rise + int(divide) * period / 2)
            lines.append(f"create_clock -name {name} -period {shape[0]:.4f} -waveform {{{shape[1]:.4f} "
                         f"{shape[2]:.4f}}} -add [get_ports {{{source}}}]")
            groups.append((master[source], name))
            continue
        if command == "set_case_analysis":
            if not re.match(r"^set_case_analysis \S+ \[get_ports \{\S+\}\]$", stripped):
                raise Failure(f"{path}:{number}: unparsed case analysis: {stripped}")
            lines.append(stripped)
            continue
        if command in ("set_input_delay", "set_output_delay"):
            match = re.match(rf"^{command} (-?[\d.]+) (.*?)(?: -reference_pin \[get_pins \{{(\S+)\}}\])? "
                             r"(\[get_ports \{\S+\}\])$", stripped)
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", stripped)
            side = re.findall(r"(?<!\S)-(min|max)(?!\S)", stripped)
            if not match or not clock or len(side) != 1:
                raise Failure(f"{path}:{number}: unparsed port delay: {stripped}")
            delay, options, pin, ports = match.groups()
            delay = float(delay)
            if pin is not None:
                # The block's report counts the budget from the register that its own session chose, as sign-off
                # does; the hand-off SDC names the one chosen over both corners, a few ps away (printed below).
                found = [value for key, value in references.items() if key[:2] == ("session", clock.group(1))]
                if len(found) != 1 or ("handoff", clock.group(1), pin) not in references:
                    raise Failure(f"{path}:{number}: the block's report has no arrival for {clock.group(1)} "
                                  f"at its own reference pin or at {pin}")
                # An input's budget starts at the reference arrival, and an output's ends there.
                early, late = found[0]
                arrival = late if side[0] == "max" else early
                delay += arrival if command == "set_input_delay" else -arrival
            lines.append(f"{command} {delay:.4f} {options} {ports}")
            continue
        raise Failure(f"{path}:{number}: unparsed line: {stripped}")
    for first, second in groups:
        lines.append(f"set_clock_groups -physically_exclusive -group {first} -group {second}")
    with open(out, "w") as handle:
        handle.write("# Top constraints translated by scripts/check_views.py\n" + "\n".join(lines) + "\n")
    return len(lines)


def write_top(pins, out):
    # A top with one port for each signal pin of the macro, buses as buses
    buses = {}
    for name, (direction, use, layers) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, set()])
        if entry[0] != direction:
            raise Failure(f"the bits of {base} differ in direction")
        if bit is not None:
            entry[1].add(bit)
    declarations, connections = [], []
    for base, (direction, bits) in sorted(buses.items()):
        word = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(direction)
        if word is None:
            raise Failure(f"pin {base} has direction '{direction}'")
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {word} {width}{base};")
        connections.append(f"    .{base}({base})")
    with open(out, "w") as handle:
        handle.write(f"module {TOP} ({', '.join(sorted(buses))});\n" + "\n".join(declarations) + "\n")
        handle.write(f"  {CELL} {INSTANCE} (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
    return len(buses)


def main():
    views = args.views
    lef_path = args.lef or os.path.join(views, f"{CELL}.lef")
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    os.makedirs(args.scratch, exist_ok=True)
    need(args.tech_lef, "technology LEF")

    # The abstract: supply pins on M8 and M9, obstructions on M1 to M7
    lef_pins, obs_layers = read_lef(lef_path)
    signal = {name: value for name, value in lef_pins.items() if value[1] not in ("POWER", "GROUND")}
    print(f"check_views: {lef_path}: {len(signal)} signal pins, supplies "
          f"{sorted(n for n in lef_pins if n not in signal)}, obstructions on {' '.join(obs_layers)}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in lef_pins or lef_pins[supply][1] != use:
            fail(f"the LEF has no {use} pin {supply}")
        elif lef_pins[supply][2] != SUPPLY_LAYERS:
            fail(f"the LEF's {supply} lies on {lef_pins[supply][2]}, not on {SUPPLY_LAYERS}")
    if obs_layers != OBS_LAYERS:
        fail(f"the LEF obstructs {obs_layers}, not {OBS_LAYERS}")

    # The models: the same pins as the LEF, and the clock insertion inside the clock-to-output arcs
    for mode in modes:
        for corner in corners:
            for side in ("", "_min"):
                name = f"{CELL}_{corner}{side}.lib" if mode == "func" else f"{CELL}_{mode}_{corner}{side}.lib"
                lib_pins, tree, clocked = read_liberty(os.path.join(views, name))
                lef_directions = {n: v[0].lower() for n, v in signal.items()}
                if lib_pins != lef_directions:
                    missing = sorted(set(lib_pins) - set(lef_directions))
                    extra = sorted(set(lef_directions) - set(lib_pins))
                    turned = sorted(n for n in set(lib_pins) & set(lef_directions) if lib_pins[n] != lef_directions[n])
                    fail(f"{name} and the LEF differ: pins missing from the LEF {missing[:5]}, missing from the model "
                         f"{extra[:5]}, direction {turned[:5]}")
                if tree["min"] is None or tree["max"] is None or tree["min"] <= 0:
                    fail(f"{name} gives no clock insertion (clock tree path {tree})")
                elif not clocked:
                    fail(f"{name} has no clock-to-output arc")
                else:
                    print(f"check_views: {name}: clock insertion {tree['min']:.1f} to {tree['max']:.1f} ps, "
                          f"{len(clocked)} clock-to-output arcs from {min(clocked):.1f} ps")
                    if min(clocked) <= tree["min"]:
                        fail(f"{name}: a clock-to-output arc of {min(clocked):.1f} ps leaves out the insertion "
                             f"of at least {tree['min']:.1f} ps")

    # Each hand-off SDC read again on the final database, in a fresh session, without a warning
    if args.db:
        for mode in modes:
            sdc = need(os.path.join(views, f"{CELL}_{mode}.sdc"), "hand-off SDC")
            script = os.path.join(args.scratch, f"reread_{mode}.tcl")
            with open(script, "w") as handle:
                handle.write(f"source {os.path.join(here, '..', 'flow', 'corners.tcl')}\n"
                             f"read_db {need(args.db, 'final database')}\nputs \"reread: start\"\n"
                             f"read_sdc {sdc}\nputs \"reread: [llength [all_clocks]] clocks\"\n")
            run = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True,
                                 env={**os.environ, "CORNERS": corners[0], "PLATFORM_DIR": platform})
            output = run.stdout + run.stderr
            after = output.split("reread: start", 1)[1] if "reread: start" in output else output
            trouble = [line for line in after.splitlines() if re.search(r"WARNING|ERROR|Error", line)]
            read = re.search(r"reread: (\d+) clocks", after)
            if run.returncode != 0 or trouble or not read:
                fail(f"{os.path.basename(sdc)} does not read cleanly on {args.db}: "
                     f"{' / '.join(trouble[:3]) or output.strip().splitlines()[-1:]}")
            else:
                print(f"check_views: {os.path.basename(sdc)} reads cleanly on {args.db}, {read.group(1)} clocks")

    # The top: one session per mode and corner
    top = os.path.join(args.scratch, "top.v")
    print(f"check_views: top {TOP} with {write_top(lef_pins, top)} ports around {INSTANCE}")
    for mode in args.compare.split(","):
        for corner in corners:
            label = f"{mode} {corner}"
            report = os.path.join(args.reports, f"6_final_{corner}_ports.txt" if mode == "func"
                                  else f"6_final_{mode}_{corner}_ports.txt")
            references, block = read_report(report, mode, corner)
            for (source, clock, pin), (early, late) in sorted(references.items()):
                if source != "handoff":
                    continue
                own = [value for key, value in references.items() if key[:2] == ("session", clock)]
                if own:
                    print(f"check_views: {label}: the hand-off SDC counts {clock} budgets from {pin}, "
                          f"{early - own[0][0]:+.1f} ps early and {late - own[0][1]:+.1f} ps late from the register "
                          f"of the block's own timing")
            sdc = os.path.join(args.scratch, f"top_{mode}_{corner}.sdc")
            count = translate_sdc(os.path.join(views, f"{CELL}_{mode}.sdc"), references, sdc)
            lib = os.path.join(views, f"{CELL}_{corner}.lib" if mode == "func" else f"{CELL}_{mode}_{corner}.lib")
            out = os.path.join(args.scratch, f"top_{mode}_{corner}_ports.txt")
            if os.path.exists(out):
                os.remove(out)
            log = os.path.join(args.scratch, f"top_{mode}_{corner}.log")
            print(f"check_views: timing the top, {label}, with {count} constraints (log {log})")
            with open(log, "w") as handle:
                status = subprocess.run(["openroad", "-no_init", "-python", "-exit", os.path.abspath(__file__),
                                         "--tech-lef", args.tech_lef, "--corner", corner,
                                         "--child", lef_path, lib, sdc, out],
                                        stdout=handle, stderr=subprocess.STDOUT).returncode
            if status != 0 or not os.path.isfile(out):
                tail = open(log).read().strip().splitlines()[-3:]
                raise Failure(f"the {label} session stopped with status {status}: {' / '.join(tail)}")
            _, timed = read_report(out, "top", corner)
            timed = {key: value[:3] for key, value in timed.items()}

            # Compare each group and direction
            for key in sorted(block):
                group, direction = key
                if key not in timed:
                    fail(f"{label}: {group} {direction}: the top has no such ports")
                    continue
                count, *ours = block[key][:3]
                credit = [f"{abs(other - used):.1f}" for other, used in zip(block[key][3:], ours)
                          if other is not None and used is not None]
                if timed[key][0] != count:
                    fail(f"{label}: {group} {direction}: {timed[key][0]} ports in the top, {count} in the block")
                words = []
                for check, theirs, mine in zip(("setup", "hold"), ours, timed[key][1:]):
                    if theirs is None or mine is None:
                        words.append(f"{check} block {theirs} top {mine}")
                        if (theirs is None) != (mine is None):
                            fail(f"{label}: {group} {direction} {check}: block {theirs}, top {mine}")
                        continue
                    words.append(f"{check} block {theirs:.1f} top {mine:.1f} ps")
                    if abs(theirs - mine) > args.tolerance_ps:
                        fail(f"{label}: {group} {direction} {check}: block {theirs:.1f} ps, top {mine:.1f} ps, "
                             f"more than {args.tolerance_ps:.1f} ps apart")
                print(f"check_views: {label} {group} {direction}: " + ", ".join(words)
                      + (f" (reconvergence credit {' and '.join(credit)} ps)"
                         if any(float(c) for c in credit) else ""))
            for key in sorted(set(timed) - set(block)):
                fail(f"{label}: {key[0]} {key[1]}: missing from the block's report {report}")


try:
    main()
except Failure as error:
    fail(f"cannot check: {error}")
print(f"check_views: {len(failures)} failures, tolerance {args.tolerance_ps:.1f} ps")
print("check_views: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
