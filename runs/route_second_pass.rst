Second routed pass with the ECO stage
=====================================

This pass took the netlist of commit 06b6818 (the plane units' product select a cycle early, the split AXI4-Lite
write channels and the particle port held for the config reset) through every stage to GDS, with the supply straps
of :doc:`pdn_bump_straps`, the clock tree of :doc:`cts_gate_columns`, the committed routing stage and the ECO stage of
:doc:`eco_first_round` with the changes below. The stage scripts are those of commit b2c73a5. It ran in a working
build, not from a clean checkout, on four threads up to the clock tree and eight after it.

Synthesis gave 91,311 cells with 16,681 flops. The start utilization is 54.4% of the frozen outline, and placement
with ideal clocks left +90 ps at SS, the worst path now a counter read into the config clock domain.

The ECO stage stopped twice on ``GRT-0703`` (no routed segment reaches a pin) inside the setup repair, first with
buffering and pin swaps and then with sizing, once the routes were open for incremental repair. The setup repair is
now held to Vt swaps of the same footprint, which keep every pin where it was. The stage then ran through::

    [INFO RSZ-0038] Inserted 342 buffers in 367 nets.
    [INFO RSZ-0051] Resized 86 instances: 2 up, 0 up match, 0 down, 84 VT
    [INFO RSZ-0032] Inserted 71 hold buffers.
    eco: 8 read-net gates moved beside their registers
    eco: 507 cells added or resized
    eco: 1072 nets touched, 659 wires destroyed
    [INFO DRT-0199]   Number of violations = 0.

The eight gates are those behind SRAM read nets routed longer than 25 um. The figures below were read one corner at a
time from the extracted parasitics of each database, except the tree and global-route rows, which time both corners
in one session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ns)
     - Hold WNS at SS and FF (ps)
     - Overflow or DRC
     - Cells
   * - clock tree
     - -21.7
     - -0.08
     - +10.1, -44.5
     - 
     - 105,882
   * - global route
     - -62.3
     - -1.16
     - +5.9, -42.9
     - 0 overflow
     - 105,882
   * - detailed route
     - -15.0
     - -0.08
     - -3.1, -7.6
     - 0 markers
     - 105,882
   * - ECO and finish
     - +0.5
     - 0.0
     - +6.8, +4.9
     - 0 markers
     - 106,295

The hold misses of the first three rows are ``clk`` to ``cfg_clk`` crossings, which a session with both corners loaded
reads with mixed latencies. The worst setup path after the ECO is the product lanes' multiply stage
(``u_products.gen_lane[0].row_charge[11]`` to ``point_high[53]``, +0.5 ps). The worst hold paths are
``u_unit2.data_take[13]`` to ``product_first[0]`` (+6.8 ps at SS) and ``u_products.gen_lane[0].product[43]`` to
``u_unit1.sum_product[32]`` (+4.9 ps at FF). Cell area is 15,416 um2 of standard cells and 15,561 um2 of SRAM, and
SLVT cells are 1.5% of all.

The clock at SS after routing::

    clk ss sinks 16571 insertion_ps 370.3 late_insertion_ps 397.7 mean_ps 343.1 skew_ps 62.7
    cfg_clk ss sinks 125 insertion_ps 307.2 late_insertion_ps 332.5 mean_ps 303.7 skew_ps 6.9

The SRAMs lead their bank registers by 39 to 75 ps. 63 lines of the SS electrical report are slew misses, the worst
435 ps against 320 ps, on the same kind of long nets from small drivers that :doc:`eco_first_round` left.

Runtimes: synthesis 4 min, placement 6 min, clock tree 22 min, routing 44 min (8 threads, 23 GB peak), extraction
2 min, ECO 32 min, finishing, GDS and the one-corner reports about 12 min. A first routing attempt was stopped at
37 minutes because two routers on the machine left too little memory. ``chalk_csu_final.png`` shows the final layout.
