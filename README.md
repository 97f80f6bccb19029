# Chalk-CSU

Chalk-CSU is the particle-mesh charge spreading unit of a molecular-dynamics accelerator, built as one flat ASAP7
hard macro (`chalk_csu`) for 1.0 GHz at the SS corner. Particles sorted by z arrive on a 128-bit AXI4-Stream port,
each charge is spread over its 4 x 4 x 4 stencil with cubic B-spline weights into five plane buffers of two
`fakeram7_64x256` SRAMs each, and every finished 32 x 32 plane leaves as 128 beats of 256 bits on a second
AXI4-Stream port. An AXI4-Lite port on the divided 500 MHz clock holds the grid origin, a drop control, status and
counters.

![Final layout](runs/chalk_csu_final.png)

The picture shows the routed and filled layout of runs/route_second_pass.rst: the ten SRAMs in grey, the
read-staging and write-back register columns beside their data pins in orange, other flops in dark blue, and the
pins in red.

**Status: not signed off.** The RTL was frozen at commit e93038a with a 364.50 x 145.80 um outline (53,144 um2,
524 rows), and three changes with reasons from reports and a review followed (doc/plan.rst, RTL freeze). The netlist
of commit 06b6818 was taken to GDS with the stage scripts of commit b2c73a5 (runs/route_second_pass.rst), and the
full sign-off run on that layout (runs/signoff_second_pass.rst) passed 24 checks, among them setup and hold in both
modes at SS and FF, IR drop, DRC and LVS. It fails on clock slew (3 clock pins at TT) and data slew (42 pins at SS),
both listed in `signoff/pending`. The project's own checks pass except the clock tree targets. `make signoff THREADS=6`
from a clean checkout of the same commit then rebuilt everything to GDS and ran sign-off and the own checks
(runs/signoff_clean_checkout.rst). Its route, made on six threads instead of eight, misses setup by 5.6 ps on four
output FIFO paths, and the rest matches.

## Targets and results

Figures without another source come from the sign-off run of runs/signoff_second_pass.rst on the layout of
runs/route_second_pass.rst (RTL of commit 06b6818, scripts of commit b2c73a5), or from the own checks on that layout.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz | setup slack +0.5 ps over both modes and corners | sign-off slack |
| Hold at FF and SS | met | hold slack +4.9 ps over both modes and corners | sign-off slack |
| Particle rate | max(8, 64/LANES) cycles | 15.845 cycles at LANES = 4 (ratio 0.990); exact16 16.000 (ratio 1.000) | sign-off bench, commit 3e6735e |
| LANES | 4 to 8, nearest 50,000 cells | 4 (synthesis: 88,689 cells at 4, 99,714 at 8) | first synthesis, commit aee303b |
| Cells | 93,069 planned at LANES = 4 (the plan, Size), ceiling 100,000 | 91,311 synthesized, 106,295 after the ECO | runs/route_second_pass.rst |
| Bench runs | all pass | 12 of 12 (17 tests), and 12 of 12 at 8 lanes | sign-off bench; scripts/bench_lanes.sh 8 |
| Coverage | 90% lines and branches | pass | sign-off coverage, commit 3e6735e |
| Mutants | 26 of 30, 14 of 20 control | pass, one survivor (equivalent, see the plan) | sign-off mutants, commit 3e6735e |
| Outline | 5:2 at 54% | 364.50 x 145.80 um at 54.4% | own check, floorplan and chains |
| Scan | 16 balanced chains | 16 chains of 1,043 or 1,044 flops, every chain shifts its pattern | own check, scan shift |
| Bank registers | at planned sites, read nets at most 30 um | 5,120 of 5,120 at their sites, longest read net 26.3 um | own check, bank register sites |
| Clock insertion | 350 ps (420 ps cfg_clk) | clk 397.7 ps (latest sink), cfg_clk 332.5 ps | own check, clock tree |
| Clock skew | 80 ps over every sink | 107.7 ps, earliest an SRAM clock pin | own check, clock tree |
| SLVT share | at most 35% | 1.5% of cells | own check, utilization and SLVT share |
| Static IR drop | 3% per rail | VDD 1.65%, VSS 1.69% | sign-off ir |

## Test command

```
make ci
```

It runs the model self-test, the flow through global placement with its constraint, macro and supply checks,
`signoff run --early` on the placed database and the floorplan and scan target check, then
`signoff run signoff/chalk_csu.toml --only lock,design,bench,coverage,mutants,placement,goals -D stage=3_place`
(the outline goal is read off the placed database), the bench at eight lanes, and the fault runs of the project's own
checks. It prints `ci: N passed, N
failed` at the end. `.ci/run` installs what is missing and calls it.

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

## Open items

- Sign-off fails on clock slew: three clock pins of one leaf net of `clock_tap2` reach 97.9 ps at TT against 60 ps.
  That leaf runs 102 um on M2 to M4 only (runs/signoff_second_pass.rst). Shorter leaves or a wider rule for them is
  the next step.
- Sign-off fails on slew: 42 data pins miss the 320 ps limit at SS (worst 435 ps) and 16 at FF, on long nets from
  small drivers whose routed load is above the placement estimate (runs/eco_first_round.rst). A second ECO round or a
  design repair with slew margin has not been tried.
- The clock targets are missed: clk insertion 397.7 ps against 350 ps and skew 107.7 ps against 80 ps over every
  sink, the SRAM clock pins being the earliest sinks (own check, runs/route_second_pass.rst). Three tree designs
  were tried: the stock tree (396.8 ps, runs/route_first_pass.rst), the rebalanced trunk (runs/route_balanced_tree.rst)
  and the gate columns (runs/cts_gate_columns.rst). The gated groups are padded up to the latest group, and the far
  units sit 364 um from the corner root.
- The clean-checkout run of `make signoff THREADS=6` misses setup at SS by 5.6 ps on four endpoints
  (`u_grid_out.read_index` to `beat_data`), where the working build of the same scripts on eight threads met it
  (runs/signoff_clean_checkout.rst). Routing repeats exactly only at one thread count, so keep the default of eight.
  The ECO's setup repair, held to Vt swaps, did not close it.
- The clean-checkout sign-off failed its record check because `timed_endpoints` was missing from runs/signoff.csv.
  A recording run of the constrained check on the working build's layout has since added it (72,830 endpoints).
- The cell count is 91,311 after synthesis and 106,295 after the ECO, against the estimate of about 50,000 (and the
  specification's ceiling of 100,000 cells, which sign-off reads on the synthesized netlist). LANES = 4 is the
  setting that comes nearest.
- One mutant survives (an inverted pointer of two equal product slots); the plan explains why no test can catch it.
- The bench is limited to twelve runs by sign-off, so the five tests of the second review share runs with earlier
  tests (`+test=a,b`).
