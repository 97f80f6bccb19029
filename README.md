# Chalk-CSU

Chalk-CSU is the particle-mesh charge spreading unit of a molecular-dynamics accelerator, built as one flat ASAP7
hard macro (`chalk_csu`) for 1.0 GHz at the SS corner. Particles sorted by z arrive on a 128-bit AXI4-Stream port,
each charge is spread over its 4 x 4 x 4 stencil with cubic B-spline weights into five plane buffers of two
`fakeram7_64x256` SRAMs each, and every finished 32 x 32 plane leaves as 128 beats of 256 bits on a second
AXI4-Stream port. An AXI4-Lite port on the divided 500 MHz clock holds the grid origin, a drop control with an
automatic mode (Release 1.2), status and counters.

![Final layout](runs/chalk_csu_final.png)

The picture shows the routed and filled layout of the fourth Release 1.4 build (runs/release_1_4.rst), drawn by
scripts/layout_picture.py from its final database: the ten SRAMs in grey, the read-staging and write-back register
columns beside their data pins in orange, other flops in dark blue, other cells and the spare cells in light blue,
and the pins in red.

**Status: Release 1.4 is not signed off.** Its fourth build is the layout that `make signoff THREADS=8
SIGNOFF_FLAGS=--release` built in a clean checkout of 871d639 (its own sign-off step was stopped when it began); the
mirroring's own session of the current flow (b12d266) gave that build's placed database in four runs by hand. The
`signoff run signoff/chalk_csu.toml --record` run on it, from b13615e with its views, ended `SIGNOFF PASS chalk_csu:
29 passed; not applicable: frozen, antenna, levels, faults, record`; its views, record and picture are committed in
6c6c095. The project's own clock tree check misses its insertion, 352.8 ps against 350 ps (skew 68.9 ps within
80 ps), and stands in signoff/pending; the other six own checks pass, so the block is not signed off. A `--release`
run of 6c6c095 from a clean checkout (`make signoff THREADS=8 SIGNOFF_FLAGS=--release`, 13:57 to 17:43 UTC on
2026-12-24) built the same layout byte for byte through `6_final.odb`, with views equal to the committed ones, and
ended `SIGNOFF PASS chalk_csu: 30 passed; not applicable: frozen, antenna, levels, faults`, with rebuilt 11 of 11 and
record 24 of 24; its own checks passed six of seven, the clock tree check reading the same 352.8 ps. Release 1.2 (eecb409) is the last
signed-off layout. Release 1.3 (a4ad879 to e388a2a, views d158f95) ended `SIGNOFF PASS` but missed the 30 um
read-data net limit (33.01 um), so it was not signed off (section Release 1.3). The RTL repair of the ORIGIN
registers at a config reset and its test pass.

| Item | Release 1.2 | Release 1.3 | Release 1.4, fourth build | Source in the fourth 1.4 build |
|---|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS`, 31 checks passed | `SIGNOFF PASS`, 30 checks passed; not signed off (read-data net 33.01 um) | `SIGNOFF PASS`, 29 checks passed (record written, not compared); not signed off (own clock insertion 352.8 ps) | `--record` run at b13615e with its views |
| Power on the workload run, TT | 85.50 mW | 66.62 mW | 66.59 mW | sign-off power |
| Setup at SS, hold over all corners (sign-off slack) | +7.652 ps, +9.955 ps | +11.639 ps, +4.844 ps | +2.257 ps, +3.044 ps (FF) | sign-off slack |
| `clk` insertion and skew (own check) | 342.3 ps and 71.9 ps | 343.7 ps and 61.2 ps | 352.8 ps and 68.9 ps | own check, clock tree |
| Clock slew at TT | | 52.1 ps | 40.2 ps | sign-off clocks |
| Static IR drop, VDD / VSS | 1.84% / 2.01% | 1.48% / 1.80% | 1.64% / 1.89% | sign-off ir |
| Final standard cells | 109,537 | 111,295 | 112,253 | stage report 6_final |
| Longest SRAM read-data net | 29.12 um | 33.01 um | 27.70 um | own check, bank register sites |

The first Release 1.4 build (65608a8, judged at 42d2d93) missed functional setup by 45.7 ps, `scan_en` setup by
104.3 ps and the port skew. The second (8a5e571, judged at 6c1e6ca) ended `SIGNOFF OPEN` with hold at FF -0.7 ps on
one scan path and 86.3 ps of clock slew at TT on three registers. The third (the second's databases through the
routed ECO, then `make handoff THREADS=8` at dfe4a02) ended `SIGNOFF PASS chalk_csu: 30 passed` at 7c3e395 with
353.7 ps of own clock insertion; its placement came from the branch of the detailed placement stage that later builds
did not repeat. Their figures and causes stay in runs/release_1_4.rst.

## Targets and results

Figures come from the fourth Release 1.4 build (runs/release_1_4.rst): its `--record` sign-off run, its
one-corner final flow reports, `make shift-hold` and `make clock-figures` on its final database, and its own checks
(run by its `make signoff`). CI figures come from the CI runs named in Open items.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz | met: setup +2.3 ps at SS (sign-off +2.257 ps, the one-corner flow report +2.3 ps), every port budget met | sign-off slack; flow report 6_final_ss |
| Shift at 200 MHz, `scan_en` within its 2.0 ns budget | met | met: shift setup and hold met at every corner; `make shift-hold` reads +17.6 ps of hold at SS and +3.0 ps at FF, no scan enable among the endpoints under 12 ps | sign-off slack; reports 6_final_shift_hold_ss/ff |
| Hold at FF and SS | met | met: +3.0 ps at FF and +17.6 ps at SS, functional and shift | sign-off slack; flow reports 6_final_ss/ff |
| Power on the workload run | at most 72.0 mW | 66.59 mW at TT | sign-off power and goals |
| Particle rate | max(8, 64/LANES) cycles | 15.845 cycles at LANES = 4 (ratio 0.990); exact16 16.000 | sign-off bench |
| LANES | 4 to 8, nearest the planned size | 4 (synthesis of the Release 1.1 RTL: 93,069 cells at 4, 104,288 at 8) | doc/plan.rst, Size |
| Cells | 93,069 planned at LANES = 4, ceiling 100,000 | 92,871 synthesized; 112,253 standard cells in the final layout | sign-off size; stage report 6_final |
| Bench runs | all pass | 12 of 12 runs at 4 lanes and at 8 lanes, with the config reset origin test in run 8 | sign-off bench; scripts/bench_lanes.sh 8 |
| Coverage | 90% lines and branches | pass | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | pass; one survivor, the equivalent `slot_select` inversion (see the plan) | sign-off mutants |
| Outline | 364.50 x 145.80 um, 5:2 at 54% | 53,144 um2, 54.64% start utilization (54.88% with the spare cells) | sign-off goals; own check, floorplan and chains |
| Spare cells | about 1% of the cell area, every region | 27 clusters, 1,134 cells, 123.2 um2 (1.0%); every flop within 39.4 um of a spare flop | own check, floorplan and chains |
| Scan | 16 balanced chains | 16 chains of 1,053 or 1,054 flops, 16,855 registers, every chain shifts its pattern | own check, scan shift |
| Bank registers | at planned sites, read nets at most 30 um | 5,120 of 5,120 at their sites; longest read net 27.70 um | own check, bank register sites |
| Clock insertion | 350 ps (420 ps cfg_clk) | **missed**: clk 352.8 ps (latest sink `u_unit4.sum_product[28]_reg`); cfg_clk 308.1 ps | own check, clock tree |
| Clock skew | 80 ps over every sink; port registers within 50 ps of the mean | met: clk 68.9 ps over 16,739 sinks; port registers within 27.0 ps of the mean at SS, 32.9 ps at FF; cfg_clk 6.0 ps | own check, clock tree; sign-off clocks |
| Clock slew | 60 ps at TT | met: 40.2 ps at `u_unit3.data_read[0]_reg`, no pin over | sign-off clocks |
| Data slew | Liberty and SDC limits | no pin over in either mode | sign-off electrical |
| SLVT share | at most 35% | 1.8% of cells (1,989) | own check, utilization and SLVT share |
| Static IR drop | 3% per rail | VDD 1.64%, VSS 1.89% | sign-off ir |
| Hand-off views | match the final database | committed views of the build (6c6c095); each interface group's slack at a small top within the check's 5 ps of the block's; `s_axil` input hold in the models +31.9 ps at SS and +8.9 ps at FF | sign-off rebuilt; own check, hand-off views |
| Repeatable layout | the same layout on every build | repeated in the one full build made since the fix: the release build of 871d639 mirrored one flop fewer in the placement stage than the second build and a clean build of 1d9440f; the mirroring now runs in a session of its own (b12d266), which gave the fourth build's placed database in four runs of four by hand, and the `--release` run of 6c6c095, the first full build with it, equals the fourth build byte for byte through `6_final.odb` | md5 of the databases (runs/release_1_4.rst, runs/repeat_placement.rst) |

## Test command

```
make ci
```

It runs the model self-test and then four lanes side by side, which share the machine's 15 cores:

| Lane | Cores | Steps, in order |
|---|---|---|
| Flow | 8 | the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database and the floorplan and scan target check |
| Coverage | 2 | `signoff run signoff/chalk_csu.toml --only lock,design,coverage` |
| Mutants | 3 | `signoff run signoff/chalk_csu.toml --only mutants` |
| Bench | 2, then 4 | the bench at eight lanes, the fault runs of the project's own checks, then `signoff run signoff/chalk_csu.toml --only bench,placement,goals -D stage=3_place` on the bench lane's and the coverage lane's cores |

The outline goal is read off the placed database, and goals are judged only in a run that also measures their
figures, so the bench, placement and goals checks share one run. That run starts once the flow has written
build/pnr/3_place.odb and coverage is done, while the flow's own checks go on; its bench build is a C++ compile split
into as many parts as the run has jobs, but one part, the bench's test program, takes most of its ten minutes
(see Open items). Coverage and mutants need only the sources. They run as two
sign-off runs, because in one run the mutant runs wait for the coverage build. Each step writes its log to
build/ci/steps. When all lanes are done, the logs are printed in step order, then a line for each step with its
result, its time and when it ended, and `ci: N passed, N failed` at the end. A step that fails or leaves no result
fails CI. `.ci/run` installs what is missing and calls it.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make model` (the Murphi models, outside
CI), `make shift-hold` (shift-mode hold of the final database, one corner a session, outside the default build),
`make clock-figures` (the clock table of the integration notes, from the final database at SS), and
`make signoff` (from a clean checkout: the full flow of the current RTL, the hand-off views, then the full sign-off run
and the project's own checks; it takes about two and a half hours; `SIGNOFF_FLAGS=--release` makes its sign-off run
judge the release bars).

## Tools

The flow uses the machine image's tools where they lie: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the installed sign-off
command `signoff`, which judges every result and is part of the project's required tools. Rumur (Debian package
`rumur`) runs the protocol models.

## Hand-off views

`make handoff` builds the views for chip integration from the final database, build/pnr/6_final.odb, the end of the
full flow of the current RTL (`make signoff` calls it). They lie in build/pnr/views:

| View | File | Made by |
|---|---|---|
| Layout | build/pnr/6_final.gds (kit cells as instances, SRAMs as black boxes) | flow/stream.py |
| Abstract | chalk_csu.lef: outline, signal pins on their edges and layers, VDD and VSS as pins on the M8 and M9 straps, obstructions on M1 to M7 with a window at each pin | flow/lef_abstract.py (a generator) from write_abstract_lef |
| Netlist | chalk_csu.v, and chalk_csu_pwr.v with supply pins for the chip's LVS, both without fill, taps and decap | flow/finish.tcl |
| Parasitics | chalk_csu_ss.spef, chalk_csu_ff.spef (one extraction; the kit has one rule set) | flow/finish.tcl |
| Timing models | chalk_csu_ss.lib, chalk_csu_ff.lib (functional), chalk_csu_shift_ss.lib, chalk_csu_shift_ff.lib (scan shift), each with a min library *_min.lib for `read_liberty -min` | flow/views.tcl, flow/model_arcs.tcl |
| Constraints | chalk_csu_func.sdc, chalk_csu_shift.sdc, stand-alone (port budgets count from a named register's clock pin) | flow/finish.tcl, flow/views.tcl |

The models carry the block's derated boundary timing at the pins, with the clock insertion inside the
clock-to-output and the setup and hold arcs: the late arrivals in the model, the early ones in its min library. The
divided clock has no pin of its own; its ports are timed from `clk`, and the chip's constraints say which edge
captures them (every other edge for `cfg_clk`). The small text views (LEF, Liberty, SDC) are committed in views/ from
a closing run's build (`make copy-views`), and sign-off's `rebuilt` check compares them with the ones just built.
`scripts/check_views.py`, one of the own checks, places the macro in a small top, times it with the models and the
SDCs' budgets, and compares each interface group's worst setup and hold slack with the block's own final reports
(build/pnr/reports/6_final_CORNER_ports.txt).

The bank register placement, flow/place_registers.py, runs on any database whose SRAMs are placed and whose bank
registers are scan flops (after flow/scan_swap.py), the way flow/backend.mk's stage 3_2 calls it:

```
openroad -python -exit flow/place_registers.py IN.odb OUT.odb SITES.csv
```

It fixes the read-staging and write-back registers of every bank at their sites beside the bank's data pins, writes
OUT.odb, and writes the plan, one register a line with its bank, pin, site and orientation, to SITES.csv, which the
bank register check reads.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: how to place, clock, supply, reset and scan the macro in a chip
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/protocol_models.rst`: the two Murphi models
- `runs/`: the runs table and a record of each run that decided something

## Release 1.4

Release 1.4 mends one RTL fault and times the scan enable, in one new layout of the whole flow.

ORIGIN at a config reset. The config reset is registered once, so it clears the ORIGIN registers at the `cfg_clk`
edge after the one that first samples `cfg_rst_n` low, two `clk` edges later. The origin outputs used to be masked
by the registered reset, which hid the value held before the reset from a frame opened in those two core cycles, so
such a frame took origin 0. `csr_axil` now takes an ORIGIN write only while the unregistered `cfg_rst_n` is high, so a
write accepted at the edge that first samples the reset never reaches the registers, and the mask is gone. The other
masks by the registered reset were checked for the same fault: AUTO_DROP is specified to act as 0 from the first
core cycle of the registered reset, the DROP pulse's mask hides only a write at that edge, and the ready and valid
masks are specified. The bench test `config_reset_origin` (run 8) opens a frame at every `clk` edge from Rl-1 to Rl+3
of a config reset, with and without an ORIGIN_Z write accepted at Rl; it fails on the RTL of d0c8fda at 4 and 8 lanes
(`frame opened at Rl+1, no write at Rl: first plane 031, expected 02e`) and passes on the repaired RTL, where all 12
runs pass at 4 and 8 lanes. The reference model gives the rule (`origin_after_config_reset`, with a self-test).

Scan enable. The shift constraints leave `scan_en` free, so every path from it to a scan enable and to a clock
gate's test enable is timed at 5 ns against its 2.0 ns budget, setup and hold, at SS and FF, and the shift models
carry its arcs. The functional constraints hold it at 0 for capture. Detailed placement builds the enable a buffer
tree of its own by location (flow/scan_enable_tree.tcl: at most 24 scan enables within 30 um a leaf, four children a
buffer above, six stages) and then repairs it in the shift mode with 300 ps of margin. On the fourth build's layout
sign-off meets the shift mode's setup and hold at every corner, and `make shift-hold` lists no scan enable among the
shift-mode endpoints under 12 ps of hold at SS or FF.

The layout. The first build, placed like Release 1.3, got a worse clock tree: registers of the output buffer left
on upper nets of the beat gate's subtree spread its registers, the balancing left no delay ahead of the gate, and the
gate's enable check from `m_grid_tready`, the output buffer's outputs, port skew and clock slew missed; the
`scan_en` tree built by `repair_design` took about 3.0 ns routed. The second build changes the back end only:
placement builds `scan_en` a buffer tree by location (six stages; shift setup and hold from `scan_en` now met), the
tree stage moves every register on an upper tree net among leaf buffers to the nearest leaf within 20 um, gives the
east column of gates ICGx5, no longer trims every group when every group has a delay cell, runs the balancing after
its setup repair in a session of its own, and copies the late enable logic of gates that stand far from it beside
the gate (the beat and select gates, four cells each). Its tree stage balanced to 43.5 ps of skew, and the final
layout meets every setup and output budget. The bank register read nets meet their 30 um (27.19 um). It missed hold
at FF by 0.7 ps on a scan input whose register the clock sink stage had moved after routing, and the clock slew at
TT on three registers that the tree builder had left 32 to 41 um from their leaf buffer. The third build changes
the stages after the routed ECO only: the clock sink stage also moves each register whose clock pin is over 55 ps
of slew at TT on the extracted parasitics to the nearest leaf buffer of its own branch (three registers moved), and
every electrical round puts a delay cell ahead of each register endpoint under 3 ps of hold in the functional mode at
SS, TT or FF whose setup slack is 60 ps or more (17 scan inputs in the first round after the sink stage, none in the
next). Sign-off then passes every check; the own clock tree check reads 353.7 ps of insertion at unit 1's odd-bank
read-staging registers, which the balancing brought up to the tree's latest sink on placement estimates (345.8 ps
late) before routing added 8 ps. The fourth build is the same flow from a clean checkout of 871d639, on the other
branch of the placement stage: its clock sink stage moved seven registers (four on upper nets, three over 55 ps of
slew), its first electrical round after that put in eight delay cells for hold, and sign-off passes every check. Its
own clock tree check reads 352.8 ps at `u_unit4.sum_product[28]_reg`, where the tree stage's balancing had left
343.5 ps of late insertion on placement estimates.

## Release 1.3

Release 1.3 respins the base layers from the current RTL with one aim, lower power, and with what a production
block carries into its next release: a flow that gives the same layout each time it runs, and spare cells, so that
the next fix can change the metal layers only.

Power. The plan (section Power) splits the 85.50 mW of Release 1.2 by class and unit. The SRAMs took 68% of it, and
their clock pins alone 26.90 mW, because the kit's SRAM model charges 1.345 pJ on every clock edge whether the chip
enable is high or not. A bank's chip enable is high in 29.8% of the workload's cycles, so each SRAM's clock now passes
through a clock gate of its own (`sram_64x256`), enabled by the registered chip enable and opened by `scan_en` in
shift. The estimate before building was 18.9 mW. The release build measured 66.615 mW against 85.498 mW, with the
SRAMs 18.87 mW lower (58.35 to 39.48 mW), the clock tree 0.12 mW lower (8.39 to 8.27 mW), the flops and the
combinational cells within 0.13 mW, and leakage 1.53 mW as before (sign-off power of both builds; runs/release_1_3.rst
has the table). That saving comes from what the SRAM model charges
for an idle clock edge; a real memory gated by its chip enable draws much less on such an edge, so it would save
less. The change is not visible at the ports or registers, and the bench, coverage and mutants pass on it as they
stand. The design review rows P1 and P2 (doc/design_review.rst) cover it.

Spare cells. 27 clusters of 42 cells each (two scan flops, inverters, a buffer, delay cells, NAND, NOR, AND, OR,
AND-OR and OR-AND gates, XOR, XNOR, a majority gate, a full and a half adder, and their tie cells), 1.0% of the
synthesized cell area, stand in the west strip (4), beside each bank (2 per unit), in the middle band (10) and in the
east strip (3). They are placed and fixed before global placement by flow/spare_cells.py, named
`spare_<region>_<cluster>_<kind>_<n>`, listed in build/pnr/spare_cells.csv, and every flop lies within 50 um of a
spare flop (the floorplan check measures it). Inputs are tied low and outputs open; spare flops are off the tree and
off the chains until an ECO uses one. The plan (section Spare cells) and the integration notes (section Spare cells)
say how an ECO hangs a spare flop on a leaf of its tree and joins it to a chain.

A flow that repeats. The branch between builds was decided in the detailed placement stage: OpenROAD's mirroring
step chose another flop on equal input after the multi-threaded repair before it. That stage now runs on one thread,
and since b12d266 the mirroring runs in a session of its own, because on one thread it still split once in Release 1.4.
runs/repeat_placement.rst gives the runs on equal input, and runs/release_1_3.rst the three builds from an empty
folder that are equal byte for byte through the clock tree stage.

Shift-mode timing. OpenROAD gave the shift mode's `cfg_clk` no source latency because of a condition on the kit
Liberty's clock gate arcs: with SE held at 1 it disables the gate's only rising arc. Sign-off reads the library
without that condition. Sessions run with MENDED_GATES read it the same way, and `make shift-hold` then reports the
shift mode on the final database one corner a session; on the Release 1.2 database it agreed with sign-off at every
endpoint (worst hold +10.0 ps at FF). The build's own hold repair times the shift paths in the functional mode with
the scan enable free, which on that database gave every endpoint the same hold as the shift mode or less.

Clock sinks. A trial of the change failed sign-off's clock slew on one register that the tree builder had left 77.6 um out on an
upper tree net. The clock sink stage (flow/clock_sinks.tcl) moves such registers after routing to the nearest leaf
buffer's net and routes the two nets again.

## Release 1.2

Release 1.2 added CONTROL.AUTO_DROP (bit 1): while it is set, an out-of-order particle is dropped at once instead of
holding the particle stream until software writes DROP. The change reached the Release 1.1 layout as a functional ECO
(eco/ of that commit), with a `[frozen]` section holding the layout to its start. Its release commit is eecb409. To
rebuild it, check that commit out into a fresh clone with an empty build folder and run
`make signoff THREADS=8 SIGNOFF_FLAGS=--release`, which rebuilds the Release 1.1 start from commit e8c6139, applies the
ECO and signs the result off. A clean build of eecb409 on 2026-12-22 (190 min) ended
`SIGNOFF PASS chalk_csu: 31 passed; not applicable: antenna, levels, faults`, with rebuilt 11 of 11 and record 24 of
24, the own checks passed seven of seven (`clk` 342.3 ps and 71.9 ps, `cfg_clk` 281.2 ps and 7.0 ps), the rebuilt
start's GDS, netlist and power netlist checksums equal to the Release 1.1 record, frozen 14/0/0/0/39, setup
+7.652 ps, hold +9.955 ps, power 85.498 mW and IR drop 2.009%; its routed-hold stage added nothing. The build recorded
in runs/release_1_2.rst is the earlier one of cf1cbbf, judged with the views of the later commit ce5f951. The
Release 1.3 flow takes the ECO path and the `[frozen]` section out of the default build.

## Release 1.1

Release 1.1 (runs/signoff_release_1_1.rst, views of 54158b7) brought the fourth clock tree, the ECO's electrical rounds
and hold aim, and CI in four lanes; its `--release` run ended `SIGNOFF PASS chalk_csu: 30 passed` (setup +7.652 ps,
hold +9.955 ps). Its last commit, e8c6139, rebuilds it with `make gds` in a fresh clone, and the Release 1.2 flow
did so as its start, with the recorded GDS, netlist and power netlist checksums.

## Release 1.0

Release 1.0 (runs/signoff_closing_run.rst, views of ed63d0b) was not signed off: its `--release` run ended
`SIGNOFF FAIL chalk_csu (not signed off): 29 passed; failed: electrical` on two data slew pins at SS, and its own clock
tree check failed on `clk` insertion (398.4 ps against 350 ps). It repeated exactly from a clean checkout of 2af78b5
(runs/signoff_repeat.rst).

## Open items

The one miss of the fourth Release 1.4 build stands in signoff/pending with its figure; runs/release_1_4.rst gives
the cause.

- Clock insertion (own check): 352.8 ps at the latest sink, `u_unit4.sum_product[28]_reg`, against 350 ps; skew
  68.9 ps is within its 80 ps. The balancing brings every group up to the tree's latest sink on placement estimates
  (343.5 ps late in the fourth build, 345.8 ps in the third, with many groups within 2 ps of it), and routing adds up
  to 9 ps. Four Release 1.4 builds missed it (387.5, 359.2, 353.7 and 352.8 ps); Release 1.3 met it with 343.7 ps.
  A trial on the third build that took the delay cell out ahead of the seven groups over 346 ps after routing met it
  (344.3 ps) but moved the mean arrival, from which the port budgets count, about 3 ps earlier, so the `m_grid_*`
  outputs missed setup by 0.9 ps (runs/release_1_4.rst); it is not in the flow.
- Repeatable layout: from one stitched database the one-thread placement stage mirrored 32,009 flops in the second
  build and in a clean build of 1d9440f, but 32,008 in the release build of 871d639 (the fourth build) and in four
  runs by hand (runs/repeat_placement.rst). Since b12d266 the mirroring runs in a session of its own on the
  legalized database, which gave the fourth build's `3_place.odb` in four runs out of four. The fourth build itself
  ran the one-session stage of 871d639; the `--release` run of 6c6c095 is the first full build of the current flow,
  and its databases from `3_place.odb` through `6_final.odb` equal the fourth build's byte for byte (md5). That is
  one more repeat, not a proof that the stage always repeats.
- The electrical rounds time hold in the functional mode only. The shift mode's own paths from `scan_en` are port
  paths, which `make shift-hold` reports on the final database and no stage after placement repairs.
- In one session, the tree stage's balancing after its setup repair stopped twice with OpenROAD's EST-0104
  (inconsistent parasitics state) on trial placements and ran through on a third; its cause was not found. The
  balancing now runs in a session of its own, which ran through in the three runs made since.
- The enable copies are placed where the gate stands and rely on legalization; their number (eight cells on this
  layout) is printed by the tree stage and not bounded.
- The bench's AXI4-Lite checks still allow `bvalid` and `rvalid` in the first `cfg_clk` cycle of a config reset,
  where the interface document has both low while the registered reset is asserted; only the config reset origin
  test checks `bvalid` strictly, for its own resets.
- The flow's multi-corner sessions (tree stage, routed repair, electrical rounds) set hold from `clk` into `cfg_clk`
  aside, because there the divided clock's latency mixes the corners, and no stage times those crossings one corner
  at a time. `make shift-hold` reports the shift mode on the final database, and flow/shift_hold.tcl holds procs that
  list and mend them, tried on the Release 1.2 database only, not in the build. On the fourth Release 1.4 build it
  reads +17.6 ps at SS and +3.0 ps at FF; sign-off times those crossings at each corner and passes.
- Why the tree builder leaves some registers on upper tree nets, up to 78 um from the net's driver, and some 40 um or
  more from their leaf buffer, was not found. The tree stage moves those on upper nets with a leaf within 20 um, and
  the clock sink stage those more than 50 um out on upper nets, and those over 55 ps of clock slew at TT, after
  routing.
- An SRAM clock gate that no net within reach brings 20 ps ahead of its bank registers hangs on the earliest net and
  trails its lead; the SRAM inputs' hold repair covers the difference.
- The detailed placement stage runs on one thread. The cause of the mirroring step's other choice on equal input was
  inferred from the runs (the visiting order after multi-threaded repair), not seen in OpenROAD's code.
- Power candidates examined and not built are listed in the plan (section Power): clock gates for the weight,
  particle input and sequencer pipelines (1.5 to 1.8 mW), a smaller tree and Vt recovery. The saving of the SRAM
  clock gates comes from what the kit's SRAM model charges for an idle clock edge; a real memory would save less.
- The SRAM clock gates have no test of their own beyond the bench, coverage and mutants.
- The cause of the ECO route's DRT-1231 stop (no access point on a pin whose row neighbours were unchanged) was not
  found. The routed repair works round it by moving the named cell one site and routing again, at most three tries.
- At the ports, a particle dropped by a DROP pulse at once looks the same as one dropped by AUTO_DROP, so the bench
  tells those outcomes of a swept DROP apart only by their order. A set AUTO_DROP one edge after the judging edge
  drops the held particle before any STATUS read can see it.
- CI time: 947 s, 7 of 7 steps passed, on a clean clone of 7d978aa beside the placement and tree stages of the
  release run of 6c6c095, and 1070 s on one of ea95f39 beside a routed ECO.
  The critical path is the flow to the placed database
  followed by the sign-off run of bench, placement and goals on four jobs. More jobs do not shorten the bench build,
  because one of its C++ files holds the bench's whole test program as a single coroutine, which one compiler process
  builds in about ten minutes.
- LANES = 4 is the setting nearest the planned size; LANES = 8 would exceed the specification's ceiling of 100,000
  cells (104,288 synthesized from the Release 1.1 RTL).
- One mutant survives (an inverted pointer of two equal product slots); the plan explains why no test can catch it.
- The bench is limited to twelve runs by sign-off, so several tests share a run (`+test=a,b`).
