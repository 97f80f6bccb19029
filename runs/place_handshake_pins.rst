Handshake pins in the middle of their edge
==========================================

A later netlist (15,960 flops, 11,666 um2 of cells) placed with the reset
copies at -84 ps. Two of the worst paths started at ``m_grid_tready``, which
then sat at the south end of the east edge, and crossed half the edge through
two wire buffers before reaching the FIFO control::

    m_grid_tready (in)                       1.6  521.6
    input2/Y (BUFx2_ASAP7_75t_L)            40.0  561.6
    wire3096/Y (BUFx12_ASAP7_75t_L)         54.8  616.4
    wire3095/Y (BUFx12_ASAP7_75t_L)         83.1  699.5
    ...
    u_grid_out.pair_count[2]_reg/D                1026.5   slack -79.0

The floorplan now places each stream's handshake pins (and ``m_grid_tuser``)
between the two halves of its data bits, so they land next to the control
logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Handshake at the south end
     - Handshake in the middle
   * - WNS at SS
     - -84 ps
     - -65 ps
   * - TNS at SS
     - -1.75 ns
     - -1.82 ns
   * - Cells (taps and SRAMs left out)
     - 93,208
     - 93,156

The ``pair_count`` paths left the list. The worst paths then were the
read-modify-write adder of ``u_unit0`` (-62 ps), ``u_products`` partial
products (-56 ps) and ``m_grid_tdata`` outputs (-41 ps), all with x1 gates
or long output wires that sizing mends, which led to
``place_timing_repair.rst``.
