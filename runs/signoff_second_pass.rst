Second sign-off run
===================

``signoff run signoff/chalk_csu.toml -j 8`` ran to its verdict on the layout of :doc:`route_second_pass` (RTL of
commit 06b6818, stage scripts of commit b2c73a5), built in a working tree, in 42 minutes. Both modes were timed at
SS, TT and FF with the extracted parasitics::

    figures: ... synth_cells=91301 die_area_um2=53144 core_area_um2=50958 cell_area_um2=15416 wire_length_um=1.0864e+06
    power_mw=84.216 period_ns=1 setup_slack_ns=0.000519 hold_slack_ns=0.004926 timed_endpoints=72830 ...
    SIGNOFF FAIL chalk_csu (not signed off): 24 passed; failed: ir, slack, clocks, record; open: electrical; ...

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Result
     - What it printed
   * - lock, size, design, structure, placement, grid, macros, crossings, lvs, parasitics, corners, bench, power,
       exceptions, constrained, sdc, coverage, equiv, rtl, routing, gatesim, mutants, drc, goals
     - pass
     - 24 checks. DRC ran on 111 of 555 windows and set aside 63,960 markers in 16 rules that stock blocks break too.
       The one surviving mutant is the equivalent slot pointer of the plan.
   * - slack
     - pass, with stale rows
     - every item met (setup +0.5 ps, hold +4.9 ps over both modes and corners); it failed only because the three
       slack rows of ``signoff/pending`` had nothing under them, and they are removed
   * - ir
     - pass, with a stale row
     - VDD 1.65% (11.6 mV), VSS 1.69% (11.8 mV) with the 54 bump points a rail; the row is removed
   * - clocks
     - fail
     - slew/func/TT and slew/shift/TT: 97.9 ps against 60 ps on 3 of 16,696 clock pins, the worst
       ``u_unit2.cleared[112]_reg/CLK``
   * - electrical
     - open
     - 42 pins over the 320 ps slew limit at SS (worst ``_088962_/C``, 435 ps) and 16 at FF (worst 337 ps), in both
       modes
   * - record
     - error
     - ``runs/signoff.csv`` had no row yet
   * - frozen, antenna, rebuilt, levels, faults
     - n/a
     - nothing is frozen or rebuilt, the kit has no antenna rules, no macro is a hardened block, and no fault is listed

The three clock pins hang on one leaf net below ``clock_tap2`` (``clknet_1_0__leaf_clock_tap2_net``, a BUFx16f
driving 16 sinks over 102 um of wire). Its wire was decoded from the final database: 22.3 um on M2, 44.3 um on M3 and
35.1 um on M4, none on the M5 to M7 range that the routing stage sets for clocks, so the leaf runs entirely on the
thin lower layers. Neither the tree stage's repair nor the ECO touches clock nets after routing. The next step is to
keep leaf nets shorter (a smaller cluster diameter below the taps) or to give them a wider rule. The slew misses are the long data nets from small drivers
that :doc:`eco_first_round` left too. Both stand in ``signoff/pending``.

The project's own checks (``scripts/own_checks.sh``) on the same layout pass five of six:

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Own check
     - Result
     - Figures
   * - reset values (four-state netlist simulation)
     - pass
     - no control output unknown after reset, and a particle offered right after power-up streams known beats
   * - scan shift
     - pass
     - 16 chains of 1,043 or 1,044 flops, 16,696 registers, none off a chain
   * - clock tree
     - fail
     - ``clk`` 290.0 to 397.7 ps over 16,581 sinks (insertion 397.7 against 350, skew 107.7 against 80, the earliest
       sink an SRAM clock pin); ``cfg_clk`` 324.7 to 332.5 ps (limit 420)
   * - utilization and SLVT share
     - pass
     - SLVT 1.5% of cells
   * - bank register sites
     - pass
     - 5,120 of 5,120 at their sites, longest SRAM read net 26.3 um
   * - floorplan, pins and chains
     - pass
     - 5:2 outline at 54.4% start utilization, pins on their sides, SRAM orientations
