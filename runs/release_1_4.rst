Release 1.4 build
=================

Release 1.4 lays out the ORIGIN repair at a config reset (an ORIGIN write taken only while the unregistered
``cfg_rst_n`` is high, and no mask on the origin outputs) and times ``scan_en`` in the shift mode. It was built
three times. The first build (65608a8) missed functional setup, the ``scan_en`` timing and the clock limits on the
tree it got. The second build (8a5e571) adds a ``scan_en`` tree built by location, a tree stage that moves registers
off upper tree nets and copies late enable logic beside its gates, and a fix of the balancing's trim; it meets every
setup and output budget and the ``scan_en`` timing, and misses hold at FF by 0.7 ps on one scan path, the clock slew
limit on three pins and the own clock tree check's insertion. The third build (dfe4a02) changes the stages after
the routed ECO only: the clock sink stage also moves registers over 55 ps of clock slew at TT, and every electrical
round puts a delay cell ahead of each register endpoint under 3 ps of hold. It passes every sign-off check; the own
clock tree check still misses its insertion (353.7 ps against 350 ps), which stands in signoff/pending.

First build (65608a8)
---------------------

A fresh clone of 65608a8 with an empty build folder ran ``make handoff THREADS=8`` from 16:57 UTC on 2026-12-23.
The make process was stopped once by mistake during the first electrical round of ``5_eco.odb`` and was started again
with ``make handoff``, which went on from ``5_eco_routed.odb``. The views were copied into views/ (8d1fa76), the
record was written by ``signoff run --record`` on that build, and the sign-off run of 42d2d93 (the views, the record
and signoff/pending, with the bench, model and interface commits that change no layout input) judged it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
     - Note
   * - ``3_place`` (functional, ideal clocks)
     - +1.3
     -
     - shift-mode repair: worst ``scan_en`` path from -306.6 to +300.8 ps with the 300 ps margin, 22 buffers and 69
       Vt swaps
   * - ``4_cts``
     - -62.5
     - +10.2 / +8.9
     - balanced tree: insertion 353.6 ps, skew 113.7 ps (stage report)
   * - ``5_route`` (before the routed repair)
     - -54.7
     - -6.4 / -125.1
     -
   * - ``5_eco`` repair
     - -73.4
     - +16.2 / +12.0
     - Vt swaps only; 135 hold cells, 5 AXI4-Lite input delay cells, 4 read-net gates pulled
   * - ``6_final`` (flow reports, one corner a session)
     - -45.7
     - +14.4 / +0.7
     - 111,927 cells, SLVT 1.9%; the clock sink stage moved 4 registers

Sign-off (``--record`` run on the build, before the views were committed)::

   FAIL  slack        32 of 36 items passed
           fail setup/func/SS: -0.045718 ns (at least 0), m_grid_tready to u_grid_out.u_beat_gate.u_cell/ENA; 2 of 36420 endpoints miss
           fail output_setup/func/SS: -0.031377 ns (at least 0), u_core_reset.reset_out_n_reg_copy12/QN to m_grid_tdata[68]; 8 of 324 endpoints miss
           fail setup/shift/SS: -0.10427 ns (at least 0), scan_en to u_grid_out.beat_data[27]_reg/SE; 297 of 53345 endpoints miss
           fail hold/shift/SS: -0.001768 ns (at least 0), scan_en to u_weights.cube_t2[10]_reg/SE; 3 of 53345 endpoints miss
   FAIL  clocks       12 of 16 items passed
           fail port_skew/func/SS/clk: 0.078586 ns (at most 0.05), u_grid_out.beat_data[234]_reg/CLK at 0.245, mean 0.3236
           fail slew/func/TT: 252.77 ps (at most 60), u_grid_out.beat_data[132]_reg/CLK; 2 of 16855 pins over
   PASS  power        66.69 mW on the run test=workload, mode func, corner TT
   PASS  ir           drop/VDD 1.8931 %, drop/VSS 1.5869 %
   SIGNOFF FAIL chalk_csu (not signed off): 26 passed; failed: slack, clocks, rebuilt

``rebuilt`` failed there because the views of Release 1.3 were still committed. The own checks passed six of
seven: reset values, scan shift (16 chains of 1,053 or 1,054), utilization (54.64% at the start) and SLVT share
(1.9%), bank register sites (5,120 at their sites, longest read-data net 27.60 um), floorplan and chains, and the
hand-off views. The clock tree check failed: ``clk`` from 262.7 to 387.5 ps over 16,739 sinks (limits 350 ps and
80 ps of skew).

Causes in the first build
-------------------------

The beat gate. The output buffer's beat gate hangs on the east end of the trunk, so its clock pin sees the clock at
about 160 ps at SS, while the registers that set the budgets' reference arrive at 323.6 ps on average. Its enable
comes from ``m_grid_tready`` (520 ps budget) through logic placed at x = 192 um, halfway between the port at the east
edge and the gate at x = 280 um. In the tree stage the register ``u_grid_out.beat_data[132]_reg`` hung directly on a
14-load upper net of the beat gate's subtree, 44.1 um from its driver, with 332 ps of clock slew at SS. It became
the gate's latest sink (380.1 ps), so the balancing took the 19.5 ps delay cell ahead of the gate out again and the
enable check stayed short. The same registers, clocked late, miss the ``m_grid_tdata`` output budget, and the earliest
(``beat_data[234]_reg``, 245 ps) misses the port register skew.

The scan enable tree. ``repair_design`` builds the ``scan_en`` tree for slew and load only. At placement it took
about 2.6 ns, and the shift-mode repair stopped once the 300 ps margin was met on placement estimates. Routed, the
tree took about 3.0 ns, so 297 scan enables miss the 5 ns shift period from the 2 ns budget by up to 104 ps. No stage
repairs hold from ``scan_en``, and three paths miss by up to 1.8 ps at SS.

Trials on the first build
-------------------------

- Moving registers more than 50 um out on upper nets to a leaf net before the balancing (the clock sink stage's
  search, run in the tree stage) found only four output buffer entry registers on the tree of this placement, not
  ``beat_data[132]_reg``, so it was not built.
- In a session on ``5_eco_placed.odb`` with placement estimates, a beat gate of ICGx5 in place of ICGx8DC took the
  enable check from -81.1 to -62.8 ps, because its setup is about 31 ps shorter. Moving the four cells of the enable
  cone beside the gate made it -107.1 ps and put the select gate's enable at -144.4 ps, since the cone's other inputs
  sit at x = 192 um.
- A tree stage with both changes (reach 40 um before the balancing, ICGx5 for the east column of gates) on the
  same ``3_place.odb`` moved eight registers, ``beat_data[132]_reg`` among them, and balanced the tree to 322.1 ps of
  insertion and 67.9 ps of skew (against 353.6 ps and 113.7 ps), with one clock pin over 60 ps (79.9 ps). Its
  setup repair ended at -17.5 ps on the beat gate enable, and the stage then stopped in the second balancing with
  EST-0104 (inconsistent parasitics state) at cts.tcl line 784. It was not routed.

The sign-off run at 42d2d93 on the same build, with the views committed and the pending list in place, ended::

   OPEN  slack        32 of 36 items passed
   OPEN  clocks       12 of 16 items passed
   PASS  rebuilt      11 of 11
   PASS  record       24 of 24 items passed
   SIGNOFF OPEN chalk_csu (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, levels, faults

Not run: a build of 42d2d93 itself, a second clean build, ``--release`` (it would fail on the open rows), and the
shift-mode hold report (``make shift-hold``).

Second build (8a5e571)
----------------------

What changed against 65608a8, each judged on the first build's databases before the build (4 threads, placement
estimates):

- Placement builds ``scan_en`` a buffer tree by location before the repair (flow/scan_enable_tree.tcl, b8ac485):
  1,409 buffers, six stages. After the tree stage, shift setup from ``scan_en`` read +2,236 ps and hold +317 ps at SS.
- The tree stage moves every register on an upper tree net among leaf buffers to the nearest leaf net within 20 um
  (b82b525; four registers, ``beat_data[132]`` and ``beat_data[234]`` among them), the east column of gates becomes
  ICGx5, the trim after the balancing no longer steps every group down when every group has a delay cell (in the
  first build all 64 groups were trimmed after each balancing), and the balancing after the setup repair runs in a
  session of its own on the saved database. In one session it had stopped with EST-0104 on two placements of the
  tried configurations and not on a third; the cause was not found. The tree stage's skew went from 113.7 ps (first
  build) to 42.6 ps at the balancing.
- Late enable logic is copied beside clock gates that stand more than 30 um from it (flow/enable_clone.tcl,
  8a5e571). With the tree balanced to 42.6 ps, the beat gate's enable still missed by 14.3 ps after the tree stage's
  repair, because ``m_grid_tready`` ran 170 um west to the enable logic and 88 um back east to the gate; copying its
  four cells beside the gate took it to +63.0 ps in the trial.

The build was a fresh clone of b82b525 with an empty build folder, ``make handoff THREADS=8`` from 22:44 UTC on
2026-12-23. It was stopped during the tree stage's second session, the clone was brought to 8a5e571 (which changes
only the tree stage's scripts and the back-end makefile's list of them), the tree stage's files were removed, and
``make handoff THREADS=8`` went on from ``3_place.odb`` at 23:07. It ended at 01:30 on 2026-12-24. The views were
committed in 4fed675. Its ``3_5_stitched.odb`` equals the first build's byte for byte (md5), and its ``3_place.odb``
equals the one that a separate session on four threads made from the first build's stitched database while the
scripts were tried (the stage runs on one thread).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
     - Note
   * - ``3_place`` (functional, ideal clocks)
     - +1.3
     -
     - ``scan_en`` tree of 1,409 buffers; the shift-mode repair found no setup miss; 98,388 placed cells
   * - ``4_cts``
     - +2.4
     - +10.5 / -0.4
     - tree stage report: insertion 320.3 ps, skew 43.5 ps; 4 registers moved, 8 cells copied (beat and select
       gates)
   * - ``5_global_route``
     - -37.8
     - -1.7 / -113.6
     - worst ``scan_out[12]``; clock insertion 349.7 ps, skew 60.7 ps on global-route estimates
   * - ``5_eco`` before / after the repair
     - -5.5 / +11.2
     - +2.7 / -10.2, then +19.4 / +12.0
     - 3 AXI4-Lite input delay cells
   * - ``6_final`` (flow reports, one corner a session)
     - +1.8
     - +16.9 / -0.7
     - 112,248 cells, SLVT 1.8%; the clock sink stage moved 4 registers; FF hold miss on
       ``gen_entry[8].stored[334]_reg/SI``

Sign-off (``--record`` run on the build with its views committed, before the pending list was brought up to date)
ended ``SIGNOFF FAIL chalk_csu (not signed off): 27 passed; failed: slack, clocks``: slack failed on hold at FF
(-0.682 ps, func and shift) and on the old pending rows that nothing failed under any more, clocks on the clock slew
at TT (86.283 ps at ``u_grid_out.gather[479]_reg``, 3 of 16,855 pins) and on the old port skew rows. Port register
skew read 24.8 ps at SS, 22.0 ps at TT and 30.8 ps at FF (limit 50 ps), setup at SS +1.831 ps, power 66.60 mW, IR
drop VDD 1.6471% and VSS 1.8677%. The own checks passed six of seven: the clock tree check read ``clk`` from 285.5 to
359.2 ps over 16,739 sinks (73.7 ps of skew; limits 350 ps and 80 ps) and failed on the insertion. ``make shift-hold``
read the shift mode's worst hold at +16.9 ps at SS and -0.7 ps at FF (the same scan path), and ``make
clock-figures`` gave the clock table of the integration notes.

The sign-off run at 6c1e6ca on the same build, with the record, the pending list and the documents committed,
ended::

   OPEN  slack        34 of 36 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  rebuilt      11 of 11
   PASS  record       24 of 24 items passed
   SIGNOFF OPEN chalk_csu (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, levels, faults

CI on a clean clone of 6c1e6ca passed 7 of 7 steps in 1179 s.

Causes of the misses in the second build
----------------------------------------

- Hold at FF, -0.7 ps: the scan path from ``u_grid_out.gen_entry[7].stored[342]_reg`` to
  ``u_grid_out.gen_entry[8].stored[334]_reg/SI``. The capturing register is one of the four entry registers that the
  clock sink stage moved after routing, from an upper net more than 50 um out to a leaf net 25 to 38 um away (the
  tree stage leaves such a register where no leaf lies within 20 um). That stage reroutes the changed clock nets and
  repairs no hold, and the capture clock arrives 34 ps after the launch clock at FF.
- Clock slew at TT, 86.3 ps, and the insertion of the own clock tree check, 359.2 ps at the latest sink: both on
  ``u_grid_out.gather[479]_reg``, which the tree builder put on a leaf net 41.4 um from its leaf buffer, while the
  other 15 sinks of that leaf lie within 24 um. Neither the tree stage's move (upper nets only) nor the clock sink
  stage (upper nets, 50 um) looks at leaf nets.
- Not tried in this session: moving registers far out on leaf nets as well, and a hold repair after the clock sink
  stage.

Third build (dfe4a02)
---------------------

What changed against 8a5e571, in the stages after the routed ECO only:

- The clock sink stage (flow/clock_sinks.tcl, 1d9440f) extracts ``5_eco.odb`` in a session of its own, lists the
  register clock pins over 55 ps of slew at TT (sign-off's limit is 60 ps), and moves each to the nearest leaf buffer
  of its own branch where that buffer is nearer than its own driver. The move of registers more than 50 um out on
  upper tree nets stays.
- Every electrical round (flow/eco_electrical.tcl) also times register-to-register hold in the functional mode at
  SS, TT and FF on its extraction, and puts an HB1xp67_ASAP7_75t_L ahead of each endpoint under 3 ps of hold whose
  setup slack is 60 ps or more (1d9440f; dfe4a02 takes the new cell from ``insert_buffer``'s result, since that
  command appends a number to the name it is given). The next round checks the routed result.

The build ran in a copy of the second build's folder, whose databases up to ``5_eco_routed.odb`` were made by the
same scripts on eight threads, with ``make handoff THREADS=8`` from the electrical rounds of ``5_eco`` on. Those
rounds found no pin over a limit and no hold endpoint under 3 ps, so ``5_eco.odb`` is the second build's. The clock
sink stage moved seven registers: the four entry registers more than 50 um out on upper nets, as in the second build,
and ``u_grid_out.gather[479]_reg`` (86.3 ps at TT), ``gather[200]`` and ``gather[499]`` (79.2 ps), from a leaf net
whose buffer stood 32 to 41 um away to the leaf 9.5 to 23.7 um away. The first electrical round after its route found
17 register endpoints under 3 ps of hold, all scan inputs in the output buffer (-0.68 to +2.86 ps), and put a
delay cell ahead of each; its first try stopped on the naming fault that dfe4a02 mends, and ran again from
``5_sinks_routed.odb``. The second round found no endpoint and no pin. The views were committed in fe5230d, and the
``--record`` run judged the build at that commit.

A clean build of 1d9440f (a fresh clone with an empty folder, ``make handoff THREADS=8``, brought to dfe4a02 during
the tree stage, before any stage that reads the changed file) made ``3_5_stitched.odb``, ``3_place.odb``,
``4_cts_repaired.odb``, ``4_cts.odb``, ``5_route.odb`` and ``5_eco_placed.odb`` equal byte for byte (md5) to the
second build's. Its make process was stopped once by mistake during the tree stage's balancing session, which ran
on and wrote ``4_cts.odb``, and make went on from there. It was stopped in the routed ECO's route to free the
machine, so its later stages were not compared.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
     - Note
   * - ``5_eco``
     - as the second build
     - as the second build
     - electrical rounds: no pin over a limit, no register endpoint under 3 ps of hold
   * - ``5_sinks``
     -
     -
     - 7 registers moved (4 far on upper nets, 3 over 55 ps of clock slew at TT); 17 hold delay cells in the first
       electrical round, none in the second
   * - ``6_final`` (flow reports, one corner a session)
     - +2.4
     - +16.9 / +3.0
     - 112,265 cells, cell area 16,013 um2, SLVT 1.8%; clock insertion at SS 329.6 ps, late 353.7 ps, no clock pin
       over 60 ps at SS

Sign-off (``--record`` run at fe5230d) ended ``SIGNOFF FAIL chalk_csu (not signed off): 27 passed; failed: slack,
clocks``, and both failed only on their four pending rows, under which nothing failed any more. Setup at SS
+2.433 ps, hold +3.039 ps (FF, functional and shift), clock slew at TT 40.3 ps at ``u_unit3.data_read[0]_reg`` with
no pin over 60 ps, port register skew 24.9 ps at SS, 22.1 ps at TT and 30.8 ps at FF (limit 50 ps), power
66.60 mW, IR drop VDD 1.6454% (11.5 mV) and VSS 1.8666% (13.1 mV). The rows were removed in 871d639, which also
carries the record.

The sign-off run at 7c3e395 on the same build, with the record, the pending list and the documents committed,
ended::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rebuilt      11 of 11 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS chalk_csu: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks on the build passed six of seven: reset values, scan shift, utilization and SLVT share (1.8%), bank
register sites (5,120 of 5,120; longest read net 27.19 um), floorplan, pins and chains, and hand-off views. The
clock tree check read ``clk`` from 285.4 to 353.7 ps over 16,739 sinks (68.3 ps of skew; limits 350 ps and 80 ps)
and failed on the insertion; ``cfg_clk`` read 304.4 to 310.4 ps. ``make clock-figures`` gave ``clk`` a mean arrival
of 300.6 ps, a latest register of 329.6 ps and 353.7 ps late, a late-against-early spread of 108.5 ps, and ``cfg_clk``
283.2, 285.9 and 310.4 ps and 53.5 ps. ``make shift-hold`` read the shift mode's worst hold at +16.9 ps at SS and
+3.0 ps at FF, with no scan enable among the 213 endpoints under 12 ps at FF.

Cause of the insertion miss. The latest sinks are the 256 read-staging registers of unit 1's odd bank, behind the
gate ``u_unit1.u_stage_odd_gate`` and three delay cells of the balancing (HB1xp67, HB1xp67, BUFx2), at 353.5 to
353.7 ps late. The balancing brings every group up to the tree's latest sink on placement estimates, where the
latest sinks (``u_unit4.sum_product``) read 345.8 ps late and many groups end within 2 ps of them, and routing then
adds up to 8 ps. Moving the outlying registers did not change this group.

Trial after the third build: taking balancing cells out after routing
---------------------------------------------------------------------

A trial clock sink stage (not in the flow) also took out the delay cell right ahead of each clock group whose
latest sink, moved registers aside, read over 346 ps late at SS on the extracted parasitics, where that cell's delay
kept the group within 30 ps under the bound and the slack through the group's registers exceeded the delay by 30 ps.
It ran in a copy of the third build's folder from ``5_eco.odb``, on four threads. Seven groups lost a cell of 19.9 to
28.5 ps: the read-staging groups of unit 1 odd, unit 2 even and unit 3 even and odd, the write-back groups of unit 3
even and unit 4 even, and unit 4's sum-product group. The first electrical round then put delay cells ahead of 39
register endpoints under 3 ps of hold, and the second found none.

On its final database the own clock tree check passed (``clk`` 285.4 to 344.3 ps, 58.9 ps of skew), but the
one-corner report at SS read -0.9 ps of setup on the ``m_grid_*`` outputs, which had +2.4 ps in the third build: the
port budgets count from the mean register arrival, which the seven earlier groups moved about 3 ps earlier. A cell
taken out moves the groups by its whole delay; stepping the cell down one size, only as far as the bound needs, would
move the mean less. Sign-off was not run on the trial.

Release run of 871d639
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of 871d639 from 06:21 UTC on 2026-12-24. Its
``3_5_stitched.odb`` equals the second build's, but its placement stage mirrored 32,008 flops against 32,009
(runs/repeat_placement.rst), so every later database differs and the run could not match the third build's record.
Its sign-off step was stopped when it began; the make then ran the own checks. Its one-corner flow reports read setup
+2.3 ps at SS, hold +17.6 ps at SS and +3.0 ps at FF, 112,253 cells; the clock sink stage moved the same seven
registers, and the first electrical round after it put delay cells ahead of 8 register endpoints. The own checks
passed six of seven; the clock tree check read ``clk`` from 283.9 to 352.8 ps (68.9 ps of skew) with the latest sink
``u_unit4.sum_product[28]_reg``. A ``--record`` run on this build was started at 10:29 and was ended by the stop
of that session.

Fourth build: the release build of 871d639, judged
--------------------------------------------------

The build of the release run above is the fourth build. On 2026-12-24 its clone was moved to b13615e, whose flow
differs from 871d639 only in the split of the placement stage (b12d266), the build's views were committed in its
clone, and ``signoff run signoff/chalk_csu.toml --record`` ran on it from 11:02 to about 11:35 UTC. It ended
``SIGNOFF PASS chalk_csu: 29 passed; not applicable: frozen, antenna, levels, faults, record``: setup +2.257 ps at SS,
hold +3.044 ps (FF), 66.593 mW at TT, IR drop VDD 1.6427% (11.5 mV) and VSS 1.885% (13.2 mV), clock slew at TT
40.248 ps at ``u_unit3.data_read[0]_reg``, ``clk`` port skew 27.0 ps at SS, 24.4 ps at TT and 32.9 ps at FF,
``cfg_clk`` 2.7 to 2.9 ps, mean ``clk`` arrival 301.1 ps at SS. Its views, record and the layout picture of its final
database are committed in 6c6c095, with the pending row of the clock tree check at 352.8 ps.

``make clock-figures`` and ``make shift-hold`` on its final database, run by hand with the recipes' commands on two
threads each, gave: ``clk`` mean arrival 301.1 ps, latest register 326.8 ps, 352.8 ps late, spread 109.0 ps
(16,729 registers); ``cfg_clk`` 281.1, 283.8, 308.1 and 53.2 ps (126 registers); shift-mode worst hold +17.6 ps
at SS (no endpoint under 12 ps) and +3.0 ps at FF (191 endpoints under 12 ps: scan inputs, data inputs and SRAM
write-data pins, no scan enable). Its own checks (from its ``make signoff``): six of seven passed; longest SRAM
read-data net 27.70 um, SLVT 1.8% (1,989 of 112,253 cells), spare flops within 39.4 um of every flop, and the views
check read the ``s_axil`` input hold at the small top at +31.9 ps at SS and +8.9 ps at FF.

Release run of 6c6c095
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was started in a fresh clone of 6c6c095 at 13:57 UTC on
2026-12-24, the first full build with the mirroring in its own session. Its ``3_5_stitched.odb`` (md5 70f268a3),
``3_place.odb`` (398915af), ``4_cts_repaired.odb`` (df0eace7) and ``4_cts.odb`` (48f6c4d5) equal the fourth build's,
and so do ``5_route.odb``, ``5_eco.odb``, ``5_eco_routed.odb``, ``5_eco_placed.odb`` and ``5_sinks_routed.odb``
(md5 of each, compared at 16:27 UTC), and ``6_final.odb``; its views equal the committed ones (the SPEF files differ
only in their date line). Its sign-off run ended ``SIGNOFF PASS chalk_csu: 30 passed; not applicable: frozen,
antenna, levels, faults``, with rebuilt 11 of 11 and record 24 of 24 (setup +2.257 ps, hold +3.044 ps, 66.593 mW).
Its own checks passed six of seven: the clock tree check read ``clk`` from 283.9 to 352.8 ps (68.9 ps of skew) and
failed on the insertion, which stands in signoff/pending. The make ended at 17:43 UTC with exit status 1 from the
own checks.

CI on a clean clone of 7d978aa, run beside its placement and tree stages: 7 of 7 steps passed in 947 s.
