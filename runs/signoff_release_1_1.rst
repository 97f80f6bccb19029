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

The tree stage and the global route repeat the fourth tree's trial (:doc:`clock_tree_express`, run I) to the
tenth of a picosecond. The detailed route took 120 minutes and ended with no markers.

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
