# Chalk-CSU

Chalk-CSU is the particle-mesh charge spreading unit of a molecular-dynamics accelerator, built as one flat ASAP7
hard macro (`chalk_csu`) for 1.0 GHz at the SS corner. Particles sorted by z arrive on a 128-bit AXI4-Stream port,
each charge is spread over its 4 x 4 x 4 stencil with cubic B-spline weights into five plane buffers of two
`fakeram7_64x256` SRAMs each, and every finished 32 x 32 plane leaves as 128 beats of 256 bits on a second
AXI4-Stream port. An AXI4-Lite port on the divided 500 MHz clock holds the grid origin, a drop control with an
automatic mode (Release 1.2), status and counters.

![Final layout](runs/chalk_csu_final.png)

The picture shows the routed and filled layout of the Release 1.1 build (runs/signoff_release_1_1.rst): the ten
SRAMs in grey, the read-staging and write-back register columns beside their data pins in orange, other flops in dark
blue, and the pins in red.

**Status: signed off (Release 1.1).** `signoff run signoff/chalk_csu.toml --release` on the Release 1.1 build
ended `SIGNOFF PASS chalk_csu: 30 passed; not applicable: frozen, antenna, levels, faults`, with the record check at
20 of 20 figures within 2% of runs/signoff.csv, and the project's own checks passed seven of seven, the clock tree
check among them (`clk` insertion 342.3 ps against 350 ps, skew 71.9 ps against 80 ps). Not applicable there: no
configuration freeze, no antenna rules in the kit, no hardened sub-block, no fault list for the run. The build is
joined at one point: its stages to the routed database come from commit 99382f2 and its ECO onward from 6d0be8d
(see Release 1.1 and Open items).

**Release 1.2: not signed off.** The one-commit build, `make signoff THREADS=8` of 0285b40 from a fresh clone with
an empty build folder, and `signoff run signoff/chalk_csu.toml --release` on it (views committed as 07655cf) ended
`SIGNOFF FAIL chalk_csu (not signed off): 30 passed; failed: slack`: one scan link of the rebuilt Release 1.1 start,
`u_grid_out.gather[18]_reg/QN` to `u_unit4.cleared[117]_reg/SI`, misses hold at FF by 0.77 ps in both modes.
`frozen` (cells_added 14, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 38), `equiv`, `rtl`,
`rebuilt` (11 of 11) and `record` (24 of 24) passed, and the own checks passed seven of seven
(runs/release_1_2.rst). The rebuilt start did not repeat the Release 1.1 checksums. The figures below are
Release 1.1's.

| Item | Release 1.0 | Release 1.1 | Source in the 1.1 build |
|---|---|---|---|
| Sign-off verdict (`--release`) | SIGNOFF FAIL, electrical (2 slew pins) | `SIGNOFF PASS`, 30 checks passed | release run |
| `clk` insertion and skew, final database (own check) | 398.4 ps and 76.6 ps | 342.3 ps and 71.9 ps | own check, clock tree |
| `clk` latest sink and skew at the tree stage (SS, placement estimate) | 380.6 ps and 38.2 ps | 323.1 ps and 32.4 ps | stage report 4_cts |
| Data pins over the slew limit | 2 at SS | 0 at SS, TT and FF | sign-off electrical |
| Setup at SS, hold at FF (sign-off slack) | +8.863 ps, +1.231 ps | +7.652 ps, +9.955 ps | sign-off slack |
| AXI4-Lite input hold in the models, SS / FF | -15.3 / -17.2 ps | +25.7 / +6.5 ps | own check, hand-off views |
| Cells after the ECO | 109,779 | 109,523 | stage report 6_final |
| CI (.ci/run on a clean clone) | 2256 s, steps one after another | 1523 s in four lanes, 7 of 7 passed, nothing else running | a clean clone of 523e75a |

Release 1.0 repeated exactly from a clean checkout of its commit 2af78b5 (setup +8.863 ps, hold +1.231 ps, the same
GDS and netlist checksums; runs/signoff_repeat.rst).

## Targets and results

Figures come from the Release 1.1 build (runs/signoff_release_1_1.rst): its `--release` sign-off run, its
one-corner final flow reports and its own checks.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz | setup slack +7.652 ps at SS (+7.7 ps in the flow's report) | sign-off slack; flow report 6_final_ss |
| Hold at FF and SS | met | hold slack +9.955 ps over all modes and corners; +17.5 ps at SS and +10.0 ps at FF in func | sign-off slack; flow reports 6_final_ss and 6_final_ff |
| Particle rate | max(8, 64/LANES) cycles | 15.845 cycles at LANES = 4 (ratio 0.990); exact16 16.000 (ratio 1.000) | sign-off bench |
| LANES | 4 to 8, nearest the planned size | 4 (synthesis: 93,069 cells at 4, 104,288 at 8) | doc/plan.rst, Size |
| Cells | 93,069 planned at LANES = 4 (the plan, Size), ceiling 100,000 | 93,069 synthesized (93,059 standard cells and the 10 SRAMs), 109,523 standard cells after the ECO | own check, utilization; stage report 6_final |
| Bench runs | all pass | 12 of 12 runs (17 tests), and 12 of 12 at 8 lanes in CI | sign-off bench; scripts/bench_lanes.sh 8 |
| Coverage | 90% lines and branches | pass | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | pass: 30 of 30 caught, control 19 of 20; one survivor, the equivalent `slot_select` inversion (see the plan) | sign-off mutants |
| Outline | 364.50 x 145.80 um, 5:2 at 54% | 53,144 um2, 54.66% start utilization | sign-off goals; own check, floorplan and chains |
| Scan | 16 balanced chains | 16 chains of 1,053 or 1,054 flops, 16,854 registers, every chain shifts its pattern | own check, scan shift |
| Bank registers | at planned sites, read nets at most 30 um | 5,120 of 5,120 at their sites | own check, bank register sites |
| Clock insertion | 350 ps (420 ps cfg_clk) | clk 342.3 ps (latest sink), cfg_clk 281.0 ps | own check, clock tree |
| Clock skew | 80 ps over every sink | clk 71.9 ps over 16,739 sinks, cfg_clk 6.9 ps | own check, clock tree |
| Clock slew | 60 ps at TT | 44.2 ps at TT, no clock pin over | sign-off clocks |
| Data slew | Liberty and SDC limits | no pin over at SS, TT or FF in either mode | sign-off electrical (13 of 13 items) |
| SLVT share | at most 35% | 1.7% of cells | own check, utilization and SLVT share |
| Static IR drop | 3% per rail | VDD 1.84%, VSS 2.01% | sign-off ir |
| Hand-off views | match the final database | 11 of 11 committed views equal the rebuilt ones; boundary slacks within 5 ps; `s_axil` input hold in the models +25.7 ps at SS and +6.5 ps at FF | sign-off rebuilt; own check, hand-off views |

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
rounds follow. rtl/ holds the changed RTL, which synthesis, the `equiv` and `rtl` checks and CI's flow read, and the
sign-off configuration holds the final layout to its start with a `[frozen]` section.

The ECO has been run twice on the Release 1.1 build of runs/signoff_release_1_1.rst, whose GDS and netlists have the
recorded sums, in place of the start that `make` rebuilds (runs/eco_release_1_2.rst). The first trial found two
faults, fixed in 0b8b38c. The figures below are from the second trial, with the scripts of 0b8b38c, its plain sign-off
run and the own checks. The views in views/ now come from the one-commit build below.

| Item | Release 1.2 trial 2 | Source |
|---|---|---|
| Sign-off verdict (plain run, not `--release`) | `SIGNOFF PASS chalk_csu: 30 passed; not applicable: antenna, levels, faults, record`, frozen among the passed; record not compared, since the run wrote runs/signoff.csv | sign-off |
| cells_added, cells_removed, cells_resized, cells_moved, nets_rerouted | 14, 0, 0, 0, 39 | sign-off frozen (7 of 7) |
| New cells | `u_csr.auto_drop_enable_reg` (SDFHx1), eleven gates, two HB2xp67 on its scan link | ECO log |
| Fill | 25 fill cells removed for the new cells, 27 placed in the rest of their gaps | ECO log |
| Detailed route | no violation, no DRT-1231 stop, 35 minutes | ECO route |
| Pins over a slew, capacitance or fanout limit | 0 at SS, TT and FF in both modes, first round | ECO electrical |
| Setup at SS, hold over all corners (sign-off slack) | +7.652 ps, +9.955 ps (Release 1.1 the same) | sign-off slack (36 of 36) |
| One-corner final reports | setup +7.7 ps at SS, hold +17.5 ps at SS and +10.0 ps at FF | flow reports 6_final_ss, 6_final_ff |
| Hold on the new branches, placement estimates | scan link +26.2 ps at SS and +12.4 ps at FF after the delay cells, OA21 inputs +20.3 ps or more | ECO log |
| Clock tree | `clk` 342.3 ps and 71.9 ps over 16,739 sinks, `cfg_clk` 281.2 ps and 7.0 ps over 126 | own check, clock tree |
| Scan | chain 7 lengthened to 1,054, 16 chains of 1,053 or 1,054 flops, 16,855 registers | own check, scan shift |
| Cells | 109,537 standard cells (Release 1.1 109,523); synthesis of the changed RTL 92,626 | stage report 6_final; sign-off size |
| Own checks | 7 of 7 passed | `bash scripts/own_checks.sh` with START_PNR at the start |
| CI | 7 of 7 passed in 1476 s on a clean clone of ba0d6f6 with nothing else running | `.ci/run` |

The one-commit Release 1.2 build (runs/release_1_2.rst, commit 0285b40, views 07655cf) failed sign-off on hold:

| Item | Release 1.2 build | Source |
|---|---|---|
| Sign-off verdict (`--release`) | `SIGNOFF FAIL`: 30 passed; failed: slack (hold -0.770 ps at FF, func and shift, one endpoint) | sign-off |
| cells_added, cells_removed, cells_resized, cells_moved, nets_rerouted | 14, 0, 0, 0, 38 | sign-off frozen (7 of 7) |
| Setup at SS | +10.132 ps | sign-off slack |
| Start checksums against the Release 1.1 record | GDS, netlist and power netlist all differ | build/release_1_1/checksums.txt |
| Own checks | 7 of 7 passed; `clk` 343.2 ps and 73.2 ps, `cfg_clk` 280.8 ps and 7.6 ps | own checks in the make |

## Release 1.1

Release 1.1 is the build of runs/signoff_release_1_1.rst, with the views of commit 54158b7 and the figures above.
Since Release 1.0 it changes:

- the clock tree: the fourth design (commit ba4d813; the plan, section Clock tree, with its latency budget), an
  express trunk line to the output buffer's entry gates, balancing that never adds delay past the latest sink, and
  the SRAMs hung before the balancing;
- the ECO: every pin over its Liberty or SDC limit on the extracted parasitics is sized or split before the repair,
  and after the route a step extracts, checks both modes at SS, TT and FF and mends what is left; hold repair aims at
  12 ps; delay cells on the AXI4-Lite inputs make the models hold-clean at the pins; changed cells are legalized with
  one free site on either side; and the route runs in a session of its own that moves a cell whose pin the router
  finds without an access point (DRT-1231) and routes again;
- CI: four lanes side by side.

Its `--release` run ended `SIGNOFF PASS chalk_csu: 30 passed; not applicable: frozen, antenna, levels, faults`
(41 minutes, runs/signoff_release_1_1.rst), and the own checks passed seven of seven. The figures stayed within 2% of
runs/signoff.csv, so the record was not written again.

The release build was not made from one commit: `make signoff THREADS=8` of 99382f2 built every stage to the routed
database and stopped in the ECO's detailed route, and the ECO onward was rebuilt at 6d0be8d (`make handoff`), whose
changes touch only the ECO. The sign-off run was the `--release` run itself, on that build at commit 54158b7. A later
clean-checkout `make signoff THREADS=8` of e8c6139 with an empty build folder was reported to have ended
`SIGNOFF PASS chalk_csu: 30 passed` in 174 minutes, with a `--release` run on the same build ending the same, the own
checks at seven of seven, and the GDS, netlist and power netlist byte-identical to the release record. That run was
made outside this repository's records, so runs/ keeps no excerpt of it. Release 1.2's `make signoff` rebuilds the same
commit and compares the same sums.

## Release 1.0

Release 1.0 is the build of the closing run (runs/signoff_closing_run.rst), with the views and sign-off figures of
commit ed63d0b. It was not signed off: its `--release` run ended `SIGNOFF FAIL chalk_csu (not signed off): 29
passed; failed: electrical` on two data slew pins at SS, and its own clock tree check failed on `clk` insertion
(398.4 ps against 350 ps).

## Open items

- Release 1.2 is not signed off: its one-commit build (runs/release_1_2.rst) failed sign-off on one hold miss of
  0.77 ps at FF on a scan link of the rebuilt start, which the change does not touch. The rebuilt start took the
  other branch of the flow's nondeterminism (143 hold buffers in its ECO against the record's 368) and its GDS and
  netlists differ from the Release 1.1 record, so `make` does not rebuild Release 1.1 exactly. No stage times hold
  on the extracted parasitics after the ECO route; such a stage, mending a miss with a delay cell in a free site,
  is the planned fix, and it and a new one-commit build have not been made. The views in views/ are those of this
  failed build.
- The full flow of the current RTL (`make FINAL_FROM=flow`) has not been run since the AUTO_DROP change. CI runs the
  current RTL through placement.
- The ECO's new register joins a chain between two `clk` registers, because every `cfg_clk` register is in a chain of
  1,054 flops and the chains must stay balanced to one. Its scan link therefore crosses from the `cfg_clk` tree into
  the `clk` tree and needs two delay cells, and it runs about 90 um to the next register of chain 7.
- At the ports, a particle dropped by a DROP pulse at once looks the same as one dropped by AUTO_DROP, so the bench
  tells those outcomes of a swept DROP apart only by their order. A set AUTO_DROP one edge after the judging edge
  drops the held particle before any STATUS read can see it.
- The flow does not repeat exactly between builds of the same scripts on eight threads: two builds of the fourth
  tree read `clk` 346.1 ps and 347.2 ps at global route, and their ECOs put in 143 and 368 hold buffers. The first
  difference was found by comparing every cell's master, site and orientation between the Release 1.1 build and the
  start that the Release 1.2 build rebuilt from e8c6139: the databases up to 3_5_stitched are equal cell for cell,
  and in 3_place one flop, `u_sequencer.retire_address[3]_reg`, stands at the same site but R180 in one and MX in
  the other. The stage logs differ in one line, OpenROAD's `optimize_mirroring` ("Mirrored 30529 instances" against
  30528; HPWL 861,432.5 um against 861,432.3 um). The tree stage then legalizes from a wirelength 0.4 um apart, and
  the builds drift from there. The mirroring step gains 0.8% of wirelength; it was not taken out, since the full flow
  would have to be run again to judge that, so a rebuild can end with other figures than the release's.
- The cause of the ECO route's DRT-1231 stop (no access point on `u_unit2.cleared[118]_reg/SE`, whose row
  neighbours were unchanged) was not found. The ECO route works round it by moving the named cell one site and
  routing again, at most three tries.
- CI time: 1010 s, 7 of 7 steps passed, on a clean clone of 0285b40 on a new machine, beside the Release 1.2
  build's first stages; earlier 1476 s (24.6 minutes) on a clean clone of ba0d6f6 with nothing else running
  (1523 s at 523e75a). The critical path is the flow to the placed database (812 s) followed by
  the sign-off run of bench, placement and goals on four jobs (664 s). An earlier run at 99382f2, beside the release
  build's first stages at the lowest priority, took 1307 s, so the machine's speed varies between runs by more than
  the lanes' gain; the cause was not looked into. More jobs do not shorten the bench build: `signoff run --only bench
  -j 12` took 718 s (user time 878 s) against 661 s at four jobs in CI, because one of its C++ files (8.4 MB) holds
  the bench's whole test program as a single coroutine of about 105,000 lines, which one compiler process builds in
  about ten minutes. Verilator's `no_inline_task` would split it, but Verilator refuses it on tasks that touch the
  bench's module variables, which every test task does (tried on a copy of the bench, not committed).
- The cell count is 93,069 after synthesis and 109,523 after the ECO in Release 1.1 (92,626 and 109,537 in the
  Release 1.2 trial). LANES = 4 is the setting nearest the planned
  size, and LANES = 8 would exceed the specification's ceiling of 100,000 cells (104,288 synthesized).
- One mutant survives (an inverted pointer of two equal product slots); the plan explains why no test can catch it.
- The bench is limited to twelve runs by sign-off, so the five tests of the second review and the ten AUTO_DROP
  tests share runs with earlier tests (`+test=a,b`).
