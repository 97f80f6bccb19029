#!/usr/bin/env -S openroad -python -exit
# Small layouts for the layout checks

import argparse
import os
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Build a good and faulty databases for one layout check")
parser.add_argument("--case", required=True, choices=("clock", "utilization", "sites"))
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
platform = os.environ.get("FLOW_HOME", "") + "/platforms/asap7"

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
tech.readLef(f"{platform}/lef/fakeram7_64x256.lef")


def tcl(design, command):
    # Catch Tcl errors here, because evalTclString returns them as plain text.
    if design.evalTclString(f"catch {{{command}}} case_message") != "0":
        sys.exit(f"make_layout_cases: error: {command}: {design.evalTclString('set case_message')}")


def write_netlist(name, ports, body):
    path = os.path.join(args.out, f"{name}.v")
    with open(path, "w") as handle:
        handle.write(f"module {name} ({', '.join(port for _, port in ports)});\n")
        for direction, port in ports:
            handle.write(f"  {direction} {port};\n")
        handle.write("\n".join(body) + "\nendmodule\n")
    return path


def repeat(signal, count):
    return "{" + ", ".join([signal] * count) + "}"


def save(design, name):
    path = os.path.join(args.out, f"{name}.odb")
    design.writeDb(path)
    print(f"make_layout_cases: wrote {path}")


def place_near(design, names, x, y):
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    for name in names:
        inst = block.findInst(name)
        inst.setLocation(int(x * units), int(y * units))
        inst.setPlacementStatus("PLACED")


# Clock tree: a core domain, a divided domain, and one late sink in the faulty copy
if args.case == "clock":
    body = ["  wire phase;", "  wire cfg_clk;"]
    body.append("  DFFHQNx1_ASAP7_75t_L phase_reg (.CLK(clk), .D(phase), .QN(phase));")
    body.append("  ICGx2_ASAP7_75t_L divider_gate (.CLK(clk), .ENA(phase), .SE(scan_en), .GCLK(cfg_clk));")
    for index in range(8):
        body.append(f"  DFFHQNx1_ASAP7_75t_L core{index}_reg (.CLK(clk), .D(data), .QN());")
    for index in range(4):
        body.append(f"  DFFHQNx1_ASAP7_75t_L config{index}_reg (.CLK(cfg_clk), .D(data), .QN());")
    netlist = write_netlist("clock_case", [("input", "clk"), ("input", "scan_en"), ("input", "data")], body)
    with open(os.path.join(args.out, "clock_case.sdc"), "w") as handle:
        handle.write("create_clock -name clk -period 1000 [get_ports clk]\n")
        handle.write("create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} "
                     "[get_pins divider_gate/GCLK]\n")
        handle.write("set_case_analysis 0 [get_ports scan_en]\n")
    design = Design(tech)
    design.readVerilog(netlist)
    design.link("clock_case")
    tcl(design, "initialize_floorplan -site asap7sc7p5t -die_area {0 0 20 20} -core_area {2.16 2.16 17.84 17.84}")
    tcl(design, f"source {platform}/openRoad/make_tracks.tcl")
    tcl(design, "place_pins -hor_layers M4 -ver_layers M5")
    block = design.getBlock()
    place_near(design, [inst.getName() for inst in block.getInsts()], 4.0, 4.0)
    tcl(design, "detailed_placement")
    save(design, "clock_good")

    # Hang one core register behind a string of small buffers
    master = design.getDb().findMaster("BUFx2_ASAP7_75t_L")
    sink = block.findInst("core7_reg").findITerm("CLK")
    sink.disconnect()
    net = block.findNet("clk")
    for index in range(12):
        buffer = odb.dbInst.create(block, master, f"late_buffer{index}")
        buffer.findITerm("A").connect(net)
        net = odb.dbNet.create(block, f"late_clk{index}")
        buffer.findITerm("Y").connect(net)
    sink.connect(net)
    place_near(design, [f"late_buffer{index}" for index in range(12)], 12.0, 12.0)
    tcl(design, "detailed_placement")
    save(design, "clock_late_sink")

# Utilization and threshold flavours: 54% and 25% SLVT, then 60%, then 50% SLVT
elif args.case == "utilization":
    body = ["  wire [255:0] read_data;"]
    body.append(f"  fakeram7_64x256 bank (.clk(clk), .ce_in(data), .we_in(data), .addr_in({repeat('data', 6)}), "
                f".wd_in({repeat('data', 256)}), .rd_out(read_data));")
    for index in range(40):
        flavour = "SL" if index % 4 == 0 else "L"
        body.append(f"  INVx1_ASAP7_75t_{flavour} inverter{index} (.A(read_data[{index}]), .Y());")
    netlist = write_netlist("utilization_case", [("input", "clk"), ("input", "data")], body)
    design = Design(tech)
    design.readVerilog(netlist)
    design.link("utilization_case")
    tcl(design, "initialize_floorplan -site asap7sc7p5t -utilization 54 -aspect_ratio 1 -core_space 2")
    save(design, "utilization_good")
    tcl(design, "initialize_floorplan -site asap7sc7p5t -utilization 60 -aspect_ratio 1 -core_space 2")
    save(design, "utilization_dense")
    tcl(design, "initialize_floorplan -site asap7sc7p5t -utilization 54 -aspect_ratio 1 -core_space 2")
    slvt = design.getDb().findMaster("INVx1_ASAP7_75t_SL")
    for index in range(1, 40, 4):
        design.getBlock().findInst(f"inverter{index}").swapMaster(slvt)
    save(design, "utilization_slvt")

# Staging registers beside an SRAM's data pins, then one moved and one far away
else:
    bits = 256
    body = ["  wire [255:0] read_data;", "  wire [255:0] write_data;"]
    body.append("  fakeram7_64x256 \\u_unit0.u_bank_even.u_macro  (.clk(clk), .ce_in(data), .we_in(data), "
                f".addr_in({repeat('data', 6)}), .wd_in(write_data), .rd_out(read_data));")
    for bit in range(bits):
        body.append(f"  wire stage{bit};")
        body.append(f"  DFFHQNx1_ASAP7_75t_L \\u_unit0.rd_stage[{bit}]_reg  (.CLK(clk), .D(read_data[{bit}]), .QN(stage{bit}));")
        body.append(f"  DFFHQNx1_ASAP7_75t_L \\u_unit0.wr_back[{bit}]_reg  (.CLK(clk), .D(stage{bit}), .QN(write_data[{bit}]));")
    netlist = write_netlist("sites_case", [("input", "clk"), ("input", "data")], body)
    design = Design(tech)
    design.readVerilog(netlist)
    design.link("sites_case")
    tcl(design, "initialize_floorplan -site asap7sc7p5t -die_area {0 0 110 60} -core_area {2.16 2.16 107.84 57.84}")
    tcl(design, f"source {platform}/openRoad/make_tracks.tcl")
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    macro.setLocation(int(60.048 * units), int(2.16 * units))
    macro.setOrient("R0")
    macro.setPlacementStatus("FIRM")
    tcl(design, "place_pins -hor_layers M4 -ver_layers M5")
    tcl(design, "cut_rows -halo_width_x 1 -halo_width_y 1")

    # Start each register level with its SRAM pin, then legalize
    for bit in range(bits):
        pin_box = macro.findITerm(f"rd_out[{bit}]").getBBox()
        y = pin_box.yMin() / units
        place_near(design, [f"u_unit0.rd_stage\\[{bit}\\]_reg"], 56.0, y)
        pin_box = macro.findITerm(f"wd_in[{bit}]").getBBox()
        place_near(design, [f"u_unit0.wr_back\\[{bit}\\]_reg"], 56.0, pin_box.yMin() / units)
    tcl(design, "detailed_placement")

    def write_sites(name):
        path = os.path.join(args.out, f"{name}.csv")
        with open(path, "w") as handle:
            handle.write("register,bank,pin,x_um,y_um,orient\n")
            for bit in range(bits):
                for kind, pin in (("rd_stage", "rd_out"), ("wr_back", "wd_in")):
                    inst = block.findInst(f"u_unit0.{kind}\\[{bit}\\]_reg")
                    x, y = inst.getLocation()
                    handle.write(f"{inst.getName()},{macro.getName()},{pin}[{bit}],{x / units:.3f},{y / units:.3f},"
                                 f"{inst.getOrient()}\n")
                    inst.setPlacementStatus("FIRM")
        print(f"make_layout_cases: wrote {path}")

    write_sites("sites_good")
    save(design, "sites_good")
    moved = block.findInst("u_unit0.rd_stage\\[3\\]_reg")
    x, y = moved.getLocation()
    moved.setPlacementStatus("PLACED")
    moved.setLocation(x - int(2.16 * units), y)
    save(design, "sites_moved")
    moved.setLocation(x, y)
    far = block.findInst("u_unit0.rd_stage\\[5\\]_reg")
    x, y = far.getLocation()
    far.setPlacementStatus("PLACED")
    far.setLocation(x - int(40.014 * units), y)
    write_sites("sites_far")
    save(design, "sites_far")
