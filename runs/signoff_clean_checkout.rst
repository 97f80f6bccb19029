Clean-checkout run
==================

``make signoff THREADS=6`` ran in a fresh clone of commit b2c73a5 with an empty build folder: synthesis, floorplan,
power grid, placement, clock tree, routing, extraction, ECO, finishing, GDS, views, the full sign-off run and the own
checks, in one command. The clone was fast-forwarded to later commits while it ran. They change only records, the
README, the plan's text, ``signoff/pending`` and ``runs/signoff.csv``, none of them an input of a build stage.

The build reproduced :doc:`route_second_pass` up to the tree exactly (setup -21.7 ps, hold -44.5 ps at FF in the
stage's two-corner report). Routing on six threads instead of eight took 58 minutes and gave another route, with
0 violations after four iterations. The ECO moved 5 read-net gates, changed 508 cells and ended with 0 markers. The
flow's one-corner reports of the final database::

    ss setup_wns_ps -5.6 setup_tns_ps -8.5
    ss hold_wns_ps 1.6 hold_tns_ps 0.0
    ff hold_wns_ps 2.3 hold_tns_ps 0.0
    cells 106361 cell_area_um2 15423 slvt_pct 1.5

Sign-off read the same setup miss::

    fail setup/func/SS: -0.005624 ns (at least 0), u_grid_out.read_index[0]_reg/QN to u_grid_out.beat_data[242]_reg/D;
    4 of 36091 endpoints miss, by 0.008526 ns in all

The output FIFO's read select drives the beat register of every entry, and this route placed it 5.6 ps short where
the route of eight threads had left it met. The ECO held setup repair to Vt swaps of one footprint, which did not
close it. The miss stands in ``signoff/pending``, and runs repeat exactly only at one thread count, so ``make signoff``
should keep the default of eight threads that gave :doc:`route_second_pass`.

The sign-off run took 36 minutes and ended::

    SIGNOFF FAIL chalk_csu (not signed off): 25 passed; failed: slack, record; open: clocks, electrical; ...

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Result
     - What it printed
   * - lock, size, placement, structure, design, grid, crossings, lvs, parasitics, corners, macros, coverage,
       equiv, rtl, bench, exceptions, constrained, sdc, gatesim, drc, routing, mutants, power, ir, goals
     - pass
     - 25 checks, hold +1.6 ps over both modes and corners, IR drop VDD 1.65% and VSS 1.69%
   * - slack
     - fail
     - setup/func/SS -5.6 ps on 4 of 36,091 endpoints, as above. The row was added to ``signoff/pending`` after the
       check had run.
   * - clocks
     - open
     - slew/func/TT and slew/shift/TT: 85.3 ps against 60 ps on one pin, ``u_unit2.cleared[112]_reg/CLK``, the same
       leaf as in :doc:`signoff_second_pass`
   * - electrical
     - open
     - 45 pins over the slew limit at SS (worst ``_088983_/C``, 494 ps), 2 at TT and 1 at FF, in both modes
   * - record
     - fail
     - ``timed_endpoints`` was not in ``runs/signoff.csv``, since the recording run had left out the check that
       gives it; every recorded figure lay within 2%

The own checks on this layout pass five of six, as on the working build: scan shift (16 chains of 1,043 or 1,044
flops), reset values, utilization and SLVT share (1.5%), bank register sites (5,120 of 5,120, longest read net
24.6 um) and floorplan pass. The clock tree check fails with ``clk`` from 292.9 to 395.9 ps over 16,581 sinks
(insertion 395.9 ps against 350, skew 103.0 ps against 80) and ``cfg_clk`` at 332.5 ps.
