# Chalk-CSU

Chalk-CSU is the particle-mesh charge spreading unit of a molecular-dynamics accelerator, built as one flat ASAP7
hard macro (`chalk_csu`) for 1.0 GHz at the SS corner. Particles sorted by z arrive on a 128-bit AXI4-Stream port,
each charge is spread over its 4 x 4 x 4 stencil with cubic B-spline weights into five plane buffers of two
`fakeram7_64x256` SRAMs each, and every finished 32 x 32 plane leaves as 128 beats of 256 bits on a second
AXI4-Stream port. An AXI4-Lite port on the divided 500 MHz clock holds the grid origin, a drop control, status and
counters.

![Final layout](runs/chalk_csu_final.png)

The picture shows the routed and filled layout of the closing run (runs/signoff_closing_run.rst): the ten SRAMs in
grey, the read-staging and write-back register columns beside their data pins in orange, other flops in dark blue,
and the pins in red.

**Status: not signed off.** The closing run rebuilt every stage from a clean checkout on eight threads: synthesis to
detailed routing with the scripts of commit 4610eed, then the ECO, finishing and hand-off views with those of commit
29d129c, which change no earlier stage, then the full sign-off run and the own checks at commit 970573a
(runs/signoff_closing_run.rst). Sign-off passed 26 checks, among them setup and hold in both modes at SS, TT and
FF (setup +8.9 ps, hold +1.2 ps), clock slew (44.1 ps at TT), IR drop, DRC, LVS, the gate-level bench and the
rebuilt views. It ended SIGNOFF FAIL, because two rows of `signoff/pending` (setup and clock slew) had nothing left
failing under them and sign-off requires such rows to be removed; they were removed after the run. The one open
sign-off item is data slew, 2 pins at SS (worst 377.8 ps against 320 ps). The own checks pass six of seven: the clock tree check
fails on `clk` insertion (398.4 ps against 350 ps), while skew now passes (76.6 ps against 80 ps). The open rows
stand in `signoff/pending`.

**Since Release 1.0**, commits ba4d813 to HEAD change the clock tree, the ECO and CI. The Release 1.1 build of
these scripts (runs/signoff_release_1_1.rst) is under way: a clean-checkout `make signoff THREADS=8` of commit 99382f2
built every stage to the detailed route and stopped in the ECO's detailed route on DRT-1231 (no access point on one
flop's scan-enable pin), and the ECO's route was mended in commits a1775f4 to 6d0be8d, which change no earlier stage.
Until that build is signed off, the figures below come from trial runs of single stages, each named.

| Item | Release 1.0 | Since 1.0 | Run |
|---|---|---|---|
| `clk` insertion, tree stage (SS, placement estimate) | 380.6 ps | 323.1 ps (budget 332 ps) | runs/clock_tree_express.rst, run I |
| `clk` skew, tree stage | 38.2 ps | 32.4 ps (budget 46 ps) | the same |
| `clk` insertion and skew, global route estimate | 408.4 ps and 51.3 ps (1.0 tree routed again globally) | 347.2 ps and 43.3 ps | the same, global route |
| `clk` insertion and skew, routed and extracted | 398.4 ps and 76.6 ps (final database) | 342.3 ps and 72.0 ps (before the ECO; own clock tree check passes) | the same, detailed route |
| Data pins over the slew limit (sign-off electrical) | 2 at SS | 0 at SS, TT and FF | runs/closure_eco_electrical.rst (ECO of d17311c on the 1.0 route) |
| Hold at FF (sign-off slack) | +1.2 ps | +4.9 ps | the same |
| AXI4-Lite input hold in the models, SS / FF | -15.3 / -17.2 ps | +23.7 / +5.3 ps | the same, views check |
| CI (.ci/run on a clean clone) | 2256 s, steps one after another | 1530 s in four lanes on an otherwise idle machine (1365 s at c0f1a89 with a route beside it) | a clean clone of 31ccb02 |

A clean-checkout `make signoff THREADS=8` of commit 2af78b5 with an empty build folder ran 164 minutes and repeated
the closing run exactly (setup +8.863 ps, hold +1.231 ps, record 20 of 20). The GDS, the netlist and the power-pin
netlist had the SHA-256 sums that runs/signoff_closing_run.rst gives, and the SPEF had the same size and another sum
(its `*DATE` line differs). It ended `SIGNOFF OPEN chalk_csu (not signed off): 29 passed; open: electrical`, with the
own checks at six of seven (`clk` insertion 398.4 ps), as runs/signoff_repeat.rst records.

## Targets and results

Figures without another source come from the closing run: its sign-off run, its one-corner flow reports or its own
checks.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz | setup slack +8.9 ps at SS in func | flow report 6_final_ss, sign-off slack |
| Hold at FF and SS | met | hold slack +8.5 ps at SS and +1.2 ps at FF in func | flow reports 6_final_ss and 6_final_ff, sign-off slack |
| Particle rate | max(8, 64/LANES) cycles | 15.845 cycles at LANES = 4 (ratio 0.990); exact16 16.000 (ratio 1.000) | sign-off bench |
| LANES | 4 to 8, nearest the planned size | 4 (synthesis: 93,069 cells at 4, 104,288 at 8) | doc/plan.rst, Size |
| Cells | 93,069 planned at LANES = 4 (the plan, Size), ceiling 100,000 | 93,069 synthesized, 109,779 after the ECO | flow reports |
| Bench runs | all pass | 12 of 12 (17 tests), and 12 of 12 at 8 lanes | sign-off bench; scripts/bench_lanes.sh 8 in CI |
| Coverage | 90% lines and branches | pass | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | pass, one survivor (equivalent, see the plan) | sign-off mutants |
| Outline | 364.50 x 145.80 um, 5:2 at 54% | 53,144 um2, 54.7% start utilization | sign-off goals; own check, floorplan and chains |
| Scan | 16 balanced chains | 16 chains of 1,053 or 1,054 flops, every chain shifts its pattern | own check, scan shift |
| Bank registers | at planned sites, read nets at most 30 um | 5,120 of 5,120 at their sites | own check, bank register sites |
| Clock insertion | 350 ps (420 ps cfg_clk) | clk 398.4 ps (latest sink), cfg_clk 334.9 ps | own check, clock tree |
| Clock skew | 80 ps over every sink | clk 76.6 ps, cfg_clk 7.3 ps | own check, clock tree |
| Clock slew | 60 ps at TT | 44.1 ps at TT, no clock pin over | sign-off clocks |
| Data slew | Liberty and SDC limits | 2 pins over 320 ps at SS (worst 377.8 ps), none at TT and FF | sign-off electrical |
| SLVT share | at most 35% | 1.9% of cells | own check, utilization and SLVT share |
| Static IR drop | 3% per rail | VDD 1.64%, VSS 1.61% | sign-off ir |
| Hand-off views | match the final database | 11 of 11 committed views equal the rebuilt ones; boundary slacks within 5 ps | sign-off rebuilt; own check, hand-off views |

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
into as many parts as the run has jobs. Coverage and mutants need only the sources. They run as two
sign-off runs, because in one run the mutant runs wait for the coverage build. Each step writes its log to
build/ci/steps. When all lanes are done, the logs are printed in step order, then a line for each step with its
result, its time and when it ended, and `ci: N passed, N failed` at the end. A step that fails or leaves no result
fails CI. `.ci/run` installs what is missing and calls it.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make model` (the Murphi models, outside
CI), `make signoff` (every stage from a clean checkout to GDS, then the full sign-off run and the project's own checks;
it takes hours).

## Tools

The flow uses the machine image's tools where they lie: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the installed sign-off
command `signoff`, which judges every result and is part of the project's required tools. Rumur (Debian package
`rumur`) runs the protocol models.

## Hand-off views

`make handoff` builds the views for chip integration from the final database, build/pnr/6_final.odb (`make signoff`
calls it). They lie in build/pnr/views:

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

## Release 1.0

Release 1.0 is the build of the closing run (runs/signoff_closing_run.rst), with the views and sign-off figures of
commit ed63d0b. **The block is
not signed off:** data slew and the clock insertion target are still open, and the closing sign-off run ended
SIGNOFF FAIL on two stale pending rows, removed since.

- Signed off by sign-off's checks on the closing build: function (bench, coverage, mutants, gate-level bench on the
  synthesized and final netlists), logic (size, equivalence, RTL match, structure, crossings), layout (placement,
  macros, grid, routing, power, IR drop), decks (DRC and LVS), timing (corners, parasitics, setup and hold in both
  modes at SS, TT and FF, clocks, SDC, constrained paths, exceptions) and project (lock, rebuilt views, goals).
- Own checks: six of seven pass (reset values, scan shift, utilization and SLVT share, bank register sites, floorplan,
  pins and chains, hand-off views). The clock tree check fails on insertion alone.
- `signoff run signoff/chalk_csu.toml --release` on the same build, with the pending rows as now, ended
  `SIGNOFF FAIL chalk_csu (not signed off): 29 passed; failed: electrical`. Slack, clocks and record pass there, and
  the release bars fail the one open sign-off row, data slew (2 pins at SS).
- Views (runs/signoff_closing_run.rst gives their checksums): GDS 150.4 MB, netlist 13.6 MB and 16.9 MB with supply
  pins, SPEF 186.8 MB, and in `views/` the LEF (116 kB), eight Liberty files (0.44 MB each) and two SDCs (0.22 MB
  each).

## Open items

- Release 1.1: the build, its `--release` run and the committed text views (`make copy-views`) are not done. Its
  `make signoff THREADS=8` of 99382f2 reached the routed database in 168 minutes (tree stage and global route as in
  the fourth tree's trial, 0 markers after the detailed route) and stopped in the ECO's detailed route on DRT-1231.
- Clock insertion: the fourth tree (commit ba4d813, plan section Clock tree) ends the tree stage at 323.1 ps against
  a budget of 332 ps, which leaves room for the 17.8 ps that routing added to the third tree. It reads 347.2 ps at
  global route and 342.3 ps (skew 72.0 ps) routed and extracted before the ECO, where the 1.0 tree ended at 398.4 ps.
  The `clock_tree` row was taken out of `signoff/pending` on that figure (commit db570ca), and the own check on the
  Release 1.1 final database decides it.
- Hold at FF: the ECO now aims at 12 ps (+4.9 ps at sign-off in the trial on the 1.0 route). On the fourth tree the
  tree stage ends at +1.2 ps at FF after the last step-down, and the ECO's figure there is not yet known.
- Data slew and the AXI4-Lite model hold are mended by the ECO of commit d17311c in its trial on the 1.0 route, but
  Release 1.0's views still carry both (doc/integration.rst).
- CI time: 1530 s (25.5 minutes) on a clean clone of 31ccb02 with nothing else running, 7 of 7 steps passed, against
  the aim of 20 minutes. The critical path is the flow to the placed database (839 s) followed by the sign-off run
  of bench, placement and goals (691 s), whose bench build is one long single-core compile.
- The cell count is 93,069 after synthesis and 109,779 after the ECO. LANES = 4 is the setting nearest the planned
  size, and LANES = 8 would exceed the specification's ceiling of 100,000 cells (104,288 synthesized).
- One mutant survives (an inverted pointer of two equal product slots); the plan explains why no test can catch it.
- The bench is limited to twelve runs by sign-off, so the five tests of the second review share runs with earlier
  tests (`+test=a,b`).
