# Chalk-CSU

Chalk-CSU is the particle-mesh charge spreading unit of a molecular-dynamics accelerator, built as one flat ASAP7
hard macro (`chalk_csu`) for 1.0 GHz at the SS corner. Particles sorted by z arrive on a 128-bit AXI4-Stream port,
each charge is spread over its 4 x 4 x 4 stencil with cubic B-spline weights into five plane buffers of two
`fakeram7_64x256` SRAMs each, and every finished 32 x 32 plane leaves as 128 beats of 256 bits on a second
AXI4-Stream port. An AXI4-Lite port on the divided 500 MHz clock holds the grid origin, a drop control with an
automatic mode (Release 1.2), status and counters.

![Final layout](runs/chalk_csu_final.png)

The picture shows the routed and filled layout of the Release 1.2 build (runs/release_1_2.rst), drawn by
scripts/layout_picture.py from its final database: the ten SRAMs in grey, the read-staging and write-back register
columns beside their data pins in orange, other flops in dark blue, other cells in light blue, and the pins in red.

**Status: Release 1.2 signed off.** The one-commit build, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` of cf1cbbf
from a fresh clone with an empty build folder, and `signoff run signoff/chalk_csu.toml --release` on it (its views
committed as ce5f951) ended `SIGNOFF PASS chalk_csu: 31 passed; not applicable: antenna, levels, faults`, with
`frozen` (cells_added 14, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 39), `equiv` and `rtl` among
the passed checks, and the project's own checks passed seven of seven (runs/release_1_2.rst). The Release 1.1 start
that it rebuilt from commit e8c6139 came out with the Release 1.1 record's GDS, netlist and power netlist checksums.
Release 1.1 was signed off on its own build (runs/signoff_release_1_1.rst); Release 1.0 was not (two data slew pins at
SS, runs/signoff_closing_run.rst).

| Item | Release 1.0 | Release 1.1 | Release 1.2 | Source in the 1.2 build |
|---|---|---|---|---|
| Sign-off verdict (`--release`) | SIGNOFF FAIL, electrical (2 slew pins) | `SIGNOFF PASS`, 30 checks passed | `SIGNOFF PASS`, 31 checks passed | release run |
| `clk` insertion and skew, final database (own check) | 398.4 ps and 76.6 ps | 342.3 ps and 71.9 ps | 342.3 ps and 71.9 ps | own check, clock tree |
| Data pins over the slew limit | 2 at SS | 0 at SS, TT and FF | 0 at SS, TT and FF | sign-off electrical |
| Setup at SS, hold over all corners (sign-off slack) | +8.863 ps, +1.231 ps | +7.652 ps, +9.955 ps | +7.652 ps, +9.955 ps | sign-off slack |
| AXI4-Lite input hold in the models, SS / FF | -15.3 / -17.2 ps | +25.7 / +6.5 ps | +28.4 / +7.6 ps | own check, hand-off views (top) |
| Cells after the ECO | 109,779 | 109,523 | 109,537 | stage report 6_final |
| CI (.ci/run on a clean clone) | 2256 s, steps one after another | 1523 s in four lanes | 1101 s in four lanes (9233259) | see Open items |

## Targets and results

Figures come from the Release 1.2 build of cf1cbbf (runs/release_1_2.rst): its `--release` sign-off run, its
one-corner final flow reports and the own checks of its make.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz | setup slack +7.652 ps at SS (+7.7 ps in the flow's report) | sign-off slack; flow report 6_final_ss |
| Hold at FF and SS | met | hold slack +9.955 ps over all modes and corners; +17.5 ps at SS and +10.0 ps at FF in func | sign-off slack; flow reports 6_final_ss and 6_final_ff |
| Particle rate | max(8, 64/LANES) cycles | 15.845 cycles at LANES = 4 (ratio 0.990); exact16 16.000 | sign-off bench |
| LANES | 4 to 8, nearest the planned size | 4 (synthesis of the Release 1.1 RTL: 93,069 cells at 4, 104,288 at 8) | doc/plan.rst, Size |
| Cells | 93,069 planned at LANES = 4 (the plan, Size), ceiling 100,000 | 92,626 synthesized from the Release 1.2 RTL; 109,537 standard cells after the ECO | sign-off size; stage report 6_final |
| Bench runs | all pass | 12 of 12 runs (27 tests), and 12 of 12 at 8 lanes in CI | sign-off bench; scripts/bench_lanes.sh 8 |
| Coverage | 90% lines and branches | pass: lines 746 of 746, branches 245 of 245 | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | pass: 30 of 30 caught, control 19 of 20; one survivor, the equivalent `slot_select` inversion (see the plan) | sign-off mutants |
| Outline | 364.50 x 145.80 um, 5:2 at 54% | 53,144 um2, 54.66% start utilization | sign-off goals; own check, floorplan and chains |
| Scan | 16 balanced chains | 16 chains of 1,053 or 1,054 flops, 16,855 registers, every chain shifts its pattern | own check, scan shift |
| Bank registers | at planned sites, read nets at most 30 um | 5,120 of 5,120 at their sites; longest read net 29.12 um | own check, bank register sites |
| Clock insertion | 350 ps (420 ps cfg_clk) | clk 342.3 ps (latest sink), cfg_clk 281.2 ps | own check, clock tree |
| Clock skew | 80 ps over every sink | clk 71.9 ps over 16,739 sinks, cfg_clk 7.0 ps over 126 | own check, clock tree |
| Clock slew | 60 ps at TT | 44.1 ps at TT, no clock pin over | sign-off clocks |
| Data slew | Liberty and SDC limits | no pin over at SS, TT or FF in either mode | sign-off electrical (13 of 13 items) |
| SLVT share | at most 35% | 1.7% of cells (1,894 of 109,537) | own check, utilization and SLVT share |
| Static IR drop | 3% per rail | VDD 1.84%, VSS 2.01% | sign-off ir |
| Hand-off views | match the final database | 11 of 11 committed views equal the rebuilt ones; each interface group's slack at a small top within 1.6 ps of the block's; `s_axil` input hold in the models +28.4 ps at SS and +7.6 ps at FF | sign-off rebuilt; own check, hand-off views |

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
CI), `make signoff` (from a clean checkout: Release 1.1's layout rebuilt from its commit, the functional ECO of Release
1.2 on it, the hand-off views, then the full sign-off run and the project's own checks; it takes hours;
`SIGNOFF_FLAGS=--release` makes its sign-off run judge the release bars).

## Tools

The flow uses the machine image's tools where they lie: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the installed sign-off
command `signoff`, which judges every result and is part of the project's required tools. Rumur (Debian package
`rumur`) runs the protocol models.

## Hand-off views

`make handoff` builds the views for chip integration from the final database, build/pnr/6_final.odb (`make signoff`
calls it), which is the Release 1.1 layout with the functional ECO of Release 1.2 (`make FINAL_FROM=flow handoff`
would finish the full flow of the current RTL instead, which has not been run). They lie in build/pnr/views:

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

## Release 1.2

Release 1.2 adds CONTROL.AUTO_DROP (bit 1). While it is set, an out-of-order particle is dropped at once, as a DROP
would drop it, instead of holding the particle stream until software writes DROP. With it at 0 the block behaves as in
Release 1.1. The interface document gives the register, the throughput of a dropped particle and the outcome wherever
the setting meets DROP, a particle's judging edge or a reset. Ten new bench tests cover those cases in mid-traffic, and
each was seen to fail on the Release 1.1 RTL (Bench cases, AUTO_DROP tests). The plan was reviewed again for the change,
and its seven findings are in doc/design_review.rst with the test or run that covers each.

The change reaches the Release 1.1 layout as a functional ECO (the plan, Release 1.2 ECO). `make` unpacks commit
e8c6139, the last of Release 1.1, into build/release_1_1/src, builds its final database and GDS there with that
commit's RTL and scripts, and compares the GDS, netlist and power netlist with the sums of the Release 1.1 record
(eco/release_1_1.sha256, result in build/release_1_1/checksums.txt). eco/auto_drop.tcl and eco/fast_hold.tcl then
add the register and its gates in free sites beside their loads, mend hold at SS and then at FF on the three branches
that carry only new paths, and route the changed nets globally. The Release 1.1 ECO's detailed route and electrical
rounds follow. A last stage, eco/routed_hold.tcl, extracts the routed ECO, times every endpoint at FF and gives any
endpoint under 3 ps of hold slack a delay cell in a free site beside its pin, which is then routed and checked the same
way. rtl/ holds the changed RTL, which synthesis, the `equiv` and `rtl` checks and CI's flow read, and the sign-off
configuration holds the final layout to its start with a `[frozen]` section.

The Release 1.2 build (runs/release_1_2.rst), `make signoff THREADS=8 SIGNOFF_FLAGS=--release` of cf1cbbf in a fresh
clone, with views ce5f951:

| Item | Release 1.2 build of cf1cbbf | Source |
|---|---|---|
| Sign-off verdict (`--release`) | `SIGNOFF PASS chalk_csu: 31 passed; not applicable: antenna, levels, faults` | release run |
| cells_added, cells_removed, cells_resized, cells_moved, nets_rerouted | 14, 0, 0, 0, 39 | sign-off frozen (7 of 7) |
| Start against the Release 1.1 record | GDS, netlist and power netlist checksums equal; tree 323.1 and 32.4 ps, global route 347.2 and 43.3 ps, 368 ECO hold buffers, 109,523 cells, as recorded | build/release_1_1/checksums.txt; the start's stage reports |
| New cells | `u_csr.auto_drop_enable_reg` (SDFHx1), eleven gates, two HB2xp67 on its scan link | ECO log |
| Fill | 25 fill cells removed for the new cells (24 with the register, its gates and the SS delay cell, 1 for the FF delay cell); the rest of their gaps filled again | ECO log |
| ECO route | no violation on the first try, 10 min 46 s of detailed routing | ECO route |
| Pins over a slew, capacitance or fanout limit | 0 at SS, TT and FF in both modes, first round | ECO electrical |
| Routed-hold stage | worst hold +10.0 ps at FF on the routed ECO's extraction, no endpoint under 3 ps, no cell added | eco_4_hold.log |
| Setup at SS, hold over all corners (sign-off slack) | +7.652 ps, +9.955 ps (Release 1.1 +7.652 ps, +9.955 ps) | sign-off slack (36 of 36) |
| One-corner final reports | setup +7.7 ps at SS, hold +17.5 ps at SS and +10.0 ps at FF | flow reports 6_final_ss, 6_final_ff |
| Hold on the new branches, placement estimates | scan link +26.2 ps at SS and +12.4 ps at FF after the delay cells, OA21 inputs +20.3 ps or more | ECO log |
| Clock tree | `clk` 342.3 ps and 71.9 ps over 16,739 sinks, `cfg_clk` 281.2 ps and 7.0 ps over 126 | own check, clock tree |
| Scan | chain 7 lengthened to 1,054, 16 chains of 1,053 or 1,054 flops, 16,855 registers | own check, scan shift |
| Cells | 109,537 standard cells (Release 1.1 109,523); synthesis of the changed RTL 92,626 | stage report 6_final; sign-off size |
| Power, IR drop | 85.50 mW at TT on the workload; VDD 1.84%, VSS 2.01% | sign-off power, ir |
| Own checks | 7 of 7 passed | own checks in the make |

One slip in the build: the routed-hold stage listed no cell, but its make recipe tested the list for a size above
zero and the empty list held one newline, so the route and the electrical round ran again on the unchanged database
(5 min 22 s of detailed routing, no violation, no pin over a limit). 623613d mends the test; the figures above are
cf1cbbf's build as it stands.

Before it, the stage was tried on a build whose start took the other branch of the flow's nondeterminism: there it
found the one scan link under 3 ps (-0.8 ps), mended it with one HB1xp67 (+15.0 ps on the routed extraction), and a
`--release` run on that build ended `SIGNOFF PASS chalk_csu: 31 passed` with hold +8.373 ps and frozen
cells_added 15, nets_rerouted 40 (runs/release_1_2.rst, Test of the routed-hold stage). That build is joined from two
commits and is not the release.

The first one-commit build, of 0285b40 (views 07655cf), had no such stage. Its start took the other branch, and its
`--release` run ended `SIGNOFF FAIL chalk_csu (not signed off): 30 passed; failed: slack` on one scan link of the start,
`u_grid_out.gather[18]_reg/QN` to `u_unit4.cleared[117]_reg/SI`, 0.77 ps short of hold at FF in both modes
(runs/release_1_2.rst, Build of 0285b40). The two ECO trials on the Release 1.1 build before it are in
runs/eco_release_1_2.rst.

## Release 1.1

Release 1.1 (runs/signoff_release_1_1.rst, views of 54158b7) brought the fourth clock tree, the ECO's electrical rounds
and hold aim, and CI in four lanes; its `--release` run ended `SIGNOFF PASS chalk_csu: 30 passed` (setup +7.652 ps,
hold +9.955 ps). Its release build was joined from 99382f2 (to the routed database) and 6d0be8d (the ECO on). The
start of the Release 1.2 build is a one-commit build of its last commit, e8c6139, and repeated its GDS, netlist and
power netlist checksums.

## Release 1.0

Release 1.0 (runs/signoff_closing_run.rst, views of ed63d0b) was not signed off: its `--release` run ended
`SIGNOFF FAIL chalk_csu (not signed off): 29 passed; failed: electrical` on two data slew pins at SS, and its own clock
tree check failed on `clk` insertion (398.4 ps against 350 ps). It repeated exactly from a clean checkout of 2af78b5
(runs/signoff_repeat.rst).

## Open items

- The routed-hold stage mends misses of the rebuilt start, not of the change, so any cell it adds is an exception to
  "repair only what the change breaks". In the Release 1.2 build it added nothing. It was exercised only on the test
  build (one HB1xp67 on `u_unit4.cleared[117]_reg/SI`, two nets rerouted) and on the rebuilt start's own final
  database; its skip of the route when nothing is added (623613d) was tried on the release build's `eco_3_checked`
  only, not in a full build.
- The routed-hold stage times the functional constraints only, with the scan enable free. OpenROAD's timing of the
  shift constraints does not follow sign-off's: with the divider's clock gate held open by `scan_en`, it gives
  `cfg_clk` no source latency (0 ps against 134 ps) and read -110 ps of hold on paths that sign-off passes, and with
  those left out still 40 endpoints under 3 ps where sign-off found one miss. A miss that only the shift mode has
  would therefore reach sign-off unmended.
- The flow does not repeat exactly between builds of the same scripts on eight threads. Of five builds of the Release
  1.1 flow (the Release 1.1 build, the build reported for e8c6139, the starts of the two one-commit Release 1.2 builds
  and that of the stage's test), three repeated the record (`clk` 347.2 ps at global route, 368 ECO hold buffers, the
  recorded checksums) and two took another branch (346.1 ps, 143 hold buffers, other checksums, and a 0.77 ps hold
  miss at FF that the routed-hold stage now mends). The first difference was found by comparing every cell's master,
  site and orientation between the Release 1.1 build and the start of the 0285b40 build: the databases up to
  3_5_stitched are equal cell for cell, and in 3_place one flop, `u_sequencer.retire_address[3]_reg`, stands at the
  same site but R180 in one and MX in the other. The stage logs differ in one line, OpenROAD's `optimize_mirroring`
  ("Mirrored 30529 instances" against 30528; HPWL 861,432.5 um against 861,432.3 um). The tree stage then legalizes
  from a wirelength 0.4 um apart, and the builds drift from there. The mirroring step gains 0.8% of wirelength; it
  was not taken out, since the full flow would have to be run again to judge that, so a rebuild can end with other
  figures than the release's.
- The full flow of the current RTL (`make FINAL_FROM=flow`) has not been run since the AUTO_DROP change. CI runs the
  current RTL through placement.
- The ECO's new register joins a chain between two `clk` registers, because every `cfg_clk` register is in a chain of
  1,054 flops and the chains must stay balanced to one. Its scan link therefore crosses from the `cfg_clk` tree into
  the `clk` tree and needs two delay cells, and it runs about 90 um to the next register of chain 7.
- At the ports, a particle dropped by a DROP pulse at once looks the same as one dropped by AUTO_DROP, so the bench
  tells those outcomes of a swept DROP apart only by their order. A set AUTO_DROP one edge after the judging edge
  drops the held particle before any STATUS read can see it.
- The cause of the ECO route's DRT-1231 stop (no access point on `u_unit2.cleared[118]_reg/SE`, whose row
  neighbours were unchanged) was not found. The ECO route works round it by moving the named cell one site and
  routing again, at most three tries; the Release 1.2 build's start needed the second try.
- CI time: 1101 s, 7 of 7 steps passed, on a clean clone of 9233259 with nothing else running, and 1006 s on one of
  623613d beside the Release 1.2 `--release` run; also 1006 s on a clean clone of 2780b28 with nothing else running,
  on an earlier machine of the same kind (1476 s at
  ba0d6f6 and 1523 s at 523e75a on older ones). The critical path is the flow to the placed database followed by
  the sign-off run of bench, placement and goals on four jobs (543 s to the placed database in the 9233259 run). More
  jobs do not shorten the bench build: `signoff run --only bench -j 12` took 718 s (user time 878 s) against 661 s at
  four jobs in CI, because one of its C++ files (8.4 MB) holds the bench's whole test program as a single coroutine
  of about 105,000 lines, which one compiler process builds in about ten minutes. Verilator's `no_inline_task` would
  split it, but Verilator refuses it on tasks that touch the bench's module variables, which every test task does
  (tried on a copy of the bench, not committed).
- The cell count is 92,626 after synthesis of the Release 1.2 RTL and 109,537 after the ECO (93,069 and 109,523 in
  Release 1.1). LANES = 4 is the setting nearest the planned size, and LANES = 8 would exceed the specification's
  ceiling of 100,000 cells (104,288 synthesized from the Release 1.1 RTL).
- One mutant survives (an inverted pointer of two equal product slots); the plan explains why no test can catch it.
- The bench is limited to twelve runs by sign-off, so the five tests of the second review and the ten AUTO_DROP
  tests share runs with earlier tests (`+test=a,b`).
