Reset register copies
=====================

The core reset is registered once (``u_core_reset.reset_out_n_reg``) and
then clears registers in every unit in the next cycle. After global
placement its loads span the whole 370 um die, and the synthesized buffer
chain took 1.48 ns::

    u_core_reset.reset_out_n_reg/QN (SDFHx1_ASAP7_75t_L)     61.9   61.9
    ... 14 buffers and inverters ...
    u_unit0.data_read[1]_reg/D (SDFHx1_ASAP7_75t_L)          10.9 1477.9
    slack (VIOLATED)                                               -540.2

``flow/reset_clone.py`` now runs between global placement and scan stitching.
It removes the buffer tree behind any register that samples an input port and
drives 500 or more loads, splits the loads into 16 regions of equal count, and
gives each region its own copy of the register (and an inverter where the old
tree inverted). All copies sample ``rst_n`` at the same edge, so the function
is unchanged. Here it made 16 copies with 80 or 81 loads each.

.. list-table::
   :header-rows: 1

   * - Figure
     - One reset register
     - 16 copies
   * - WNS at SS
     - -588 ps
     - -381 ps
   * - TNS at SS
     - -383.6 ns
     - -66.7 ns
   * - Cells (taps and SRAMs left out)
     - 102,219
     - 102,142
   * - Cell area
     - 30,507 um2
     - 30,492 um2

The paths still failing have these causes.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
   * - ``m_grid_tready`` to ``u_grid_out.m_grid_tdata[*]_reg``
     - -377 ps
     - RTL. The input arrives 520 ps into the cycle and enables 256 output
       registers and the FIFO read logic, which takes 800 ps.
   * - ``m_grid_tready`` to ``u_grid_out.read_index[*]_reg``
     - -193 ps
     - RTL, same cause.
   * - ``u_products.gen_lane[*].row_charge`` to ``point_high`` and ``point_low``
     - -110 ps
     - RTL and sizing. Twenty gates in one stage, and an x1 register
       drives six loads with 241 ps of slew.
   * - ``u_unit*.sum_slot_reg`` to ``wr_back_*`` (read-modify-write adder)
     - -101 ps
     - Sizing. Two x1 gates on the path have over 200 ps of slew.

With the ``m_grid_tready`` paths set aside the worst slack is -110 ps and the
TNS -7.1 ns. The sizing cases are left to the repair after the clock tree.
Hold, routing and the scan shift timing were not checked here.
