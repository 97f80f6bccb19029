Runs
====

Each row is one run of the flow on the full synthesized netlist, with a
record of what it decided. The placement rows end at ``3_place.odb`` and give
setup timing at SS with the functional constraints, ideal clocks and
placement parasitics. Hold and DRC are judged after the clock tree and
routing, and the overflow is from a trial global route where one was made.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Commit
   * - ``place_global_mode.rst``, timing-driven
     - global placement, stopped after 20 min
     - not reached
     -
     -
     -
     -
     -
     - 99,607 synthesized
     - uncommitted
   * - ``place_global_mode.rst``, routability-driven
     - detailed placement
     - -588
     - -383.6
     - not run
     - not run
     - not run
     - 30,507
     - 102,219
     - uncommitted
   * - ``place_reset_copies.rst``
     - detailed placement
     - -381
     - -66.7
     - not run
     - not run
     - not run
     - 30,492
     - 102,142
     - uncommitted
   * - ``place_handshake_pins.rst``, before
     - detailed placement
     - -84
     - -1.75
     - not run
     - not run
     - not run
     - 29,021
     - 93,208
     - uncommitted
   * - ``place_handshake_pins.rst``, after
     - detailed placement
     - -65
     - -1.82
     - not run
     - not run
     - not run
     - 29,011
     - 93,156
     - uncommitted
   * - ``place_timing_repair.rst``
     - detailed placement
     - +0.6
     - 0
     - not run
     - not run
     - not run
     - 29,006
     - 93,123
     - uncommitted
   * - ``place_scan_enable.rst``
     - detailed placement
     - +0.6
     - 0
     - not run
     - 0, trial global route
     - not run
     - 29,230
     - 93,649
     - uncommitted

   * - ``cts_hold_repair.rst``, before
     - clock tree
     - -145.6
     - -3.32
     - -165.7 at FF
     - not run
     - not run
     - 
     - 
     - e93038a
   * - ``cts_hold_repair.rst``, after
     - clock tree
     - -70.2 (-3.6 on ``clk`` paths)
     - -0.16
     - -93.3 at FF
     - not run
     - not run
     - 30,018
     - 102,176
     - d56505f
   * - same run, global route
     - global route
     - -75.1 (-44.6 on ``clk`` paths)
     - -1.44
     - -137.0 at FF
     - 0
     - not run
     - 30,018
     - 102,176
     - d56505f
   * - ``route_first_pass.rst``
     - detailed route, GDS
     - -62.1 (-34.6 on ``clk`` paths)
     - -0.47
     - -127.9 at FF (-10.2 on ``clk`` paths)
     - 0
     - 12 router violations
     - 30,018
     - 102,176
     - d56505f
   * - ``signoff_first_pass.rst``
     - sign-off, stopped before its end
     - -34.6
     - -0.34
     - -10.2 at FF
     - 0
     - not reached
     - 30,018
     - 102,176
     - d56505f
   * - ``route_balanced_tree.rst``
     - detailed route, finish
     - -27.2
     - -0.37
     - -10.2 at FF
     - 0
     - 0 markers
     - 30,077
     - 102,778
     - a4a5e05
   * - ``cts_gate_columns.rst``, same placement as above
     - clock tree
     - -36.2
     - -0.59
     - -2.1 at FF
     - not run
     - not run
     - not read
     - 103,692
     - b2c73a5
   * - ``eco_first_round.rst``, on ``route_balanced_tree.rst``
     - ECO, finish
     - -18.9
     - -0.07
     - +1.6 at FF
     - 0
     - 0 markers
     - 30,118
     - 102,917
     - b2c73a5
   * - ``route_second_pass.rst``
     - ECO, finish, GDS, views
     - +0.5
     - 0.0
     - +4.9 at FF
     - 0
     - 0 markers
     - 30,977
     - 106,295
     - b2c73a5
   * - ``signoff_second_pass.rst``
     - sign-off
     - +0.5
     - 0.0
     - +4.9
     - 0
     - pass
     - 30,977
     - 106,295
     - b2c73a5
   * - ``signoff_clean_checkout.rst``
     - ``make signoff``, clean checkout
     - -5.6
     - -0.01
     - +1.6
     - 0
     - pass
     - 30,984
     - 106,361
     - b2c73a5
   * - ``closure_setup.rst``, working build, tree before its hold exception
     - detailed route, before the ECO
     - 0.0
     - 0.0
     - not timed one corner at a time
     - 0
     - 0 markers
     - 31,377
     - 109,851
     - 4610eed, tree without the hold exception
   * - ``signoff_closing_run.rst``, clean checkout
     - detailed route, before the ECO
     - -4.5
     - -0.01
     - -4.3 (SS, two corners)
     - 0
     - 0 markers
     - 
     - 
     - 4610eed
   * - ``signoff_closing_run.rst``, clean checkout
     - sign-off
     - +8.9
     - 0.0
     - +1.2
     - 0
     - pass
     - 31,372
     - 109,779
     - 4610eed to route, 29d129c after it
   * - ``signoff_repeat.rst``, clean checkout of 2af78b5
     - sign-off
     - +8.9
     - 0.0
     - +1.2
     - 0
     - pass
     - 31,372
     - 109,779
     - 2af78b5
   * - ``closure_eco_electrical.rst``, ECO of d17311c on a copy of the closing build
     - sign-off electrical and slack
     - +8.9
     - 0.0
     - +4.9
     - 0
     - not run
     -
     - 110,511
     - 4610eed to route, d17311c after it
   * - ``clock_tree_express.rst``, run I routed
     - detailed route (global route -18.6 ps setup, clock 342.3 ps)
     - not timed
     -
     -
     - 0
     - 0
     -
     - 108,500 at global route
     - ba4d813
   * - ``clock_tree_express.rst``, run I
     - tree stage
     - +7.0
     - 0.0
     - +1.2
     -
     -
     - 31,083
     - 107,224
     - ba4d813
   * - ``signoff_release_1_1.rst``, Release 1.1 build, ECO tries 1 and 2
     - ECO detailed route, stopped on DRT-1231 both times
     - +10.7 (ECO repair)
     - 0.0
     - +12.0 (ECO repair, FF)
     - 0
     - stopped
     -
     - 109,523
     - 99382f2, then a1775f4 for the second try
   * - ``signoff_release_1_1.rst``, Release 1.1 build
     - sign-off (``--release``)
     - +7.7 (sign-off +7.652)
     - 0.0
     - +10.0 FF (sign-off +9.955)
     - 0
     - pass
     -
     - 109,523
     - 99382f2 to the route, 6d0be8d from the ECO on
   * - ``eco_release_1_2.rst``, functional ECO trial 1 on the Release 1.1 build
     - sign-off (plain run)
     - +7.7 (sign-off +7.652)
     - 0.0
     - +10.0 FF (sign-off +9.955)
     - 0
     - 0 (12 new nets unrouted)
     -
     - 109,537
     - ff974f8
   * - ``eco_release_1_2.rst``, functional ECO trial 2 on the Release 1.1 build
     - sign-off (plain run)
     - +7.7 (sign-off +7.652)
     - 0.0
     - +10.0 FF (sign-off +9.955)
     - 0
     - 0
     -
     - 109,537
     - 0b8b38c
   * - ``release_1_2.rst``, Release 1.2 build of one commit, start rebuilt from e8c6139
     - sign-off (``--release``)
     - +10.1 (sign-off +10.132)
     - 0.0
     - -0.8 FF (sign-off -0.770)
     - 0
     - 0
     -
     - 109,491
     - 0285b40
   * - ``release_1_2.rst``, test of the routed-hold stage (start and ECO of 4b6d7d5, stage of cf1cbbf)
     - sign-off (``--release``)
     - +10.1 (sign-off +10.132)
     - 0.0
     - +8.4 FF (sign-off +8.373)
     - 0
     - 0
     -
     - 109,492
     - 4b6d7d5 and cf1cbbf
   * - ``release_1_2.rst``, Release 1.2 build of one commit, start rebuilt from e8c6139
     - sign-off (``--release``)
     - +7.7 (sign-off +7.652)
     - 0.0
     - +10.0 FF (sign-off +9.955)
     - 0
     - 0
     -
     - 109,537
     - cf1cbbf
   * - ``release_1_3.rst``, trial of the SRAM clock gates (no spare cells)
     - sign-off, no ``--release``
     - +9.4 (sign-off +6.651)
     - 0.0
     - +2.8 (sign-off)
     - 0
     - 0
     - 15,795
     - 109,315
     - ad3c7c8
   * - ``release_1_3.rst``, Release 1.3 build
     - sign-off (``--release``)
     - +11.6 (one-corner report at SS)
     - 0.0
     - +4.8 FF (one-corner report)
     - 0
     - 0
     - 16,008
     - 111,295
     - a4ad879, e388a2a
   * - ``release_1_4.rst``, Release 1.4 build (not signed off)
     - sign-off
     - -45.7 (one-corner report at SS)
     - -0.2
     - +0.7 FF (one-corner report)
     - 0
     - 0
     - 16,064
     - 111,927
     - 65608a8
   * - ``release_1_4.rst``, Release 1.4 second build (not signed off)
     - sign-off
     - +1.8 (one-corner report at SS)
     - 0.0
     - -0.7 FF (one-corner report)
     - 0
     - 0
     - 16,012
     - 112,248
     - b82b525, 8a5e571
   * - ``release_1_4.rst``, Release 1.4 third build (not signed off: own clock insertion)
     - sign-off
     - +2.4 (one-corner report at SS)
     - 0.0
     - +3.0 FF (one-corner report)
     - 0
     - 0
     - 16,013
     - 112,265
     - 8a5e571, dfe4a02
   * - ``release_1_4.rst``, Release 1.4 fourth build (not signed off: own clock insertion)
     - sign-off
     - +2.3 (one-corner report at SS)
     - 0.0
     - +3.0 FF (one-corner report)
     - 0
     - 0
     - 16,014
     - 112,253
     - 871d639

The clock tree rows time every clock propagated, with both corners loaded in one session. Their worst
figures are the config feed-through and ``clk`` to ``cfg_clk`` paths, which that session times with mixed corners
(see ``cts_hold_repair.rst``), so the worst ``clk`` path is given too.

The first three rows come from the first full netlist (99,607 cells), the
rows up to ``eco_first_round.rst`` from the next one (15,960 flops, 11,666 um2 of
cells), and ``route_second_pass.rst`` from the netlist of commit 06b6818 (16,681
flops, 91,311 cells). Rows from ``route_balanced_tree.rst`` on were timed one
corner at a time from extracted parasitics, and their cells are the count of
the stage report.
Cell area is the figure of ``report_design_area``, standard cells and SRAMs
together. Cells counts the placed standard cells without taps, endcaps and
SRAMs. The placed picture is ``chalk_csu_place.png``.

A clean run of ``.ci/flow_check.sh`` on eight threads takes 9 min 26 s. Of
that, synthesis takes 2 min 2 s, the floorplan 11 s, the power grid 1 min 30 s
(mostly ``check_power_grid``), global placement 1 min 17 s, and repair with
detailed placement 1 min 20 s. The checks after placement take 3 min, most of
it the early sign-off run.
