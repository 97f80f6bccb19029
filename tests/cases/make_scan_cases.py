#!/usr/bin/env python3
# Scan chain netlists

import argparse
import os

CHAINS = 16
LENGTH = 3
PORTS = [
    ("input", 0, "clk"), ("input", 0, "rst_n"), ("input", 0, "s_part_tvalid"), ("output", 0, "s_part_tready"),
    ("input", 128, "s_part_tdata"), ("input", 0, "s_part_tlast"), ("output", 0, "m_grid_tvalid"),
    ("input", 0, "m_grid_tready"), ("output", 256, "m_grid_tdata"), ("output", 0, "m_grid_tlast"),
    ("output", 9, "m_grid_tuser"), ("input", 0, "cfg_rst_n"), ("output", 0, "cfg_phase"),
    ("input", 0, "s_axil_awvalid"), ("output", 0, "s_axil_awready"), ("input", 8, "s_axil_awaddr"),
    ("input", 0, "s_axil_wvalid"), ("output", 0, "s_axil_wready"), ("input", 32, "s_axil_wdata"),
    ("input", 4, "s_axil_wstrb"), ("output", 0, "s_axil_bvalid"), ("input", 0, "s_axil_bready"),
    ("output", 2, "s_axil_bresp"), ("input", 0, "s_axil_arvalid"), ("output", 0, "s_axil_arready"),
    ("input", 8, "s_axil_araddr"), ("output", 0, "s_axil_rvalid"), ("input", 0, "s_axil_rready"),
    ("output", 32, "s_axil_rdata"), ("output", 2, "s_axil_rresp"), ("input", 0, "scan_en"),
    ("input", 16, "scan_in"), ("output", 16, "scan_out"),
]


def netlist(fault):
    lines = [f"module chalk_csu ({', '.join(name for _, _, name in PORTS)});"]
    for direction, width, name in PORTS:
        lines.append(f"  {direction} {'[' + str(width - 1) + ':0] ' if width else ''}{name};")

    # Gate the clock of the upper eight chains
    lines.append("  wire gated_clk;")
    lines.append("  wire low;")
    lines.append("  TIELOx1_ASAP7_75t_L tie (.L(low));")
    test_enable = "low" if fault == "gate_enable" else "scan_en"
    lines.append(f"  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(low), .SE({test_enable}), .GCLK(gated_clk));")

    # Stitch each chain, with a buffer and an inverter on some links
    for chain in range(CHAINS):
        previous = f"scan_in[{chain}]"
        clock = "gated_clk" if chain >= 8 else "clk"
        for bit in range(LENGTH):
            name = f"chain{chain}_bit{bit}"
            lines.append(f"  wire {name}_qn;")
            source = previous
            if fault == "broken_stitch" and chain == 5 and bit == 2:
                source = "low"
            lines.append(f"  SDFHx1_ASAP7_75t_L {name} (.CLK({clock}), .D(rst_n), .SE(scan_en), .SI({source}), .QN({name}_qn));")
            previous = f"{name}_qn"
            if chain % 4 == 1 and bit == 0:
                lines.append(f"  wire {name}_buffered;")
                lines.append(f"  BUFx2_ASAP7_75t_L {name}_buffer (.A({previous}), .Y({name}_buffered));")
                previous = f"{name}_buffered"
            if chain % 4 == 2 and bit == 1:
                lines.append(f"  wire {name}_inverted;")
                lines.append(f"  INVx1_ASAP7_75t_L {name}_inverter (.A({previous}), .Y({name}_inverted));")
                previous = f"{name}_inverted"
        lines.append(f"  BUFx2_ASAP7_75t_L scan_out{chain}_buffer (.A({previous}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser(description="Write a stitched netlist and two faulty ones")
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
for fault in ("good", "broken_stitch", "gate_enable"):
    path = os.path.join(args.out, f"scan_{fault}.v")
    with open(path, "w") as handle:
        handle.write(f"// Scan chains, {fault.replace('_', ' ')}\n\n")
        handle.write(netlist(fault))
    print(f"make_scan_cases: wrote {path}")
