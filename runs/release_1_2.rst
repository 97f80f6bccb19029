Release 1.2 builds
==================

Two one-commit builds of Release 1.2 were made, each ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone with an empty build folder, followed by ``signoff run signoff/chalk_csu.toml --release`` on the same build. The
first, of 0285b40, failed sign-off on one hold miss of its rebuilt start (at the end of this record). The second, of
cf1cbbf, adds the routed-hold stage (``eco/routed_hold.tcl``) and is the Release 1.2 build.

Build of cf1cbbf
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit cf1cbbf with an empty build folder,
from 17:20 UTC on 2026-12-22, beside a test of the routed-hold stage in another folder (below). As in the first
build, the make's own sign-off run was stopped as it started, the 11 text views of this build were committed as
ce5f951 (``views/`` only), the clone was fast-forwarded to it, and ``signoff run signoff/chalk_csu.toml --release``
ran on the same build from 20:13 to 20:38 UTC. The make's own checks ran before it.

Verdict
~~~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  frozen       7 of 7 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  electrical   13 of 13 items passed, 372 s
   PASS  parasitics   3 of 3 items passed, 375 s
   PASS  slack        36 of 36 items passed, 377 s
   PASS  corners      11 of 11 items passed, 377 s
   PASS  crossings    2 of 2 items passed, 425 s
   PASS  macros       7 of 7 items passed, 507 s
   PASS  bench        15 of 15 items passed, 625 s
   PASS  coverage     3 of 3 items passed, 704 s
   PASS  exceptions   3 of 3 items passed, 876 s
   PASS  constrained  19 of 19 items passed, 877 s
   PASS  clocks       16 of 16 items passed, 878 s
   PASS  sdc          20 of 20 items passed, 878 s
   PASS  rtl          6 of 6 items passed, 1264 s
   PASS  equiv        6 of 6 items passed, 1346 s
   PASS  power        3 of 3 items passed, 1361 s
   PASS  drc          3 of 3 items passed, 1379 s
   PASS  gatesim      24 of 24 items passed, 1391 s
   PASS  routing      6 of 6 items passed, 1400 s
   PASS  mutants      2 of 2 items passed, 1414 s
   PASS  ir           2 of 2 items passed, 1522 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS chalk_csu: 31 passed; not applicable: antenna, levels, faults

Frozen figures: cells_added 14, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 39. Setup slack +7.652
ps and hold slack +9.955 ps, both as in Release 1.1; power 85.50 mW; clock slew 44.1 ps at TT; wire length 1,065,914
um; the record check passed 24 of 24 against runs/signoff.csv, so the record was not written again.

The rebuilt start
~~~~~~~~~~~~~~~~~

This time the start repeated the Release 1.1 record. ``build/release_1_1/checksums.txt``::

    6_final.gds: OK
    6_final.v: OK
    views/chalk_csu_pwr.v: OK

Its figures repeat the record's (runs/signoff_release_1_1.rst): tree stage setup +7.0 ps at SS, hold +10.3 ps at
SS and +1.2 ps at FF, ``clk`` latest sink 323.1 ps and skew 32.4 ps, 107,224 cells; global route 347.2 and 43.3 ps;
the ECO put in 37 buffers in 30 nets and 368 hold buffers; its route stopped on DRT-1231 at
``u_unit2.cleared[118]_reg`` on the first try and routed on the second; 109,523 cells. Of the five builds of the
Release 1.1 flow named here (the Release 1.1 build, the build reported for e8c6139, the starts of the two Release 1.2
builds and that of the test below), three took the record's branch of the flow's nondeterminism and two, the start
of 0285b40 and that of the test, the other (see the README, Open items).

The Release 1.2 ECO on it
~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   eco: register clocked by clknet_4_8_0_cfg_clk, 3.1 um from its driver
   eco: register in chain 7 of 1053 flops between u_unit1.data_forward\[1\]_reg and u_unit1.rd_stage_odd\[251\]_reg
   eco: 12 cells added, 22 fill cells removed
   eco: u_unit1.rd_stage_odd\[251\]_reg/SI hold 26.2 ps after 1 delay cells HB2xp67_ASAP7_75t_L
   eco: ss worst setup 574.6 ps, hold 26.2 ps through the new cells
   eco: u_unit1.rd_stage_odd\[251\]_reg/SI hold 12.4 ps after 1 delay cells HB2xp67_ASAP7_75t_L
   eco: ff worst setup 756.9 ps, hold 12.4 ps through the new cells

The OA21 inputs held at +58.3 and +80.9 ps at SS and +20.3 and +33.4 ps at FF with no delay cell. The ECO's detailed
route ended with no violation on its first try (10 minutes 46 seconds of routing), and its electrical round found no
pin over a limit at SS, TT and FF in both modes. These are the figures of the ECO trial on the Release 1.1 build
(runs/eco_release_1_2.rst).

The routed-hold stage then extracted ``eco_3_checked`` and timed it at FF::

   routed_hold: ff before: worst setup 170.0 ps, hold 10.0 ps
   routed_hold: 0 delay cells for 0 endpoints, 0 nets to route

No endpoint was under 3 ps, so the stage added nothing. Its make recipe should then have skipped the route and the
electrical round, but it tested the list for a size above zero, and the empty list held one newline: the route ran on
the unchanged database (5 minutes 22 seconds of detailed routing, no violation) and the electrical round found no pin
over a limit. The test is mended in a later commit (623613d, a list with no name is now an empty file and the recipe
looks for a line with text); the build here is cf1cbbf's as it stands. The final database has 109,537 standard cells.
The flow's one-corner final reports: setup +7.7 ps and hold +17.5 ps at SS, hold +10.0 ps at FF (``6_final_ss.txt``,
``6_final_ff.txt``).

Own checks
~~~~~~~~~~

``bash scripts/own_checks.sh`` in the make passed seven of seven: reset values, scan shift (16 chains of 1,053 or
1,054 flops, chain 7 at 1,054 with the new register), clock tree, utilization and SLVT share (1.7%), bank register
sites (5,120 of 5,120, longest read net 29.12 um), floorplan, pins and chains, and hand-off views (each interface
group's slack at a small top within 1.6 ps of the block's; ``s_axil`` input hold +28.4 ps at SS and +7.6 ps at FF)::

    clk        16739    270.4    342.3     71.9        350          80
    cfg_clk      126    274.2    281.2      7.0        420          80
    check_clock_tree: PASS

Runtimes, eight threads: the start from synthesis to its GDS 106 minutes (tree stage 17 minutes, route 45 minutes with
23.5 of detailed route, the start's ECO and its two route tries 37 minutes), the Release 1.2 ECO to ``eco_3_checked``
26 minutes, the routed-hold stage 2 minutes, the needless route and electrical round 17 minutes, finishing, GDS and
views 10 minutes, the own checks 7 minutes, the ``--release`` run 25 minutes, beside a CI run.

Test of the routed-hold stage
-----------------------------

The stage was tried before the build of cf1cbbf on a build that had taken the other branch. A fresh clone of 4b6d7d5
(the stage's first form) built the start and the ECO to ``eco_3_checked`` with the same scripts as cf1cbbf; that start
took the branch of the 0285b40 build (38 buffers in 31 nets, 143 hold buffers, ECO route on the first try). The
make was stopped there, the clone fast-forwarded to cf1cbbf, and ``make build/pnr/eco_5_checked.odb`` ran the stage::

   routed_hold: ff before: worst setup 167.3 ps, hold -0.8 ps
   routed_hold: endpoint u_unit4.cleared[117]_reg/SI at -0.8 ps
   eco: u_unit4.cleared\[117\]_reg/SI hold 11.4 ps after 1 delay cells HB1xp67_ASAP7_75t_L
   routed_hold: ff after 1 delay cells: worst setup 167.3 ps, hold 8.4 ps
   routed_hold: ss setup 768.9 ps, hold 70.4 ps through 1 delay cells; worst setup 10.1 ps, hold 15.7 ps

The route of the two touched nets ended with no violation, and the electrical round found no pin over a limit. A
timing session of the routed database on its own extraction read worst hold +8.4 ps at FF (the mended link +15.0 ps)
and +15.7 ps at SS, and setup +10.1 ps at SS. ``make handoff THREADS=4`` and ``signoff run --release`` in their own
folder then ended ``SIGNOFF PASS chalk_csu: 31 passed; not applicable: antenna, levels, faults``, with hold
+0.008373 ns (u_grid_out.beat_data[118]_reg/QN to u_grid_out.gen_entry[8].stored[276]_reg/SI at FF in both modes),
setup +0.010132 ns, frozen 7 of 7 (cells_added 15, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted
40), rebuilt 11 of 11 and record 24 of 24. That build is a test, joined from two commits, and not the release.

The test also showed why the stage reads the functional constraints only. Sessions with the shift constraints alone
read hold at -110 ps on cfg_clk-to-clk paths, because OpenSTA gave ``cfg_clk`` no source latency at the divider's
clock gate, and, with those paths left out, 40 endpoints under 3 ps on clk-to-clk paths (worst -18.6 ps), where
sign-off's shift mode had missed on one link only. The stage stopped on both, as it should on more than 40 endpoints
or a cell that cannot reach the aim. With the placement estimate as the resizer's parasitics source, it read
+8.6 ps after its delay cell where a new session read +30.5 ps, and sized the cell too big; it now sets no source.

Build of 0285b40
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 0285b40 with an empty build
folder, from 07:34 to 09:52 UTC on 2026-12-22. The make's own sign-off run was stopped as it started, since the
committed views were still those of the ECO trial and its ``rebuilt`` check failed (2 of 11); the 11 text views of
this build were committed as 07655cf (``views/`` only), the clone was fast-forwarded to it, and
``signoff run signoff/chalk_csu.toml --release`` ran on the same build from 09:52 to 10:17 UTC. The make's own
checks ran beside it.

Verdict
~~~~~~~

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 287 s
   FAIL  slack        34 of 36 items passed, 720 s
           fail hold/func/FF: -0.00077 ns (at least 0), u_grid_out.gather[18]_reg/QN to u_unit4.cleared[117]_reg/SI;
           1 of 36410 endpoints miss, by 0.00077 ns in all
           fail hold/shift/FF: -0.00077 ns (at least 0), the same path
   PASS  equiv        6 of 6 items passed, 764 s
   PASS  rtl          6 of 6 items passed, 1227 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL chalk_csu (not signed off): 30 passed; failed: slack; not applicable: antenna, levels, faults

Every other check passed: lock, size, placement, structure, grid, design, lvs, crossings, parasitics, electrical
(13 of 13), corners, bench (15 of 15), coverage, macros, exceptions, constrained, clocks, sdc, routing, power, drc,
gatesim (24 of 24), mutants, ir and goals. Frozen figures: cells_added 14, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 38. Setup slack +10.132 ps; hold slack -0.770 ps; power 85.47 mW; static IR drop
2.00% (14.0 mV); clock slew 44.6 ps at TT. Release 1.2 is therefore not signed off.

The failing path
~~~~~~~~~~~~~~~~

The flow's own one-corner final report of this build gives the same figure (``6_final_ff.txt``: hold WNS -0.8 ps,
TNS -0.8 ps; ``6_final_ss.txt``: setup +10.1 ps, hold +15.7 ps). The path is a scan link between two ``clk``
registers that the functional ECO does not touch: the launching flop hangs on a leaf of the ``u_grid_out`` gather
gate (188.3 ps at FF), the capturing one on a leaf of ``clock_tap3`` (228.1 ps), and the link is a bare wire
(QN to SI 2.5 ps). A timing session of the rebuilt start's own final database and SPEF at FF, with the current
functional constraints, reads the same -0.8 ps on this path, so the miss is in the start that ``make`` rebuilt
from e8c6139, not in the change. The Release 1.1 ECO mends hold on placement estimates before its route, and no
step after its route times hold again, so a rebuild that lands the route a little differently can keep such a miss.

The rebuilt start
~~~~~~~~~~~~~~~~~

The start did not repeat the Release 1.1 record. ``build/release_1_1/checksums.txt``::

    6_final.gds: FAILED
    6_final.v: FAILED
    views/chalk_csu_pwr.v: FAILED

Its stage reports against the record (runs/signoff_release_1_1.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 record
     - Start rebuilt here
   * - Tree stage: setup SS, hold SS / FF, ``clk`` latest sink and skew, cells
     - +7.0, +10.3 / +1.2, 323.1 and 32.4 ps, 107,224
     - +7.0, +10.3 / +1.2, 323.1 and 32.4 ps, 107,224
   * - Global route: ``clk`` latest sink and skew; cells after its repair
     - 347.2 and 43.3 ps; 108,500
     - 346.1 and 42.2 ps; 108,503
   * - ECO: buffers, hold buffers, AXI4-Lite delay cells, cells added or resized
     - 37 in 30 nets, 368, 9, 1,036
     - 38 in 31 nets, 143, 10, 988
   * - ECO route
     - DRT-1231 on the first try, no markers on the second
     - no markers on the first try
   * - Cells after the ECO
     - 109,523
     - 109,477

The builds part in the placement stage's ``optimize_mirroring`` (see the README, Open items); this build is of the
same kind as the earlier build of db570ca (346.1 ps, 143 hold buffers).

The Release 1.2 ECO on it
~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   eco: register clocked by clknet_4_8_0_cfg_clk, 3.1 um from its driver
   eco: register in chain 7 of 1053 flops between u_unit1.data_forward\[1\]_reg and u_unit1.rd_stage_odd\[251\]_reg
   eco: 12 cells added, 22 fill cells removed
   eco: u_unit1.rd_stage_odd\[251\]_reg/SI hold 24.9 ps after 1 delay cells HB2xp67_ASAP7_75t_L
   eco: ss worst setup 575.0 ps, hold 24.9 ps through the new cells
   eco: 36 nets to route, 23 of them routed before
   eco: u_unit1.rd_stage_odd\[251\]_reg/SI hold 18.9 ps after 1 delay cells HB3xp67_ASAP7_75t_L
   eco: ff worst setup 757.1 ps, hold 18.9 ps through the new cells

The OA21 inputs held at +58.1 and +80.0 ps at SS and +20.2 and +32.9 ps at FF with no delay cell. The ECO's detailed
route ended with no violation (10 minutes of routing), and its first electrical round found no pin over a limit at
SS, TT and FF in both modes. 109,491 standard cells in the final database.

Own checks
~~~~~~~~~~

``bash scripts/own_checks.sh`` in the make passed seven of seven: reset values, scan shift, utilization and SLVT
share, bank register sites, floorplan, pins and chains, hand-off views and the clock tree::

    clk        16739    270.0    343.2     73.2        350          80
    cfg_clk      126    273.2    280.8      7.6        420          80
    check_clock_tree: PASS

Runtimes, eight threads: the start from synthesis to its GDS 95 minutes (tree stage 16 minutes, route 44 minutes
with 22 of detailed route), the Release 1.2 ECO, its route, electrical round, finishing and views 43 minutes, the
``--release`` run 26 minutes.

Not run
~~~~~~~

- A stage that times hold again on the extracted parasitics after the ECO route and mends a miss with a delay cell
  in a free site was planned as the fix and not written; the build has not been repeated.
- The ``--record`` run was not needed: the record check passed 24 of 24.
