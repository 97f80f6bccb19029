# Chalk-CSU sign-off

include = ["signoff/chalk_csu.limits.toml", "signoff/chalk_csu_$stage.toml"]
design = "design.json"

# CI judges the placed database with -D stage=3_place, which also picks the goals file of that stage
[vars]
stage = "6_final"

[files]
synth = "build/synth/chalk_csu.v"
odb = "build/pnr/$stage.odb"
gds = "build/pnr/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/chalk_csu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/chalk_csu_shift.sdc"]

# Buffer banks
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the sixteen chains are stitched by location after placement"

# Unused port bits
[[allow]]
what = "unread_input"
names = [
  "s_part_tdata[17]", "s_part_tdata[18]", "s_part_tdata[19]", "s_part_tdata[20]", "s_part_tdata[21]", "s_part_tdata[22]",
  "s_part_tdata[23]", "s_part_tdata[24]", "s_part_tdata[25]", "s_part_tdata[26]", "s_part_tdata[27]", "s_part_tdata[28]",
  "s_part_tdata[29]", "s_part_tdata[30]", "s_part_tdata[31]", "s_part_tdata[49]", "s_part_tdata[50]", "s_part_tdata[51]",
  "s_part_tdata[52]", "s_part_tdata[53]", "s_part_tdata[54]", "s_part_tdata[55]", "s_part_tdata[56]", "s_part_tdata[57]",
  "s_part_tdata[58]", "s_part_tdata[59]", "s_part_tdata[60]", "s_part_tdata[61]", "s_part_tdata[62]", "s_part_tdata[63]",
  "s_part_tdata[84]", "s_part_tdata[85]", "s_part_tdata[86]", "s_part_tdata[87]", "s_part_tdata[88]", "s_part_tdata[89]",
  "s_part_tdata[90]", "s_part_tdata[91]", "s_part_tdata[92]", "s_part_tdata[93]", "s_part_tdata[94]", "s_part_tdata[95]",
  "s_part_tdata[112]", "s_part_tdata[113]", "s_part_tdata[114]", "s_part_tdata[115]", "s_part_tdata[116]", "s_part_tdata[117]",
  "s_part_tdata[118]", "s_part_tdata[119]", "s_part_tdata[120]", "s_part_tdata[121]", "s_part_tdata[122]", "s_part_tdata[123]",
  "s_part_tdata[124]", "s_part_tdata[125]", "s_part_tdata[126]", "s_part_tdata[127]",
]
reason = "the particle beat carries x, y, z and q in bits 16:0, 48:32, 83:64 and 111:96, and the other bits are ignored"

[[allow]]
what = "unread_input"
names = [
  "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
  "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
  "s_axil_wstrb[3]",
]
reason = "no register is wider than 20 bits, so the top byte lane and data bits 31:20 are never stored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers only OKAY (0) or SLVERR (2), so bit 0 of a response is always 0"

# Supply bumps
# Bumps form an array 43.2 um wide and 36 um high, with VDD and VSS alternating
# like a checkerboard. The column pitch is eight M9 strap pitches, so every bump
# sits over a strap of its own net, and a bump feeds that strap at three
# points 6 um apart, as a 16 um pad would. The rows start 18 um inside the core.
[power]
sources.VDD = [
  ["M9", 9.56, 14.16], ["M9", 9.56, 20.16], ["M9", 9.56, 26.16],
  ["M9", 95.96, 14.16], ["M9", 95.96, 20.16], ["M9", 95.96, 26.16],
  ["M9", 182.36, 14.16], ["M9", 182.36, 20.16], ["M9", 182.36, 26.16],
  ["M9", 268.76, 14.16], ["M9", 268.76, 20.16], ["M9", 268.76, 26.16],
  ["M9", 355.16, 14.16], ["M9", 355.16, 20.16], ["M9", 355.16, 26.16],
  ["M9", 52.76, 50.16], ["M9", 52.76, 56.16], ["M9", 52.76, 62.16],
  ["M9", 139.16, 50.16], ["M9", 139.16, 56.16], ["M9", 139.16, 62.16],
  ["M9", 225.56, 50.16], ["M9", 225.56, 56.16], ["M9", 225.56, 62.16],
  ["M9", 311.96, 50.16], ["M9", 311.96, 56.16], ["M9", 311.96, 62.16],
  ["M9", 9.56, 86.16], ["M9", 9.56, 92.16], ["M9", 9.56, 98.16],
  ["M9", 95.96, 86.16], ["M9", 95.96, 92.16], ["M9", 95.96, 98.16],
  ["M9", 182.36, 86.16], ["M9", 182.36, 92.16], ["M9", 182.36, 98.16],
  ["M9", 268.76, 86.16], ["M9", 268.76, 92.16], ["M9", 268.76, 98.16],
  ["M9", 355.16, 86.16], ["M9", 355.16, 92.16], ["M9", 355.16, 98.16],
  ["M9", 52.76, 122.16], ["M9", 52.76, 128.16], ["M9", 52.76, 134.16],
  ["M9", 139.16, 122.16], ["M9", 139.16, 128.16], ["M9", 139.16, 134.16],
  ["M9", 225.56, 122.16], ["M9", 225.56, 128.16], ["M9", 225.56, 134.16],
  ["M9", 311.96, 122.16], ["M9", 311.96, 128.16], ["M9", 311.96, 134.16],
]
sources.VSS = [
  ["M9", 50.76, 14.16], ["M9", 50.76, 20.16], ["M9", 50.76, 26.16],
  ["M9", 137.16, 14.16], ["M9", 137.16, 20.16], ["M9", 137.16, 26.16],
  ["M9", 223.56, 14.16], ["M9", 223.56, 20.16], ["M9", 223.56, 26.16],
  ["M9", 309.96, 14.16], ["M9", 309.96, 20.16], ["M9", 309.96, 26.16],
  ["M9", 7.56, 50.16], ["M9", 7.56, 56.16], ["M9", 7.56, 62.16],
  ["M9", 93.96, 50.16], ["M9", 93.96, 56.16], ["M9", 93.96, 62.16],
  ["M9", 180.36, 50.16], ["M9", 180.36, 56.16], ["M9", 180.36, 62.16],
  ["M9", 266.76, 50.16], ["M9", 266.76, 56.16], ["M9", 266.76, 62.16],
  ["M9", 353.16, 50.16], ["M9", 353.16, 56.16], ["M9", 353.16, 62.16],
  ["M9", 50.76, 86.16], ["M9", 50.76, 92.16], ["M9", 50.76, 98.16],
  ["M9", 137.16, 86.16], ["M9", 137.16, 92.16], ["M9", 137.16, 98.16],
  ["M9", 223.56, 86.16], ["M9", 223.56, 92.16], ["M9", 223.56, 98.16],
  ["M9", 309.96, 86.16], ["M9", 309.96, 92.16], ["M9", 309.96, 98.16],
  ["M9", 7.56, 122.16], ["M9", 7.56, 128.16], ["M9", 7.56, 134.16],
  ["M9", 93.96, 122.16], ["M9", 93.96, 128.16], ["M9", 93.96, 134.16],
  ["M9", 180.36, 122.16], ["M9", 180.36, 128.16], ["M9", 180.36, 134.16],
  ["M9", 266.76, 122.16], ["M9", 266.76, 128.16], ["M9", 266.76, 134.16],
  ["M9", 353.16, 122.16], ["M9", 353.16, 128.16], ["M9", 353.16, 134.16],
]

# Hand-off views
# The committed views in views/ equal the ones just built in build/pnr/views (Liberty figures within 1%); `make
# copy-views` copies them from a closing run's build. Each model has its min library (_min.lib) with the early
# clock-to-output arcs.
[[rebuilt]]
committed = "views/chalk_csu.lef"
built = "build/pnr/views/chalk_csu.lef"

[[rebuilt]]
committed = "views/chalk_csu_ss.lib"
built = "build/pnr/views/chalk_csu_ss.lib"

[[rebuilt]]
committed = "views/chalk_csu_ss_min.lib"
built = "build/pnr/views/chalk_csu_ss_min.lib"

[[rebuilt]]
committed = "views/chalk_csu_ff.lib"
built = "build/pnr/views/chalk_csu_ff.lib"

[[rebuilt]]
committed = "views/chalk_csu_ff_min.lib"
built = "build/pnr/views/chalk_csu_ff_min.lib"

[[rebuilt]]
committed = "views/chalk_csu_shift_ss.lib"
built = "build/pnr/views/chalk_csu_shift_ss.lib"

[[rebuilt]]
committed = "views/chalk_csu_shift_ss_min.lib"
built = "build/pnr/views/chalk_csu_shift_ss_min.lib"

[[rebuilt]]
committed = "views/chalk_csu_shift_ff.lib"
built = "build/pnr/views/chalk_csu_shift_ff.lib"

[[rebuilt]]
committed = "views/chalk_csu_shift_ff_min.lib"
built = "build/pnr/views/chalk_csu_shift_ff_min.lib"

[[rebuilt]]
committed = "views/chalk_csu_func.sdc"
built = "build/pnr/views/chalk_csu_func.sdc"

[[rebuilt]]
committed = "views/chalk_csu_shift.sdc"
built = "build/pnr/views/chalk_csu_shift.sdc"
