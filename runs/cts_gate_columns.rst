Clock gate columns
==================

This run took the placed database of the previous netlist (the one routed in :doc:`route_balanced_tree`) through the
clock tree stage twice, once with the committed script and once with the changes below, on two threads. The figures
were read one corner at a time with placement parasitics.

The tree was read stage by stage at SS. The gate branch reached the 54 clock gates through three built levels and
took up to 94 ps, and the output gates of ``u_grid_out`` (522 registers each) arrived last, so every other group was
padded with delay cells to match them. Eight of the ten SRAM buffers hung on that branch's net, which cost 16 ps.

The stage now groups the gates into columns after the tree is built, band columns and columns beside the SRAMs kept
apart, and drives each column from one BUFx16f on the band fed by the nearest trunk buffer. The gates are ICGx5 and
the leaf buffers BUFx12f. SRAMs hang only on taps, on buffers below them or on the columns beside the SRAMs. The
divided clock's registers are balanced with the rest, measured on their late arrival less the 5% derate, because
with both corners loaded their early arrival takes the fast corner's latency up to the divider. ``repair_design``
runs with a 20% slew and capacitance margin ahead of hold repair, since the routed slew had been 1.2 to 1.8 times the
placement estimate on most failing pins.

.. list-table::
   :header-rows: 1

   * - Figure at the stage
     - Committed script
     - Gate columns
   * - ``clk`` insertion, late (ps)
     - 365.8, 392.2
     - 339.3, 364.2
   * - ``clk`` mean, register skew (ps)
     - 350.6, 27.2
     - 325.2, 27.2
   * - ``cfg_clk`` insertion, late (ps)
     - 286.5, 308.4
     - 325.5, 350.3
   * - Earliest SRAM to latest register, late (ps)
     - 79.0
     - 72.4
   * - Slew and capacitance misses, SS and FF
     - 9 and 0
     - 0 and 0
   * - Setup WNS and TNS at SS
     - -12.3 ps, -0.08 ns
     - -36.2 ps, -0.59 ns
   * - Hold WNS at SS and FF (ps)
     - +10.7, -1.1
     - +4.6, -2.1
   * - Cells
     - 102,581
     - 103,692

The stage took 27 minutes. The setup loss is on the plane units' add path from ``sum_slot``, whose launch register
now arrives 30 ps after its capture register. The RTL change of the next netlist removes that path. The insertion is
still over the 350 ps of the specification once routing adds its 20 to 25 ps. After setup repair and legalization the
bank gates of the units arrive last, and the second balancing pads every other group up to them.
