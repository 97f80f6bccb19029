Hold repair after the clock tree
================================

The first clock tree run on the frozen netlist stalled in hold repair. The repair session loads SS and FF together,
and with both corners loaded ``cfg_clk`` takes the slow corner's latency at launch and the fast corner's at capture.
The AXI4-Lite feed-through from ``s_axil_awvalid`` to ``s_axil_awready`` then showed a hold miss that does not exist
at either corner alone, and the repair spent 3,700 passes on it::

       3650 |       1 |    3705 |            0 |    +1.3% | -133.920 | -3374.566 | s_axil_wready
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every other endpoint was left as it was, 7,111 of them at FF. The clock tree stage now sets a hold false path on the
two feed-through arcs in the repair session only. The sign-off constraints keep the path, and sign-off times it with
one corner loaded.

.. list-table::
   :header-rows: 1

   * - Figure after the clock tree stage
     - Before
     - After
   * - Hold WNS at FF
     - -165.7 ps
     - -93.3 ps (``u_csr.read_data``, the same two-corner effect on a ``clk`` to ``cfg_clk`` path)
   * - Hold TNS at FF
     - -15.8 ns
     - -0.85 ns
   * - Hold WNS at SS
     - -74.3 ps
     - +10.9 ps
   * - Setup WNS at SS, ``clk`` paths
     - -145.6 ps
     - -3.6 ps (``u_unit4.sum_slot`` to ``wr_back_odd``)
   * - Insertion and register skew of ``clk`` at SS, end of the stage
     - 
     - 376.6 ps (403.8 ps late, with the 5% derate), 62.4 ps

The setup figure for the feed-through itself (-70.2 ps at SS) is the same two-corner effect and was left to sign-off.
The figures come from ``build/pnr/4_cts.log`` of the run on the frozen RTL (commit e93038a) with the stage scripts as
then in the working tree.
