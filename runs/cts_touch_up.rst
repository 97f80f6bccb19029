Clock tree after the repairs
============================

The first run of the clock tree stage on the frozen design (94,887 cells
placed, 15,883 sinks of ``clk``, 54 clock gates) balanced the taps and gates
and hung the SRAMs 40 to 50 ps ahead of their bank registers, and then
repaired setup and hold. The clock report before and after the repairs::

    stage 4_cts_sram
    clk ss sinks 15883 insertion_ps 354.0 late_insertion_ps 381.6 mean_ps 326.7 skew_ps 40.3
    stage 4_cts
    clk ss sinks 15883 insertion_ps 376.6 late_insertion_ps 403.8 mean_ps 332.6 skew_ps 62.4

The mean arrival of the gated groups now ran from 319 to 376 ps. The latest,
``u_unit2.u_stage_even_gate``, held a balancing cell from before the repairs,
and the repairs and the legalization after them had moved the subtrees apart
again. The SRAM leads had grown to 48 to 69 ps, so the earliest SRAM clock pin
(273 ps) and the latest register (377 ps) stood 104 ps apart, over the 80 ps
that every sink of the clock must keep.

The stage now balances again after the setup repair and before the hold
repair. Where the latest group carries a balancing cell, that cell comes out
first, so the target only falls. The SRAMs are then brought back to the lead
by adding or removing delay cells ahead of their own buffers, and the hold
repair runs on the finished tree.

.. list-table::
   :header-rows: 1

   * - Figure at SS, end of the stage
     - Balanced once
     - Balanced again after setup repair
   * - Insertion (ps)
     - 376.6
     - 364.9
   * - Late insertion (ps)
     - 403.8
     - 391.5
   * - Register skew (ps)
     - 62.4
     - 26.3
   * - SRAM lead (ps)
     - 48 to 69
     - 40 to 54
   * - Earliest SRAM to latest register (ps)
     - 104
     - 72
   * - Worst setup slack (ps)
     - -70.2
     - -85.3
   * - Worst hold slack at SS (ps)
     - 10.9
     - 11.5

The remaining setup and fast-corner hold misses lie on the combinational
AXI4-Lite paths from ``s_axil_awvalid`` and ``s_axil_wvalid`` to the ready
outputs, whose budgets count from the divided clock's mean arrival. With both
corners in one session the divided clock takes the slow corner's latency at
the fast corner as well (373 ps at capture against 219 ps at launch on the
hold path), so these paths read worse than in a session with one corner, as
sign-off times them. They were not timed one corner at a time here. The figures rest on placement estimates and a
typical-only SRAM model.

The second balancing pass was run from a working copy of the stage script and is not yet in the committed
``flow/cts.tcl`` (commit d56505f), whose run is the one in ``cts_hold_repair.rst``.
