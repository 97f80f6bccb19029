# Chalk-CSU

Chalk-CSU is the particle-mesh charge spreading unit of a molecular-dynamics accelerator, built as one flat ASAP7
hard macro (`chalk_csu`) for 1.0 GHz at the SS corner. Particles sorted by z arrive on a 128-bit AXI4-Stream port,
each charge is spread over its 4 x 4 x 4 stencil with cubic B-spline weights into five plane buffers of two
`fakeram7_64x256` SRAMs each, and every finished 32 x 32 plane leaves as 128 beats of 256 bits on a second
AXI4-Stream port. An AXI4-Lite port on the divided 500 MHz clock holds the grid origin, a drop control, status and
counters.

![Placed layout](runs/chalk_csu_place.png)

**Status: not signed off.** The RTL is frozen at commit e93038a with a 364.50 x 145.80 um outline (53,144 um2,
524 rows). Placement meets timing with ideal clocks. The clock tree stage ends with 376.6 ps insertion and 62.4 ps register skew at SS,
and the frozen netlist has been routed (no global overflow, 12 detailed-routing violations left) and streamed to
GDS. A sign-off run on that layout, stopped before its end, passed bench, coverage, gatesim, equivalence, rtl,
structure, crossings, LVS, power and the layout checks it reached, and failed slack, electrical and IR drop
(runs/signoff_first_pass.rst). Those misses stand in `signoff/pending`.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock at SS | 1.0 GHz | sign-off setup -34.6 ps on 35 endpoints (plane unit add path) | runs/signoff_first_pass.rst, commit d56505f |
| Particle rate | max(8, 64/LANES) cycles | 15.845 cycles at LANES = 4 (ratio 0.990) | sign-off bench, commit 4b05f28 |
| LANES | 4 to 8, nearest 50,000 cells | 4 (synthesis: 88,689 cells at 4, 99,714 at 8) | first synthesis, commit aee303b |
| Cells | about 50,000 (ceiling 100,000) | 90,217 synthesized, 93,649 placed | placement run, commit dfe96ce |
| Bench runs | all pass | 12 of 12 | sign-off bench, commit 4b05f28 |
| Coverage | 90% lines and branches | pass | sign-off coverage, commit be91310 |
| Mutants | 26 of 30, 14 of 20 control | pass, one survivor | sign-off mutants, commit be91310 |
| Outline | 5:2 at 54% | 364.50 x 145.80 um at 53.4% | floorplan, commit dfe96ce |
| Scan | 16 balanced chains | 16 chains of 998 or 999 flops | placement run, commit dfe96ce |
| Bank registers | at planned sites | 5,120 of 5,120 after placement | placement run, commit dfe96ce |
| Clock insertion, skew | 350 ps (420 ps cfg_clk), 80 ps | routed: clk 396.8 ps, skew 90.8 ps; cfg_clk 331.5 ps (flow's extraction, not sign-off) | runs/route_first_pass.rst, commit d56505f |
| SLVT share | at most 35% | open | |
| Static IR drop | 3% per rail | VDD 3.07% at an SRAM | runs/signoff_first_pass.rst, commit d56505f |
| Hold at FF | met | sign-off -10.2 ps on 46 endpoints, feed-through output hold -9.7 ps | runs/signoff_first_pass.rst, commit d56505f |

## Test command

```
make ci
```

It runs the model self-test, `signoff run signoff/chalk_csu.toml --only lock,design,bench,coverage,mutants,goals`, the flow
through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database,
the floorplan and scan target check, and the fault runs of the project's own checks. It prints `ci: N passed, N
failed` at the end. `.ci/run` installs what is missing and calls it.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make model` (the Murphi models, outside
CI), `make signoff` (every stage from a clean checkout to GDS, then the full sign-off run and the project's own checks;
it takes hours).

## Tools

The flow uses the machine image's tools where they lie: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the installed sign-off
command `signoff`, which judges every result and is part of the project's required tools. Rumur (Debian package
`rumur`) runs the protocol models.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/protocol_models.rst`: the two Murphi models
- `runs/`: the runs table and a record of each run that decided something

## Open items

- The first routed pass (runs/route_first_pass.rst) left 12 detailed-routing violations on the double-width clock
  trunk; the rule has since been dropped (runs/route_trunk_rule.rst) but not rerun. No ECO stage exists yet, the
  hand-off views were not written, and `make signoff` has not run from a clean checkout.
- The first sign-off run was stopped before routing, DRC, clocks, SDC, constrained, exceptions, mutants and goals
  reported. Slack, electrical (715 slew misses at SS) and IR drop (3.07%) fail, as `signoff/pending` lists.
- The own checks on the final layout (scripts/own_checks.sh) have not been run on it.
- Clock insertion at SS is 396.8 ps against 350 ps after routing, and register skew 90.8 ps against 80 ps. Balancing
  the gated groups again after setup repair is being tried (runs/cts_touch_up.rst).
- The plane units' add path (`sum_slot` to `wr_back`) is 3.6 ps short after the clock tree and is the worst
  `clk` path. Registering the slot-selected products one stage earlier would take the slot select out of it. That
  is an RTL change after freeze, to be made with this report as its reason.
- The cell count is 90,217 after synthesis and 102,176 after the clock tree and repair, against the estimate of
  about 50,000 (and the specification's ceiling of 100,000 cells). LANES = 4 is the setting that comes nearest.
- One mutant survives (an inverted pointer of two equal product slots); the plan explains why no test can catch it.
