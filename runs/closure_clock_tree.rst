Clock tree targets: SRAM window and insertion by segment
=========================================================

The specification holds ``clk`` to 350 ps of insertion at the latest sink and 80 ps of skew over every sink,
``cfg_clk`` to 420 ps, all at SS on the routed database as ``scripts/check_clock_tree.py`` reads them (late arrival,
5% derate included). The clean-checkout run of commit b2c73a5 read 395.9 ps and 103.0 ps, the earliest sink an SRAM
clock pin (:doc:`signoff_clean_checkout`).

Skew
----

The SRAMs were hung 40 ps ahead of their bank registers in the tree stage, and routing moved the leads to 39 to
75 ps, because the long register leaves are routed on M2 to M4 (:doc:`closure_clock_slew`) and slow down more than an
SRAM's own short feed. With the registers spread over about 60 ps after routing, an SRAM 75 ps ahead of the mean
opened the window to over 100 ps.

Commit 4610eed sets the lead to 20 ps in the tree stage, and the ECO stage brings each SRAM back to that lead on the
extracted parasitics, adding a delay cell ahead of its clock buffer or taking one out where it is 10 ps or more off.
The SRAM input hold that the smaller lead no longer covers is left to the hold repair of the tree stage and the ECO,
with delay cells in the rows beside the write-back columns.

Insertion
---------

``scripts/clock_segments.tcl`` lists the clock path of the latest sink stage by stage, with one corner loaded. The
table below is its output on the final database of the closing run (:doc:`signoff_closing_run`), with its extracted
parasitics at SS. Arrivals are late arrivals, with the 5% derate. The span is the half perimeter of the net's pins.
The working build's route of the same tree gave the same path within 6 ps (404.5 ps before its ECO).

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 10 10 8 8 20

   * - Stage
     - Cell
     - Arrival in (ps)
     - Cell (ps)
     - Wire (ps)
     - Loads
     - Span (um)
     - Floor
   * - ``clk`` port
     -
     - 0.0
     -
     - 4.9
     - 1
     - 4
     - as is
   * - ``clock_trunk_root``, up the west strip
     - BUFx24
     - 4.9
     - 23.9
     - 14.2
     - 2
     - 123
     - about 0.33 ps/um on a repeated M7 trunk (this stage's own rate)
   * - ``clock_trunk_repeater1``, up and along the band
     - BUFx24
     - 43.0
     - 31.7
     - 21.0
     - 3
     - 125
     - the same, 41 ps for 125 um
   * - ``clock_trunk_centre``, star to 14 drivers
     - BUFx24
     - 95.7
     - 38.9
     - 37.7
     - 14
     - 200
     - a repeated branch to the one driver, about 25 ps
   * - ``clock_band_gates9``, gate driver
     - BUFx16f
     - 172.3
     - 31.2
     - 2.0
     - 11
     - 11
     - one stage, about 30 ps
   * - two balancing cells
     - BUFx2
     - 205.5
     - 39.0
     - 0.4
     - 2
     - 1
     - none, where this group sets the target
   * - ``u_grid_out.gen_entry[6]`` clock gate
     - ICGx5
     - 244.8
     - 35.3
     - 5.6
     - 3
     - 71
     - one gate, as is
   * - first built level
     - BUFx12f
     - 285.7
     - 24.4
     - 3.0
     - 3
     - 34
     - 522 sinks in leaves of 16 need one level between gate and leaves, as is
   * - second built level
     - BUFx16f
     - 313.2
     - 26.3
     - 23.1
     - 8
     - 73
     - none, a level more than the fanout needs
   * - leaf
     - BUFx12f
     - 362.6
     - 28.9
     - 6.9
     - 17
     - 53
     - as is
   * - ``u_grid_out.gen_entry[6].stored[232]`` clock pin
     -
     - 398.4
     -
     -
     -
     -
     - 

The path to the band centre takes 135 ps to the centre buffer's output where a repeated M7 trunk of that length
(250 um) takes about 85 ps, and the centre's star net adds 38 ps of wire where a branch of its own would add about
10 ps. The balancing cells (39 ps) and the extra built level with its 73 um net (49 ps) follow. Together these are
about 165 ps above the floors, three times the 48 ps by which the target is missed. The largest single excess is the
trunk with the centre's star, about 85 ps over a repeated trunk that feeds each driver on its own branch.

A fourth tree design would replace the centre's star with a repeated trunk along the band that feeds each tap and gate
driver from its own repeater, and would let the builder put 522 sinks below a gate in two levels. It was not tried in
this pass, so the insertion target stays in ``signoff/pending`` with the figure of the closing run and this table as
its cause.

The closing run's figures are in :doc:`signoff_closing_run`. The fourth design, built from this table, is recorded
in :doc:`clock_tree_express`. Its tree stage showed that the two balancing cells came from the second pass, which met a
stale target, and that a trunk repeater of its own gains far less than the 85 ps estimated above, because each
repeater adds a cell stage of 30 to 39 ps. The express line gained 11.3 ps (runs C and D there).
