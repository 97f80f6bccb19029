Setup repair in the placement stage
===================================

``repair_timing -setup`` had stalled on the first netlists, where the single
reset register and an unregistered ``m_grid_tready`` left paths 400 to 600 ps
short. On the placement of ``place_handshake_pins.rst`` it finished in 20 s::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -62.192
        final |       1 |      44 |        8 |      0 |     0 |    +0.0% |    0.191

so the placement stage now runs it after ``repair_design`` and before
detailed placement, with pin swapping and gate cloning left out. Most of its
changes are Vt swaps. A size-up changes a cell's width in place, so the
placement script now leaves two sites between register columns, enough for a
bank register to grow to x3 without moving.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without repair
     - With repair
   * - WNS at SS
     - -65 ps
     - +0.6 ps
   * - TNS at SS
     - -1.82 ns
     - 0
   * - Instances resized
     -
     - 37 (9 up, 28 Vt)
   * - Cells (taps and SRAMs left out)
     - 93,156
     - 93,123
   * - Cell area
     - 29,011 um2
     - 29,006 um2

These figures use ideal clocks and placement parasitics. Hold at FF, the
clock tree and routing were not run here.
