Global placement mode
=====================

The first placement of the full netlist (99,607 cells, 16,314 flops) used
``global_placement -timing_driven -routability_driven``. Its first timing
pass ran ``repair_design`` on the virtual placement and then stayed in the
resizer's keep phase for over 20 minutes without a progress line, after::

    [INFO RSZ-0038] Inserted 1652 buffers in 583 nets.
       Iter   |    Area   | Removed | Inserted |   Pins

A second try with ``-keep_resize_below_overflow 0`` stopped in the same
phase. The nets in play are the core reset and ``scan_en``, each with
thousands of loads across the die. Plain global placement of the same
database took 42 s on four threads, so the flow now runs
``global_placement -routability_driven`` without timing weights. In the
full flow it takes about 3 minutes on eight threads.

The placed result after ``repair_design`` and detailed placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS at SS
     - -588 ps
   * - TNS at SS
     - -383.6 ns
   * - Utilization, cells, taps and SRAMs over the core
     - 58%
   * - check_placement
     - clean

The worst paths all start at ``u_core_reset.reset_out_n_reg``. The one reset
register reaches 1,288 gates all over the die through 146 buffers and
inverters, 1.48 ns from clock to D. That led to the reset copies of
``place_reset_copies.rst``.

``repair_timing -setup`` was tried on this placement and on the later one and
made no progress line in 10 minutes, so it is not part of the placement stage.
