Routed ECO, first round
=======================

The new ECO stage (``flow/eco.tcl``) ran on the routed database of :doc:`route_balanced_tree` on six threads. It
extracts the routed parasitics in a session of its own, then reads them at both corners, repairs slew, setup and hold
with the routes opened incrementally, legalizes only the new and resized cells, destroys the wires of every net whose
pins changed, and routes those nets again. The figures below were read one corner at a time from extracted
parasitics, as sign-off reads them.

A first round ended at -168.9 ps of setup at SS and -28.2 ps of hold at FF, for three causes that the stage now
handles:

- With both corners loaded, the divided clock's latency mixes the corners, so ``clk`` to ``cfg_clk`` crossings
  showed hold misses of -105 to -128 ps that no single-corner session shows, and the repair stalled on them. The
  repair session leaves hold on those crossings out. The final reports still time them.
- ``repair_design`` took HB1xp67 delay cells as wire repeaters, which put 270 ps stages on setup paths. Delay cells
  are barred from design and setup repair and allowed again for hold repair.
- After buffering, a split net kept its old extracted wire, which hid a -28 ps hold miss. The repair session
  estimates changed nets from placement and keeps the extracted parasitics on the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - Setup WNS and TNS at SS
     - -34.6 ps, -0.34 ns (35 endpoints)
     - -18.9 ps, -0.07 ns (11 endpoints, ``sum_slot`` to ``wr_back``)
   * - Hold WNS at SS and FF (ps), config feed-through left out
     - -2.6, -10.2
     - +17.3, +1.6
   * - Slew and capacitance misses at SS
     - 715 and 1 (worst 583 ps)
     - 51 and 0 (worst 415 ps)
   * - DRC markers after detailed routing
     - 0
     - 0
   * - Cells, cell area (um2)
     - 102,176, 14,457
     - 102,917, 14,557

The stage added 538 buffers and 203 hold cells and took 34 minutes, 23 of them in detailed routing, with a peak of
23 GB. The 51 slew misses left are mostly NOR2x1 drivers on nets of about 45 um whose routed load (23 to 30 fF) is
above the placement estimate. A second round or a repair with slew margin was not tried. Sign-off was not run on this
output.
