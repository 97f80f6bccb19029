Clock gates and insertion delay
===============================

These runs build the clock tree on the placed block (103,507 cells, 16,237
clock sinks of ``clk``, 92 of ``cfg_clk``, 60 clock gates) with
``flow/cts.tcl`` up to the tree report, before balancing and repair. Figures
are at SS with placement parasitics and the clock wires estimated on M5 to M7.
Insertion is the latest register clock arrival midway between early and late,
and the late figure includes the SDC's 5% derate, as the clock tree check
reads it.

The trunk runs from the port at the southwest corner up the west strip and
along the middle band to its centre in three hops of about 84 um, and the
centre drives one tap in the middle of each quarter of the band. The tree
builder grows a subtree below each tap and below each clock gate. The first
build hung the 60 gates on a branch taken off the trunk one hop ahead of the
centre and let the tree builder give that branch a tree to every gate::

    clk ss sinks 16237 insertion_ps 360.0 late_insertion_ps 386.2 mean_ps 326.7 skew_ps 104.9

The registers behind the gates are 12,800 of the 16,237 sinks, and they set
the insertion. The path to the latest of them, a FIFO entry of ``grid_out`` in
the east strip, is built up as follows.

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Arrival (ps)
   * - trunk root at the port
     - 28
   * - trunk repeaters
     - 67, 103
   * - gate branch, ahead of the centre
     - 134
   * - clock gate input, after four levels of the gate tree
     - 236
   * - clock gate output
     - 257
   * - registers, after the subtree behind the gate
     - 348 to 360

Registers on the taps arrive at 255 to 314 ps. Five other ways of reaching
the gates were tried on the same placement, and none came closer.

.. list-table::
   :header-rows: 1

   * - Variant
     - Insertion (ps)
     - Late (ps)
     - Skew (ps)
   * - gate branch with a tree to every gate (kept)
     - 360.0
     - 386.2
     - 104.9
   * - clusters of 40 within 60 um, BUFx12f leaves
     - 360.7
     - 387.7
     - 105.6
   * - BUFx8 to BUFx24 in the tree builder's list
     - 377.6
     - 405.4
     - 116.7
   * - one gate tap beside each register tap
     - 378.1
     - 408.1
     - 121.7
   * - subtrees behind the gates built by the script
     - 377.4
     - 406.6
     - 119.9
   * - gate taps for each eighth of the band and each half of the core
     - 411.2
     - 442.4
     - 155.9

Larger buffers slow the level that drives them more than they gain. The gate
taps put the gates at the end of long wires, and a buffer of one cluster
behind an upsized gate loaded the gate tree's last level with 75 fF.

What did help was to take out the root buffer that the tree builder puts
right behind each tap, the gate branch and each gate (65 of them), since the
driver ahead of it already stands at the root, and to upsize the gates to
``ICGx4`` so that they drive the first level themselves. The gate's own
stage grows from 21 to 35 ps, and the root buffer's 23 ps go.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Root buffers kept
     - Root buffers taken out
   * - Insertion before balancing (ps)
     - 360.0
     - 341.0
   * - Late insertion before balancing (ps)
     - 386.2
     - 365.5
   * - Mean arrival (ps)
     - 326.7
     - 306.3
   * - Insertion after balancing (ps)
     - 368.9
     - 348.4
   * - Late insertion after balancing (ps)
     - 395.0
     - 374.0
   * - Skew after balancing (ps)
     - 30.2
     - 28.7

Balancing delays each tap and gate whose registers arrive early to the latest
mean, which brings the skew from about 100 ps to under 30 ps. The insertion
limit of 350 ps is still missed by about 24 ps at the late arrival, and the
skew limit of 80 ps is met. The remaining cost lies in the distance from the
southwest root to the east-strip FIFO, about 350 um, and in the gate tree and
the subtree on either side of each clock gate. These figures rest on placement
estimates and a typical-only SRAM model.
