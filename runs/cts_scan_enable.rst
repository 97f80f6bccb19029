Scan enable in the repair after the tree
========================================

The clock tree stage repairs timing with ``SCAN_EN_FREE`` set, so that the
functional constraints leave ``scan_en`` free and the shift paths from each
register's output to the next one's scan input get their hold repair. The
first run on the placed block (103,507 cells) found the scan enable itself
among the worst paths::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_csr.read_pending_reg (rising edge-triggered flip-flop clocked by cfg_clk)
    29558.9 31438.2 v scan_en (in)
    [INFO RSZ-0094] Found 17102 endpoints with setup violations.

The enable reaches about 16,300 scan and clock gate pins, and placement had
not buffered it, because the placement constraints hold it at 0. Timed as a
1 ns path from a 500 ps input delay, every one of those pins failed setup, and
the repair spent its passes on them (worst slack -1,100 ps at the ``SE`` pins
after 550 moves).

Every sign-off mode holds ``scan_en`` by case analysis, so no path starting
at it is ever timed. ``flow/corners.tcl`` now adds ``set_false_path -from
[get_ports scan_en]`` in the flow sessions that set ``SCAN_EN_FREE``, and the
constraints files are unchanged. The enable net is still buffered by
``repair_design`` for slew and capacitance, and the paths into the scan inputs
are still timed.

.. list-table::
   :header-rows: 1

   * - Figure at SS, before repair
     - Enable timed
     - Enable left out
   * - Endpoints failing setup
     - 17,102
     - 1,132
   * - Worst setup slack
     - -158 ns
     - -436 ps
   * - Total negative setup slack
     - -1,800 us
     - -112 ns

With the enable left out, the repair at SS and FF ended at -130 ps of setup
slack (total -44 ns) and inserted 9,459 hold buffers. The worst setup path is
the read-modify-write adder of a plane unit, from ``sum_slot_reg`` to
``wr_back_odd``. Hold at FF reads -114 ps on ``s_axil_wvalid`` to
``s_axil_wready``, where the divided clock takes the slow corner's latency up
to its gate at the fast corner too. That miss comes from timing both corners
in one session, and sign-off, which loads one corner at a time, does not see
it. The shift mode was not timed in this stage.
