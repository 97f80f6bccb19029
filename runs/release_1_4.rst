Release 1.4 build
=================

Release 1.4 lays out the ORIGIN repair at a config reset (an ORIGIN write taken only while the unregistered
``cfg_rst_n`` is high, and no mask on the origin outputs) and times ``scan_en`` in the shift mode. The build is not
signed off: sign-off and the own clock tree check failed on the clock tree that this layout got, and on the
``scan_en`` tree. Every miss stands in signoff/pending with its figure.

The build
---------

A fresh clone of 65608a8 with an empty build folder ran ``make handoff THREADS=8`` from 16:57 UTC on 2026-12-23.
The make process was stopped once by mistake during the first electrical round of ``5_eco.odb`` and was started again
with ``make handoff``, which went on from ``5_eco_routed.odb``. The views were copied into views/ (8d1fa76), the
record was written by ``signoff run --record`` on that build, and the sign-off run of 42d2d93 (the views, the record
and signoff/pending, with the bench, model and interface commits that change no layout input) judged it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
     - Note
   * - ``3_place`` (functional, ideal clocks)
     - +1.3
     -
     - shift-mode repair: worst ``scan_en`` path from -306.6 to +300.8 ps with the 300 ps margin, 22 buffers and 69
       Vt swaps
   * - ``4_cts``
     - -62.5
     - +10.2 / +8.9
     - balanced tree: insertion 353.6 ps, skew 113.7 ps (stage report)
   * - ``5_route`` (before the routed repair)
     - -54.7
     - -6.4 / -125.1
     -
   * - ``5_eco`` repair
     - -73.4
     - +16.2 / +12.0
     - Vt swaps only; 135 hold cells, 5 AXI4-Lite input delay cells, 4 read-net gates pulled
   * - ``6_final`` (flow reports, one corner a session)
     - -45.7
     - +14.4 / +0.7
     - 111,927 cells, SLVT 1.9%; the clock sink stage moved 4 registers

Sign-off (``--record`` run on the build, before the views were committed)::

   FAIL  slack        32 of 36 items passed
           fail setup/func/SS: -0.045718 ns (at least 0), m_grid_tready to u_grid_out.u_beat_gate.u_cell/ENA; 2 of 36420 endpoints miss
           fail output_setup/func/SS: -0.031377 ns (at least 0), u_core_reset.reset_out_n_reg_copy12/QN to m_grid_tdata[68]; 8 of 324 endpoints miss
           fail setup/shift/SS: -0.10427 ns (at least 0), scan_en to u_grid_out.beat_data[27]_reg/SE; 297 of 53345 endpoints miss
           fail hold/shift/SS: -0.001768 ns (at least 0), scan_en to u_weights.cube_t2[10]_reg/SE; 3 of 53345 endpoints miss
   FAIL  clocks       12 of 16 items passed
           fail port_skew/func/SS/clk: 0.078586 ns (at most 0.05), u_grid_out.beat_data[234]_reg/CLK at 0.245, mean 0.3236
           fail slew/func/TT: 252.77 ps (at most 60), u_grid_out.beat_data[132]_reg/CLK; 2 of 16855 pins over
   PASS  power        66.69 mW on the run test=workload, mode func, corner TT
   PASS  ir           drop/VDD 1.8931 %, drop/VSS 1.5869 %
   SIGNOFF FAIL chalk_csu (not signed off): 26 passed; failed: slack, clocks, rebuilt

``rebuilt`` failed there because the views of Release 1.3 were still committed. The own checks passed six of
seven: reset values, scan shift (16 chains of 1,053 or 1,054), utilization (54.64% at the start) and SLVT share
(1.9%), bank register sites (5,120 at their sites, longest read-data net 27.60 um), floorplan and chains, and the
hand-off views. The clock tree check failed: ``clk`` from 262.7 to 387.5 ps over 16,739 sinks (limits 350 ps and
80 ps of skew).

Causes
------

The beat gate. The output buffer's beat gate hangs on the east end of the trunk, so its clock pin sees the clock at
about 160 ps at SS, while the registers that set the budgets' reference arrive at 323.6 ps on average. Its enable
comes from ``m_grid_tready`` (520 ps budget) through logic placed at x = 192 um, halfway between the port at the east
edge and the gate at x = 280 um. In the tree stage the register ``u_grid_out.beat_data[132]_reg`` hung directly on a
14-load upper net of the beat gate's subtree, 44.1 um from its driver, with 332 ps of clock slew at SS. It became
the gate's latest sink (380.1 ps), so the balancing took the 19.5 ps delay cell ahead of the gate out again and the
enable check stayed short. The same registers, clocked late, miss the ``m_grid_tdata`` output budget, and the earliest
(``beat_data[234]_reg``, 245 ps) misses the port register skew.

The scan enable tree. ``repair_design`` builds the ``scan_en`` tree for slew and load only. At placement it took
about 2.6 ns, and the shift-mode repair stopped once the 300 ps margin was met on placement estimates. Routed, the
tree took about 3.0 ns, so 297 scan enables miss the 5 ns shift period from the 2 ns budget by up to 104 ps. No stage
repairs hold from ``scan_en``, and three paths miss by up to 1.8 ps at SS.

Trials that did not land
------------------------

- Moving registers more than 50 um out on upper nets to a leaf net before the balancing (the clock sink stage's
  search, run in the tree stage) found only four output buffer entry registers on the tree of this placement, not
  ``beat_data[132]_reg``, so it was not built.
- In a session on ``5_eco_placed.odb`` with placement estimates, a beat gate of ICGx5 in place of ICGx8DC took the
  enable check from -81.1 to -62.8 ps, because its setup is about 31 ps shorter. Moving the four cells of the enable
  cone beside the gate made it -107.1 ps and put the select gate's enable at -144.4 ps, since the cone's other inputs
  sit at x = 192 um.
- A tree stage with both changes (reach 40 um before the balancing, ICGx5 for the east column of gates) on the
  same ``3_place.odb`` moved eight registers, ``beat_data[132]_reg`` among them, and balanced the tree to 322.1 ps of
  insertion and 67.9 ps of skew (against 353.6 ps and 113.7 ps), with one clock pin over 60 ps (79.9 ps). Its
  setup repair ended at -17.5 ps on the beat gate enable, and the stage then stopped in the second balancing with
  EST-0104 (inconsistent parasitics state) at cts.tcl line 784. It was not routed.

The sign-off run at 42d2d93 on the same build, with the views committed and the pending list in place, ended::

   OPEN  slack        32 of 36 items passed
   OPEN  clocks       12 of 16 items passed
   PASS  rebuilt      11 of 11
   PASS  record       24 of 24 items passed
   SIGNOFF OPEN chalk_csu (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, levels, faults

Not run: a build of 42d2d93 itself, a second clean build, ``--release`` (it would fail on the open rows), and the
shift-mode hold report (``make shift-hold``).
