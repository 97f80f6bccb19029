Clock tree: express line to the entry gates
===========================================

The closing run's tree missed the ``clk`` insertion target, 398.4 ps at the latest sink against 350 ps, with 380.6 ps
already at the end of the tree stage (:doc:`closure_clock_tree`). This record covers the fourth tree design, judged at
the tree stage on the closing run's placed database (``3_place.odb`` of commit 4610eed, whose inputs the later commits
do not change), on eight threads. All figures are at SS with the 5% late derate on placement estimates, as the tree
stage's own report gives them (``reports/4_cts_*_clock.txt``).

Cause
-----

The groups below the output buffer's nine entry gates (522 registers each, spread over 160 um) set the insertion in
every tree so far. Their subtree takes about 120 ps where a unit's gate takes about 70 ps, and their gates stand at
the far end of the band. Three things added to their path in the closing run:

- The second balancing pass after the setup repair took out delay cells from the group with the latest mean for
  eight rounds and then, with a group still carrying cells as the target, put a BUFx2 ahead of every entry gate
  (``cts: u_grid_out.gen_entry\[6\].u_entry_gate.u_cell is 28.2 ps early, BUFx2_ASAP7_75t_SL added``). Together
  with the first pass this left two cells, 39 ps once routed, on the latest sink's path.
- The entry gates' driver hung on the centre buffer's star of 13 loads over 200 um, 38.9 ps of cell and 37.7 ps
  of wire once routed.
- Sizing, hold cells and legalization after the last balancing moved the balanced groups by up to 12 ps, and a
  balanced group then held the latest sink.

Design
------

The tree now balances from a tree without delay cells at each pass, never adds delay past the latest sink, and steps
a cell down where a group ends more than 2 ps past the latest unbalanced sink, also once more at the end of the tree
stage. A second trunk line (express repeater beside the centre, east end at the entry column) carries only the
entry gates, the select gate and the gather gate, the entry gates are ICGx8DC, the first built level under a gate
is taken out where it only splits the net into six buffers or fewer, and the SRAMs are hung before the balancing.
The structure and the budget are in the plan, section Clock tree.

Runs
----

Partial runs stopped after the tree was built (before balancing) and give the unbalanced insertion. Full runs ran
the whole tree stage.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Run
     - Change over the row above
     - Unbalanced (ps)
     - Balanced (ps)
     - End of stage (ps)
     - Skew at end (ps)
   * - Closing run
     - Third tree
     - 355.6
     - 364.0
     - 380.6
     - 38.2
   * - A, partial
     - Balancing from a tree without cells, capped at the latest sink. East end fed from the centre, taking the
       entry column and the taps and drivers east of the centre. Middle level under the entry gates taken out
       (their buffers then drove 17 leaves over 80 um)
     - 364.5
     - 361.1
     - not run
     - 40.4
   * - B, partial
     - East end carries its column only. Middle-level removal dropped, since the entry subtree stayed at 117 ps
     - 361.7
     -
     -
     -
   * - C, partial
     - Branch buffer beside the centre for the west taps and drivers, output buffer drivers on the centre, first
       level under a gate taken out where it only splits the net
     - 339.2
     -
     -
     -
   * - D, partial
     - Express repeater beside the centre for the east end
     - 327.9
     -
     -
     -
   * - E, partial
     - SRAMs hung before the balancing, taps and drivers east of the centre on the centre, BUFx24 drivers beside
       the SRAMs
     - 327.6
     -
     -
     -
   * - F, full
     - Gather gate on the express line
     - 331.3
     - 332.1
     - 342.2
     - 46.5
   * - G, full
     - Entry gates ICGx8DC, step-down at the end of the stage
     - 324.9
     - 336.1
     - failed
     -
   * - H, partial
     - First-level removal dropped, step-down inside each balancing pass
     - 332.0
     - stopped
     -
     -
   * - I, full
     - First-level removal restored (commit ba4d813)
     - 324.9
     - 323.4
     - 323.1
     - 32.4

Run A showed that removing the middle level gains nothing when the level above must then drive long leaf nets, and
that moving drivers onto the east end adds a stage to each of them (the gather gate became the latest group). In run
F the balanced groups drifted past the entry groups after the repairs (``u_unit0.u_back_odd_gate`` ended at 319.0 ps
against 305.6 ps for the latest entry sink), which the step-down was written for. In run G the first balancing
overshot its target by 8.7 ps, because an HB1xp67's delay varies by up to 20 ps with its load. Run G then stopped with
``Error: cts.tcl, 739 extra characters after close-quote``, because the script was edited while the run was reading
it. Run H showed that taking the first level out is worth 7 ps at the latest sink, so it was restored in run I.

Run I's last report::

    stage 4_cts
    ss setup_wns_ps 7.0 setup_tns_ps 0.0
    ss hold_wns_ps 10.3 hold_tns_ps 0.0
    ff setup_wns_ps 126.3 setup_tns_ps 0.0
    ff hold_wns_ps 1.2 hold_tns_ps 0.0
    cells 107224 cell_area_um2 15522 slvt_pct 1.7
    clk ss sinks 16729 insertion_ps 299.7 late_insertion_ps 323.1 mean_ps 289.3 skew_ps 32.4
    cfg_clk ss sinks 125 insertion_ps 239.3 late_insertion_ps 301.0 mean_ps 238.2 skew_ps 2.8

The step-down at the end of the stage moved clock arrivals after the hold repair, so setup at SS fell to 7.0 ps and
hold at FF to 1.2 ps, where run F had 15.3 and 8.2 ps. The ECO repairs both on the extracted parasitics.

Global route
------------

The route stage now reports the clock tree after global routing, timed on the global-route estimate with the route
stage's layers and derates (``report_clock_tree_stage 5_global_route``). For a baseline, the closing run's tree
stage database was globally routed the same way in a session of its own, on three threads.

.. list-table::
   :header-rows: 1

   * - At global route, SS
     - Closing run's tree
     - Run I
   * - ``clk`` late insertion
     - 408.4 ps
     - 347.2 ps
   * - ``clk`` skew
     - 51.3 ps
     - 43.3 ps
   * - ``cfg_clk`` late insertion
     - 372.4 ps
     - 316.9 ps
   * - Setup at SS, hold at FF (before the global-route repair)
     - -21.2, -120.4 ps
     - -18.6, -94.3 ps
   * - Overflow
     - 0
     - 0

The closing run's tree read 408.4 ps here and 398.4 ps on its final extracted layout, so the global-route estimate
ran 10 ps high on ``clk`` insertion and 20 ps low on skew (71.4 ps final). On that scale run I would end near 337 ps
and 63 ps. Setup and hold at global route are close to the closing run's, which the ECO brought to +8.9 and +1.2 ps,
so the route went on to detailed routing.

``scripts/check_clock_tree.py`` on the tree stage databases, with no routed wires, routes the clocks itself on M2 to
M7 with the platform's layer parasitics. It read 443.7 ps and 102.8 ps of skew for run I, against 508.5 ps and
122.5 ps for the closing run's tree (``cfg_clk`` 365.0 against 420.5 ps). That estimate is far above the routed
figures for both trees and is used here only to compare them.

Detailed route
--------------

The route stage went on to detailed routing on eight threads (``make route``, scripts of commit ba4d813, 111 minutes
from the tree stage's database, with a CI run beside it), which ended with no violations::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.

``scripts/check_clock_tree.py`` on the routed database, with its own OpenRCX extraction of the routed nets, before
the ECO::

    clock      sinks   min ps   max ps  skew ps  limit ins  limit skew
    clk        16739    270.3    342.3     72.0        350          80
    cfg_clk      125    274.1    281.1      6.9        420          80
    check_clock_tree: PASS

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS, late, every sink
     - Release 1.0 (third tree, final database)
     - Run I (routed, before the ECO)
   * - Insertion
     - 398.4 ps
     - 342.3 ps
   * - Skew
     - 76.6 ps
     - 72.0 ps
   * - ``cfg_clk`` insertion
     - 334.9 ps
     - 281.1 ps

Routing added 19.2 ps to the latest sink (323.1 ps at the tree stage), close to the 17.8 ps of the third tree, and
the global-route estimate ran 4.9 ps high.

What is open
------------

The ECO has not run on this route, so the figures on the final database, after the SRAM clock rebalancing and the
hold cells, are not yet known. They come with the Release 1.1 build, and the ``clock_tree`` row stays in
``signoff/pending`` until the own check passes there. The tree stage's hold at FF (+1.2 ps after the last step-down)
is left to the ECO's 12 ps hold repair, whose result on this tree is not yet known either.
