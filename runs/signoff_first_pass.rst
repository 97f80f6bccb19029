First sign-off run
==================

``signoff run signoff/chalk_csu.toml -j 12`` ran on the layout of ``route_first_pass.rst`` (frozen RTL of commit
e93038a, stage scripts of commit d56505f) in the working build, not from a clean checkout. The session ended after
1,000 s of it, so the checks below are those that had reported by then. Routing, DRC, clocks, SDC, constrained,
exceptions, mutants, goals and the verdict line were still outstanding and are not judged here.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Result
     - What it printed
   * - lock, size, design, bench, coverage
     - pass
     - 
   * - placement, grid, macros, structure
     - pass
     - 71 listed unread inputs and 2 listed constant outputs
   * - crossings
     - pass
     - the shift mode only shifts scan chains and was not searched
   * - equiv, rtl
     - pass
     - compared with ``scan_en`` at 0
   * - gatesim
     - pass
     - 24 of 24
   * - lvs
     - pass
     - metal and vias traced to the cells' pins, the SRAM taken as its LEF
   * - power, parasitics, corners
     - pass
     - 
   * - slack
     - fail
     - setup/func/SS -34.6 ps, 35 of 34,644 endpoints (``u_unit4.sum_pick`` to ``wr_back_even``); hold/func/FF
       -10.2 ps, 46 endpoints (``u_unit4.data_read`` to ``u_grid_out.gather`` scan input); hold/func/SS -2.6 ps, one
       endpoint; output_hold -5.7 to -9.7 ps on ``s_axil_wvalid`` to ``s_axil_wready``. The shift mode shows the
       same misses
   * - electrical
     - fail
     - 715 pins over the 320 ps slew limit at SS (worst 583 ps), 46 at TT, 2 at FF, and one output at 24.8 fF
       against 23.04 fF
   * - ir
     - fail
     - VDD 3.07% (21.5 mV) at ``u_unit2.u_sram_odd``, against 3%
   * - antenna, frozen, rebuilt
     - n/a
     - the kit has no antenna rules, and nothing is frozen or rebuilt

Causes, as far as they were read:

- The setup miss is the plane units' add path, as at every earlier stage.
- The feed-through hold miss is real at every corner alone. The clock tree stage keeps the feed-through out of hold
  repair to stop the two-corner stall, so the path got no delay. The stage must instead repair it in a session with
  one corner loaded.
- The slew misses were not read yet. The flow repairs design rules only before routing.
- The drop sits at an SRAM in the east half, where the bumps of the ``[power]`` table are farthest apart.

Every miss above stands in ``signoff/pending``.
