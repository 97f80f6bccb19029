Routed pass with the rebalanced tree
====================================

This pass took the frozen design's placed database (94,887 cells) through the
clock tree stage with the balancing after the setup repair
(:doc:`cts_touch_up`), routing with the default rule on the trunk
(:doc:`route_trunk_rule`) and the finishing stage, on eight threads for the
routing and six for the tree. The clock tree stage took 19 minutes. Global
routing took 5 minutes and ended with no overflow, and detailed routing
converged to no marker in its fourth iteration::

    Total          5905645       1798174           30.45%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The routing stage took 46 minutes in all. The finishing stage, the GDS and the
views were then written. The timing below was read one corner at a time with
the extracted parasitics, as sign-off reads it.

.. list-table::
   :header-rows: 1

   * - Stage reached
     - WNS at SS (ps)
     - TNS at SS (ns)
     - Hold WNS at FF (ps)
     - Overflow
     - DRC markers
     - Cell area (um2)
     - Cells
   * - routed and finished
     - -27.2
     - -0.37
     - -10.2
     - 0
     - 0
     - 14,516
     - 102,778

Hold at SS reads -7.6 ps on two endpoints. The clock tree against the
previous routed pass, which kept the tree as balanced before the repairs and
the double-width trunk:

.. list-table::
   :header-rows: 1

   * - Figure at SS, routed
     - Previous pass
     - This pass
   * - Insertion of ``clk`` (ps)
     - 396.8
     - 373.6
   * - Late insertion of ``clk`` (ps)
     - 425.6
     - 400.7
   * - Register skew of ``clk`` (ps)
     - 90.8
     - 46.8
   * - SRAM lead (ps)
     - 52 to 75
     - 32 to 67
   * - Earliest SRAM to latest register (ps)
     - 128
     - 87

Several limits are still missed in this pass:

- The insertion of ``clk`` is over 350 ps, by 51 ps at the late arrival.
- Timed alone at SS, ``cfg_clk`` arrives at 398 ps (429 ps late), over its
  420 ps. With both corners in one session the stage read its latency 55 ps
  low and balanced it to the core clock on that figure. The stage now leaves
  the divided clock as built, which has not been routed yet.
- The window from the earliest SRAM to the latest register is 87 ps against
  80 ps. The SRAM leads of 40 to 54 ps set at the tree spread to 32 to 67 ps
  once routed. In the previous pass, routing had moved the gated subtrees by
  -12 to +31 ps against the placement estimate.
- 719 pins miss the slew or capacitance limit at SS (one of them
  capacitance), the worst a 613 ps slew against 320 ps, because nothing
  repairs design rules after the tree. A
  repair of slew, capacitance and hold on the global routes is the next step
  and has not been shown to route clean yet.
- The worst setup path (-27.2 ps at SS) and the worst hold paths (-7.6 ps at
  SS, -10.2 ps at FF) all run through the config port's combinational
  feed-through, from ``s_axil_awvalid`` to ``s_axil_awready`` and from
  ``s_axil_wvalid`` to ``s_axil_wready``. Its budget is the 2 ns period less
  900 ps on each side, and the 5% derates on the divided clock's 400 ps
  latency take about 40 ps of that at each check, so no delay cell fits the
  path at both corners. The next worst hold path in the core clock reads
  -4.1 ps at FF.

The sign-off command was not run on this pass. These figures rest on a
typical-only SRAM model.
