Scan enable repair
==================

A trial global route of the placement in ``place_timing_repair.rst`` finished
without overflow, but warned::

    [WARNING GRT-0281] Net scan_en has a large fanout of 16030 terminals.

The functional constraints hold ``scan_en`` at 0 by case analysis, and
``repair_design`` left that net alone, so every SE pin hung on the port. The
placement stage now lifts the case for ``repair_design`` only and sets it
again before ``repair_timing`` and the reports, so setup is still judged in
functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - scan_en held
     - scan_en repaired
   * - Buffers from repair_design
     - 2,564 in 956 nets
     - 3,090 in 957 nets
   * - Largest fanout after placement
     - 16,030 (scan_en)
     - 3,500 (clk, before the tree)
   * - WNS, TNS at SS
     - +0.6 ps, 0
     - +0.6 ps, 0
   * - Cells (taps and SRAMs left out)
     - 93,123
     - 93,649
   * - Cell area
     - 29,006 um2
     - 29,230 um2

A trial global route of the new placement (M2 to M7, the platform's 0.25
adjustment) needed nine extra iterations and ended with no overflow, at
27.6% of the routing resources. M7 carries 5%, so the grid's coarse M5 to M7
mesh leaves room::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1011155        318977           31.55%             0 /  0 /  0
    M5             1150232        216624           18.83%             0 /  0 /  0
    Total          6276819       1730458           27.57%             0 /  0 /  0

Scan shift timing at 200 MHz and hold were not checked at this stage.
