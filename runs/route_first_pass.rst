First routed pass
=================

The frozen netlist (commit e93038a) went through the clock tree, routing, finishing and streaming stages of commit
d56505f in one ``make gds`` on eight threads. Global routing had no overflow and 1,216,140 um of wire. Detailed
routing ran 54 passes in 65 minutes and stopped with 12 violations::

   [INFO DRT-0199]   Number of violations = 12.
   [INFO ANT-0002] Found 0 net violations.

Finishing extracted the SPEF and timed the block with both corners in one session. The worst paths of that report:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst path
     - Slack (ps)
   * - Setup at SS
     - ``s_axil_awvalid`` to ``s_axil_awready`` (two-corner effect, see ``cts_hold_repair.rst``)
     - -62.1
   * - Setup at SS, ``clk`` paths
     - ``u_unit4.sum_pick`` to ``u_unit4.wr_back_even``
     - -34.6
   * - Hold at FF
     - ``s_axil_wvalid`` to ``s_axil_wready`` (two-corner effect)
     - -127.9
   * - Hold at FF, ``clk`` paths
     - ``u_unit4.data_read`` to ``u_grid_out.gather``
     - -10.2

.. list-table::
   :header-rows: 1

   * - Clock at SS, extracted
     - Result
     - Limit
   * - ``clk`` insertion
     - 396.8 ps (425.6 ps late)
     - 350 ps
   * - ``clk`` register skew
     - 90.8 ps
     - 80 ps
   * - ``cfg_clk`` insertion
     - 331.5 ps
     - 420 ps

Routing grew insertion by 20 ps and skew by 28 ps over the clock tree stage, so the tree's estimate of its own wires
is optimistic. The plane units' add path is the worst ``clk`` setup path at every stage. Its cause is in the RTL: the
sum cycle selects one of two product slots, then one of four products per point, before the 32-bit add. Registering
the slot-selected products a stage earlier removes the slot select and its fanout from the path.

Not run here: the sign-off command on this layout (started afterwards, no verdict recorded), the project's own checks
on the final layout, and an ECO stage for the 12 router violations and the hold misses. ``chalk_csu_route.png`` is
the routed picture. The SRAM timing rests on the typical-only SRAM model, so these figures are estimates.
