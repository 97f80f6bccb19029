Release 1.2 build
=================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 0285b40 with an empty build
folder, from 07:34 to 09:52 UTC on 2026-12-22. The make's own sign-off run was stopped as it started, since the
committed views were still those of the ECO trial and its ``rebuilt`` check failed (2 of 11); the 11 text views of
this build were committed as 07655cf (``views/`` only), the clone was fast-forwarded to it, and
``signoff run signoff/chalk_csu.toml --release`` ran on the same build from 09:52 to 10:17 UTC. The make's own
checks ran beside it.

Verdict
-------

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 287 s
   FAIL  slack        34 of 36 items passed, 720 s
           fail hold/func/FF: -0.00077 ns (at least 0), u_grid_out.gather[18]_reg/QN to u_unit4.cleared[117]_reg/SI;
           1 of 36410 endpoints miss, by 0.00077 ns in all
           fail hold/shift/FF: -0.00077 ns (at least 0), the same path
   PASS  equiv        6 of 6 items passed, 764 s
   PASS  rtl          6 of 6 items passed, 1227 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL chalk_csu (not signed off): 30 passed; failed: slack; not applicable: antenna, levels, faults

Every other check passed: lock, size, placement, structure, grid, design, lvs, crossings, parasitics, electrical
(13 of 13), corners, bench (15 of 15), coverage, macros, exceptions, constrained, clocks, sdc, routing, power, drc,
gatesim (24 of 24), mutants, ir and goals. Frozen figures: cells_added 14, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 38. Setup slack +10.132 ps; hold slack -0.770 ps; power 85.47 mW; static IR drop
2.00% (14.0 mV); clock slew 44.6 ps at TT. Release 1.2 is therefore not signed off.

The failing path
----------------

The flow's own one-corner final report of this build gives the same figure (``6_final_ff.txt``: hold WNS -0.8 ps,
TNS -0.8 ps; ``6_final_ss.txt``: setup +10.1 ps, hold +15.7 ps). The path is a scan link between two ``clk``
registers that the functional ECO does not touch: the launching flop hangs on a leaf of the ``u_grid_out`` gather
gate (188.3 ps at FF), the capturing one on a leaf of ``clock_tap3`` (228.1 ps), and the link is a bare wire
(QN to SI 2.5 ps). A timing session of the rebuilt start's own final database and SPEF at FF, with the current
functional constraints, reads the same -0.8 ps on this path, so the miss is in the start that ``make`` rebuilt
from e8c6139, not in the change. The Release 1.1 ECO mends hold on placement estimates before its route, and no
step after its route times hold again, so a rebuild that lands the route a little differently can keep such a miss.

The rebuilt start
-----------------

The start did not repeat the Release 1.1 record. ``build/release_1_1/checksums.txt``::

    6_final.gds: FAILED
    6_final.v: FAILED
    views/chalk_csu_pwr.v: FAILED

Its stage reports against the record (runs/signoff_release_1_1.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 record
     - Start rebuilt here
   * - Tree stage: setup SS, hold SS / FF, ``clk`` latest sink and skew, cells
     - +7.0, +10.3 / +1.2, 323.1 and 32.4 ps, 107,224
     - +7.0, +10.3 / +1.2, 323.1 and 32.4 ps, 107,224
   * - Global route: ``clk`` latest sink and skew; cells after its repair
     - 347.2 and 43.3 ps; 108,500
     - 346.1 and 42.2 ps; 108,503
   * - ECO: buffers, hold buffers, AXI4-Lite delay cells, cells added or resized
     - 37 in 30 nets, 368, 9, 1,036
     - 38 in 31 nets, 143, 10, 988
   * - ECO route
     - DRT-1231 on the first try, no markers on the second
     - no markers on the first try
   * - Cells after the ECO
     - 109,523
     - 109,477

The builds part in the placement stage's ``optimize_mirroring`` (see the README, Open items); this build is of the
same kind as the earlier build of db570ca (346.1 ps, 143 hold buffers).

The Release 1.2 ECO on it
-------------------------

.. code-block:: text

   eco: register clocked by clknet_4_8_0_cfg_clk, 3.1 um from its driver
   eco: register in chain 7 of 1053 flops between u_unit1.data_forward\[1\]_reg and u_unit1.rd_stage_odd\[251\]_reg
   eco: 12 cells added, 22 fill cells removed
   eco: u_unit1.rd_stage_odd\[251\]_reg/SI hold 24.9 ps after 1 delay cells HB2xp67_ASAP7_75t_L
   eco: ss worst setup 575.0 ps, hold 24.9 ps through the new cells
   eco: 36 nets to route, 23 of them routed before
   eco: u_unit1.rd_stage_odd\[251\]_reg/SI hold 18.9 ps after 1 delay cells HB3xp67_ASAP7_75t_L
   eco: ff worst setup 757.1 ps, hold 18.9 ps through the new cells

The OA21 inputs held at +58.1 and +80.0 ps at SS and +20.2 and +32.9 ps at FF with no delay cell. The ECO's detailed
route ended with no violation (10 minutes of routing), and its first electrical round found no pin over a limit at
SS, TT and FF in both modes. 109,491 standard cells in the final database.

Own checks
----------

``bash scripts/own_checks.sh`` in the make passed seven of seven: reset values, scan shift, utilization and SLVT
share, bank register sites, floorplan, pins and chains, hand-off views and the clock tree::

    clk        16739    270.0    343.2     73.2        350          80
    cfg_clk      126    273.2    280.8      7.6        420          80
    check_clock_tree: PASS

Runtimes, eight threads: the start from synthesis to its GDS 95 minutes (tree stage 16 minutes, route 44 minutes
with 22 of detailed route), the Release 1.2 ECO, its route, electrical round, finishing and views 43 minutes, the
``--release`` run 26 minutes.

Not run
-------

- A stage that times hold again on the extracted parasitics after the ECO route and mends a miss with a delay cell
  in a free site was planned as the fix and not written; the build has not been repeated.
- The ``--record`` run was not needed: the record check passed 24 of 24.
