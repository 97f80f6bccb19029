Release 1.1 build
=================

``make signoff THREADS=8`` ran in a fresh clone of commit 99382f2 with an empty build folder. It built synthesis,
floorplan, power grid, placement, the fourth clock tree and the route to ``5_route.odb`` and stopped in the ECO's
detailed route. The ECO script was mended (commit a1775f4, which changes only ``flow/eco.tcl``,
``flow/eco_electrical.tcl`` and ``flow/electrical.tcl``, read by no stage before the ECO), the clone was
fast-forwarded to it, and ``make handoff THREADS=8`` rebuilt every stage from the routed database's extraction on:
the ECO, its electrical rounds, finishing, the GDS and the views. The stages up to the route are therefore those of
commit 99382f2 and the rest those of a1775f4. A build of one commit from synthesis to sign-off was not made.

Flow
----

Figures are the stage reports of this build (``reports/*.txt``), at SS with the 5% late derate where not said
otherwise. The tree stage and global route time both corners in one session; the rows from the detailed route on
are timed on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - ``clk`` latest sink and skew (ps)
     - Overflow or DRC
     - Cells
   * - clock tree
     - +7.0
     - +10.3 at SS, +1.2 at FF
     - 323.1 and 32.4
     -
     - 107,224
   * - global route and its repair
     - -18.6
     - +7.8 at SS
     - 347.2 and 43.3
     - 0 overflow
     - 108,500
   * - detailed route, extracted
     - -1.1
     - +9.9 at SS, -7.0 at FF
     -
     - 0 markers
     - 108,500
   * - ECO repair, before its route
     - +10.7
     - +18.4 at SS, +12.0 at FF
     -
     -
     - 109,523
   * - ECO route, electrical round 1, finish (one corner a session)
     - +7.7
     - +17.5 at SS, +10.0 at FF
     - 342.3 and 62.9
     - 0 markers; 0 pins over a limit at SS, TT and FF in both modes
     - 109,523

The tree stage and the global route repeat the fourth tree's trial (:doc:`clock_tree_express`, run I) to the
tenth of a picosecond. The detailed route took 120 minutes and ended with no markers. The last row is from the
final reports (``6_final_ss.txt``, ``6_final_ff.txt`` and their clock reports), where the ``clk`` figures are the
flow's own at SS on the extracted parasitics; the own clock tree check below measures them its own way.

The ECO's first attempt
-----------------------

With the scripts of 99382f2 the ECO found 30 nets over a slew limit on the routed parasitics (37 buffers), five
setup endpoints and 1,075 hold endpoints, and put in 368 hold buffers and nine delay cells on the AXI4-Lite inputs
(1,036 cells added or resized, 2,062 nets touched). Its incremental detailed route then stopped::

    [ERROR DRT-1231] Pin u_unit2.cleared\[118\]_reg/SE does not have access point
    Error: eco.tcl, 301 DRT-1231

The flop itself was locked and unchanged, so the likely cause is a changed cell that the legalizer put against it,
taking the access points of its scan-enable pin; the placed database was not kept, so the neighbour was not
identified. An earlier build of the same scripts (commit db570ca, cut off by a machine restart during its sign-off
run, so none of its figures count here) routed its ECO without this error. Its tree stage read the same figures as this
build, its global route read ``clk`` 346.1 ps with 42.2 ps of skew (347.2 and 43.3 here), and its ECO put in 38
buffers in 31 nets and 143 hold buffers where this one put in 37 in 30 and 368. The routing stage therefore does not
repeat exactly between builds on eight threads; why was not looked into. The sign-off run that
``make signoff`` started after the failed stage had no final database and failed; it is not counted.

Commit a1775f4 legalizes every cell that the ECO added, moved or gave a new width with one empty site on either side
(``legalize_changed`` in ``flow/electrical.tcl``), so that no changed cell abuts a locked one, both in the ECO and in
its electrical rounds, and keeps the placed database (``5_eco_placed.odb``) before the detailed route.

The second attempt, ``make handoff THREADS=8`` at a1775f4 from the routed database's extraction on, repeated the
ECO's repair exactly (the same 37 buffers, 368 hold buffers, nine delay cells and 1,036 changed cells, 1,030 of them
padded) and stopped on the same pin::

    [ERROR DRT-1231] Pin u_unit2.cleared\[118\]_reg/SE does not have access point

The placed database showed the flop's neighbours in its own row and the rows above and below it unchanged from the
routed database; the nearest new cells are two hold buffers two rows up. The pin access step had reported no pin
without an access point (``#stdCellPinNoAp = 0``) in either attempt. The step chooses one access pattern for each run
of abutting cells in a row, so a change elsewhere in the flop's run may be what left its pin without one; this was
not confirmed.

Commit 118959b (with 6d0be8d) ends ``flow/eco.tcl`` at the placed database and routes it in a session of its own,
``flow/eco_route.tcl``. A try that stops on DRT-1231 names the pin's cell in ``5_eco_nudge.txt``, and the next try
moves each named cell to the nearest free site in its row and reroutes its nets, at most three tries. In this build
the placed database of the second attempt was kept, since the ECO before it is unchanged, and the first try was not
run again: the list was written with ``u_unit2.cleared\[118\]_reg``, as a first try would have written it, and the
second try ran by hand with the recipe's command, followed by ``make handoff THREADS=8``.

Its second try moved the flop by one site (``eco_route: moved u_unit2.cleared\[118\]_reg by 1 sites``) and
rerouted its five nets, and the detailed route then ran three iterations to no markers. The ECO's lines in this build::

    eco: 6 pins over a limit on the routed parasitics
    electrical: retire_data[536] upsized _125551_ from NOR2x1_ASAP7_75t_L to NOR2x2_ASAP7_75t_L
    electrical: _064627_ split by electrical_buffer14122 (BUFx4_ASAP7_75t_L) at 226.9 118.7 um
    electrical: _073562_ split by electrical_buffer14123 (BUFx4_ASAP7_75t_L) at 282.6 3.3 um
    [INFO RSZ-0038] Inserted 37 buffers in 30 nets.
    [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0046] Found 1075 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 368 hold buffers.
    eco: 9 delay cells on the AXI4-Lite inputs
    eco: 5 read-net gates moved beside their registers
    eco: 1036 cells added or resized
    legalize: 1036 changed cells, 1030 of them padded by one site on each side
    [INFO DRT-0199]   Number of violations = 0.
    electrical: round 1, 0 pins over a limit at ss tt ff in both modes

The ECO printed each SRAM's lead over its bank registers on the routed database: 19.4 to 42.0 ps.

Sign-off
--------

The text views were copied from this build into ``views/`` and committed (commit 54158b7), the clone was
fast-forwarded to it, and ``signoff run signoff/chalk_csu.toml --release --out build/signoff_release`` ran on the
build. A first start with ``--record`` as well was refused at once (``CI and releases compare figures with the
record; write it in a run of your own``). The run took 41 minutes and ended::

    PASS  slack        36 of 36 items passed, 724 s
    PASS  electrical   13 of 13 items passed, 710 s
    PASS  routing      6 of 6 items passed, 2399 s
    PASS  ir           2 of 2 items passed, 2466 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=15790 wire_length_um=1.0654e+06 power_mw=85.492 period_ns=1 setup_slack_ns=0.007652
      hold_slack_ns=0.009955 timed_endpoints=73464 ...
    SIGNOFF PASS chalk_csu: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure stayed within 2% of ``runs/signoff.csv`` (a slack within 2% of the period), so the record was not
written again. The plain sign-off run that ``make signoff`` makes after the hand-off was not run on this build; the
``--release`` run is the same set of checks with the release bars.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - What it printed
   * - slack
     - 36 of 36 items; setup +7.652 ps, hold +9.955 ps over both modes at SS, TT and FF
   * - clocks
     - clock slew 44.187 ps at TT (limit 60), 0 of 16,854 pins over; port skew of ``clk`` 24.5 to 29.6 ps (limit 50)
   * - electrical
     - 13 of 13 items, no data pin over a Liberty or SDC limit
   * - ir
     - VDD 1.84% (12.9 mV) and VSS 2.01% (14.1 mV) against 3%
   * - coverage, mutants
     - lines 740 of 740 and branches 241 of 241; mutants 30 of 30 caught, control 19 of 20, one survivor (the
       equivalent ``slot_select`` inversion)
   * - bench, gatesim
     - 12 of 12 bench runs; gate-level bench 24 of 24 items
   * - drc, lvs, routing, power
     - pass (DRC on 111 of 555 windows drawn by the tool; LVS traces metal to cell pins, the kit has no deck)

Own checks
----------

``bash scripts/own_checks.sh`` ran on the same build beside the sign-off run and passed seven of seven: reset values,
scan shift (16 chains of 1,053 or 1,054 flops, 16,854 registers), utilization and SLVT share (54.66% start
utilization, 1.7% SLVT), bank register sites (5,120 of 5,120), floorplan, pins and chains, the hand-off views and the
clock tree::

    clock      sinks   min ps   max ps  skew ps  limit ins  limit skew
    clk        16739    270.4    342.3     71.9        350          80
    cfg_clk      125    274.1    281.0      6.9        420          80
    check_clock_tree: PASS

The views check timed the ``s_axil`` inputs with the models at +25.7 ps hold at SS and +6.5 ps at FF, with no
minimum input delay, and every interface group within 5 ps of the block's own reports
(``check_views: 0 failures, tolerance 5.0 ps``).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - SHA-256
   * - ``6_final.gds``
     - 149,979,816 bytes
     - 63c61e808123f1162582e67dce441979137ddecd0977b8c3673973480bf814ef
   * - ``6_final.v``
     - 13,609,693 bytes
     - 97d9fe1aaaacec70dcd8aad0d6a3176e9dfee3374c638ad44e0c6406d47f9b9f
   * - ``views/chalk_csu_pwr.v``
     - 16,895,725 bytes
     - 0e8649bdb05fd3bcbf751bd6d42374852f66c407670a10438dff740b7e38c6e3
   * - ``6_final.spef``
     - 186,053,146 bytes
     - 0e5b45f2389d256428a0cb7aa9e8cb89f5f50c5589c3b74cf6f7a8507d05f748
   * - LEF, Liberty and SDC in ``views/``
     - 4.0 MB in 11 files
     - compared by sign-off's rebuilt check (11 of 11)

Runtimes, eight threads: synthesis to placement 10 minutes, clock tree 38 minutes, routing 120 minutes, the first
ECO attempt about 50 minutes to its stop, the second (extraction, hold reports and the ECO to its stop) about 35
minutes, the ECO route's second try 53 minutes (11 of them pin access), the electrical round, finishing, GDS and
views 42 minutes, the ``--release`` run 41 minutes with the own checks beside it.

Not run or not checked
----------------------

- No build of one commit from synthesis to sign-off: the stages to the route are those of 99382f2, the rest those of
  6d0be8d, and the first try of the ECO route was not run again at 6d0be8d.
- Whether the GDS, netlists and SPEF repeat in another build was not checked; the routing stage did not repeat
  between the two builds of these scripts named above.
- The cause of DRT-1231 on the flop's pin was not found.
