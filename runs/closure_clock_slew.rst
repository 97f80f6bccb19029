Clock slew: leaves routed as signals
====================================

The clean-checkout run of commit b2c73a5 (:doc:`signoff_clean_checkout`) failed sign-off's clock slew limit of
60 ps at TT on one pin, 85.3 ps at ``u_unit2.cleared[112]_reg/CLK``, and the working build of the same scripts on
three pins, 97.9 ps. All of them hang on ``clknet_1_0__leaf_clock_tap2_net``, a BUFx16f driving 16 sinks over
102 um of wire on M2 to M4 only, although the route stage sets ``-clock M5-M7``.

Cause
-----

The global router applies the clock layer range only to clock nets that drive other clock cells
(``grt::GlobalRouter::isNonLeafClock`` in the installed OpenROAD). A leaf net, which drives register clock pins, is
routed as a signal, and most leaves end up on M2 to M4, where the wire has 20 to 46 ohm/um against 12 to 19 ohm/um on
M5 to M7. The tree stage estimates every clock wire at the M5 to M7 average, so it saw less than half of the leaf's
resistance and left it as it was.

The sink clustering bounds the distance between any two sinks of a leaf, not the wire. Sixteen sinks spread over a
50 um cluster need a Steiner tree about twice as long as its diameter, and the router added some detour, so the
50 um limit gave 102 um of wire.

Fix
---

Commit 4610eed keeps each leaf to 16 sinks within 30 um (``-sink_clustering_size 16 -sink_clustering_max_diameter
30``, from 24 and 50). The router's rule is left as it is, since no command of this OpenROAD moves leaf nets to the
clock layers. The tree stage's clock report now counts register clock pins over 60 ps at SS.

Result
------

The slews below were read one corner at a time on the extracted parasitics of the detailed route, before the ECO.
The "after" route is the working build of the netlist of commit aa4ef03 with the tree of commit 4610eed before its
hold exception was added. The hold exception acts after the tree is built.

.. list-table::
   :header-rows: 1

   * - Route
     - Leaf clusters
     - Clock pins over 60 ps at TT
     - Worst clock pin slew
   * - Clean checkout of b2c73a5
     - 24 sinks, 50 um
     - 1
     - 85.3 ps at TT (sign-off)
   * - Working build, tree of 4610eed
     - 16 sinks, 30 um
     - 0
     - under 50 ps at TT, SS and FF (no register clock pin over 50 ps)

The closing run's figures are in :doc:`signoff_closing_run`.
