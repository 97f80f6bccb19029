Chalk-CSU integration
=====================

Chalk-CSU is delivered as one flat ASAP7 hard macro, ``chalk_csu``, with its ten ``fakeram7_64x256`` SRAMs inside.
It is built for a 1.0 GHz core clock at the SS corner, with hold met at FF. Particles enter on the west edge and grid
beats leave on the east edge. The configuration port sits on the north edge, and the clock, reset and scan pins on the
south edge, all at the west end. The ports and what you see at them are specified in the Chalk-CSU interface
document, and the structure behind them in the Chalk-CSU plan. The macro is not signed off yet (see `Open items`_).

Outline and pins
----------------

The outline is 364.50 x 145.80 um (53,144 um2). The core, which holds every standard cell and SRAM of the block, sits
2.16 um inside the outline on all four sides. Each pin is a shape one wire wide and 0.192 um deep on the outline
itself, placed by the floorplan stage as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports, in order
     - Span
   * - West
     - M4
     - ``s_part_tdata[63:0]``, ``s_part_tvalid``, ``s_part_tready``, ``s_part_tlast``, ``s_part_tdata[127:64]``,
       south to north
     - y = 6.7 to 139.1 um
   * - East
     - M4
     - ``m_grid_tdata[127:0]``, ``m_grid_tvalid``, ``m_grid_tready``, ``m_grid_tlast``, ``m_grid_tuser[8:0]``,
       ``m_grid_tdata[255:128]``, south to north
     - y = 6.4 to 139.4 um
   * - North
     - M5
     - ``cfg_rst_n``, ``cfg_phase`` and the AXI4-Lite channels, west to east
     - x = 4.5 to 64.3 um
   * - South
     - M5
     - ``clk`` at x = 2.17 um and ``rst_n`` at x = 2.56 um, then ``scan_en`` and the pairs ``scan_in[n]``,
       ``scan_out[n]`` for n = 0 to 15
     - x = 2.2 to 63.7 um

The handshake pins of each stream sit in the middle of its data bits because they fan out widely inside the block.
The east edge carries 268 pins about 0.5 um apart. The block needs no halo from you, but your placement must leave
your router room to reach every pin on its layer.

Signals are routed on M2 to M7 inside the block, and M8 and M9 carry only the supply straps, so no chip signal may
cross the macro.
The SRAM halos (1.08 um at the sides, 2.16 um above and below) lie inside the core and need nothing from you.

Clock
-----

``clk`` enters at the southwest corner. A root buffer stands 1 um inside the core corner, and a trunk of BUFx24
buffers runs up the west strip to the middle band between the two SRAM rows and then east along the band to its
centre, with repeaters at most 125 um apart. The trunk drives a tap in the middle of each quarter of the band and the
columns of clock gates. ``cfg_clk`` is generated inside the block by the divider's clock gate and rises on every other
``clk`` edge, so it needs no port.

The clock figures below were read at SS from the extracted parasitics of the final layout of the fourth Release 1.4
build (runs/release_1_4.rst) by ``make clock-figures`` (flow/clock_figures.tcl), one corner in the session, with the
functional constraints. The mean is the one that the port budgets count from, and the sign-off run of the same
layout gives the same figure. A register's arrival is taken midway between its early and late arrival, and the late
figures include the 5% derate.

.. list-table::
   :header-rows: 1

   * - Figure at SS, from the ``clk`` port
     - ``clk``
     - ``cfg_clk``
     - Specification
   * - Mean arrival at the registers
     - 301.1 ps
     - 281.1 ps
     -
   * - Latest register
     - 326.8 ps
     - 283.8 ps
     -
   * - Latest register, late
     - 352.8 ps
     - 308.1 ps
     - 350 ps (``clk``), 420 ps (``cfg_clk``)
   * - Spread over all registers, late against early
     - 109.0 ps
     - 53.2 ps
     - 80 ps

The ``clk`` tree of this layout misses the specification's insertion. The project's clock tree check reads ``clk``
from 283.9 to 352.8 ps over 16,739 sinks, SRAM clock pins included: 68.9 ps of skew against the 80 ps allowed, and
352.8 ps at the latest sink against 350 ps (see `Open items`_). Sign-off finds every port register within 50 ps of
the mean. The spread in the table above sets the latest late arrival against the earliest early one, with the 5%
derates, and is not the figure that the specification bounds.

The port budgets below count from the mean arrival, so you must clock the chip registers that talk to the block at
about that time. In your clock tree, give the macro's ``clk`` pin an insertion delay equal to the mean arrival at the
corner you balance at. The Liberty models carry the block's own tree delay in their arcs, so chip-level timing counts
it without a latency setting of yours.

Port budgets
------------

Every port is timed against ``clk``, except the AXI4-Lite channels and ``cfg_rst_n``, which are timed against
``cfg_clk`` (2.0 ns, high for 0.5 ns). A budget is the time that the chip may use outside the block. An input must
arrive no later than its budget after the reference edge. An output arrives early enough to leave you its budget
before the next reference edge. The minimum delays are 0, so an input may change right at the reference edge and an
output does not change before it.

The reference edge is the mean clock arrival at the block's registers, not the ``clk`` port edge. Both SDCs take it
with ``at_mean_arrival`` from the sign-off command's SDC helper, which names the clock pin of the register whose
arrival is nearest the mean at every corner as the reference pin of each delay. Insertion delay therefore does not
eat into the budgets. Before the clock tree exists, the same delays count from the port.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Ports in the functional mode
     - Clock
     - Input budget (ps)
     - Output budget (ps)
     - Output load (fF)
   * - ``s_part_tvalid``, ``s_part_tdata``, ``s_part_tlast``, ``s_part_tready``
     - ``clk``
     - 400
     - 400
     - 4
   * - ``m_grid_tready``, ``m_grid_tvalid``, ``m_grid_tdata``, ``m_grid_tlast``, ``m_grid_tuser``
     - ``clk``
     - 520
     - 520
     - 10
   * - ``s_axil_*``, ``cfg_rst_n``
     - ``cfg_clk``
     - 900
     - 900
     - 4
   * - ``rst_n``, ``cfg_phase``
     - ``clk``
     - 500
     - 500
     - 4
   * - ``scan_out``
     - ``clk``
     -
     - 500
     - 4
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - shift mode only
     -
     -

The functional mode holds ``scan_en`` at 0 for capture, so ``scan_en`` and ``scan_in`` start no path in it. In the
shift mode every port has a budget of 2,000 ps on a 5.0 ns ``clk``, ``cfg_clk`` follows ``clk``, and ``scan_en`` is
free, so every path from it to a scan enable or a clock gate's test enable is timed there, setup and hold, at SS and FF
(see `Scan`_). Both SDCs drive every input from a BUFx4_ASAP7_75t_L and count 30 ps of clock uncertainty for setup and
8 ps for hold. These budgets are the specification's, and sign-off checks that both SDCs assume at least them.

Sign-off credits the AXI4-Lite input hold with the clock path that the budget's reference register shares with the
capturing registers behind the divider's gate (44 ps at SS and 26 ps at FF). The Liberty models cannot carry that
credit, so the ECO puts delay cells right behind each ``s_axil`` input whose hold without the credit is under 6 ps,
timed one corner a session. With these cells, a chip timed with the models sees the ``s_axil`` input hold met with
a zero minimum delay. In the fourth Release 1.4 build the ECO put three such cells in, and the views check, timing the
macro in a small top with the models and the SDCs' budgets of that build, read the ``s_axil`` input hold at +31.9 ps
at SS and +8.9 ps at FF. The ``s_axil`` inputs therefore need no minimum input delay.

Supply
------

Rails run on M1 and M2, a coarse mesh on M5 to M7 leaves signal tracks free, and straps on M8 and M9 carry the
supply. Your grid connects to the block on the M8 and M9 straps, which cover the whole core.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - VDD to VSS spacing
     - Pitch
     - Offset from the core edge
   * - M8
     - horizontal
     - 1.6 um
     - 0.4 um
     - 5.4 um
     - 5.4 um
   * - M9
     - vertical
     - 1.6 um
     - 0.4 um
     - 5.4 um
     - 5.4 um

The first VSS strap is centred 7.56 um and the first VDD strap 9.56 um from the die's west edge on M9 and from its
south edge on M8, and the pattern repeats every 5.4 um.

The IR analysis fed each rail at the bumps of an array on a 43.2 um (x) by 36 um (y) pitch, in which VDD and VSS
alternate like a checkerboard. The column pitch spans eight strap pairs, so every bump lies over an M9 strap of its
own net. Each bump feeds its strap at three points 6 um apart, as a 16 um pad would, at y - 6, y and y + 6 um. Each
rail has 18 bumps and 54 feed points. If your bumps or your grid reach the M9 straps elsewhere, the drop below no
longer holds and must be analysed again.

.. list-table::
   :header-rows: 1

   * - Bump row (y, um)
     - VDD columns (x, um)
     - VSS columns (x, um)
   * - 20.16 and 92.16
     - 9.56, 95.96, 182.36, 268.76, 355.16
     - 50.76, 137.16, 223.56, 309.96
   * - 56.16 and 128.16
     - 52.76, 139.16, 225.56, 311.96
     - 7.56, 93.96, 180.36, 266.76, 353.16

The specification allows a static drop of 3% per rail, 21 mV of the 0.7 V supply, from the supply to every cell. The
drop inside the block and the drop in your grid up to the bumps add, so your grid may use only what the block leaves
on each rail. The sign-off run of the fourth Release 1.4 build measured the block's own drop at the power given below.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop, fourth Release 1.4 build
     - Left to the chip grid
   * - VDD
     - 1.64% (11.5 mV)
     - 1.35% (9.5 mV)
   * - VSS
     - 1.89% (13.2 mV)
     - 1.11% (7.8 mV)

The same run gives 66.6 mW at TT in the functional mode on the sustained workload. That figure comes from the
activity of the testbench's workload run on the final netlist with extracted parasitics. The run streams one long
frame at the full particle rate with ``m_grid_tready`` high, and the figure counts 3 mW for each SRAM as the
specification sets. Each SRAM's clock passes through a clock gate enabled by its chip enable, and most of the saving
against an ungated clock is what the SRAM model charges for an idle clock edge, so expect less from a real memory.

Reset and power-up
------------------

Both resets are synchronous and active low, and each is registered once in its own clock domain. ``cfg_clk`` stops
while the core reset is asserted, and ``cfg_rst_n`` is sampled only while ``cfg_clk`` runs. At power-up you must
therefore bring the block up in this order:

1. Run ``clk`` and hold ``rst_n`` and ``cfg_rst_n`` low, with ``scan_en`` low.
2. Release ``rst_n``. Let A be the first ``clk`` edge that samples it high. ``cfg_clk`` then rises at A+2, A+4 and
   so on, and ``cfg_phase`` is high in the ``clk`` cycle before each of those edges.
3. Keep ``cfg_rst_n`` low until ``cfg_phase`` has been high in at least two cycles, then release it. Releasing both
   resets together leaves the configuration registers and the AXI4-Lite responses unknown.
4. Wait for ``s_part_tready``. It rises only once ``cfg_rst_n`` has been sampled high, after edge A+5 at the
   earliest, so no particle can open a frame before the ORIGIN registers are out of reset.
5. The AXI4-Lite port is ready at most two ``cfg_clk`` cycles after the first edge that samples ``cfg_rst_n`` high.

``cfg_phase`` lets a master clocked by ``clk`` drive the AXI4-Lite port and ``cfg_rst_n``. It is high in the ``clk``
cycle that ends with a rising edge of ``cfg_clk``, and low while the core reset is asserted and in the first cycle
after it. Drive those inputs from registers that change only after a ``clk`` edge that ends a cycle in which
``cfg_phase`` is high, because their budgets assume a launch at a ``cfg_clk`` edge, and count a transfer only at such
an edge. The exact edge at which ``s_part_tready`` rises, the outcome of a transfer at a reset edge and the effect of
each reset alone are given in the Chalk-CSU interface document, section Resets.

Scan
----

Full scan has sixteen chains between ``scan_in[n]`` and ``scan_out[n]``, stitched by location after placement. The
stitching splits the scan flops into sixteen regions of equal count (four vertical slices of four bands each) and
runs each chain through its region from the south end, so the chain lengths differ by one flop at most and the
first chains take the extra flops. The SRAMs are not on the chains. The Release 1.4 layout has 16,855 registers,
so chains 0 to 6 hold 1,054 flops and chains 7 to 15 hold 1,053. Any change of the
netlist changes these lengths, and the stitching step writes the order of every chain to
``build/pnr/scan_chains.txt``.

Each flop passes its inverted output (QN) to the next one, so a chain inverts the pattern when its length plus any
inverter that repair put on it is odd. ``scripts/check_scan_shift.py`` prints the length and the inversions of each
chain.

To shift, hold ``scan_en`` high and run ``clk`` at up to 200 MHz (5.0 ns). ``scan_en`` holds every clock gate and the
divider's gate open, so every register shifts on ``clk`` and no lockup latch is needed. Capture runs at speed in the
functional mode with ``scan_en`` low.

``scan_en`` is timed at the shift rate only. It drives a buffer tree of its own, six stages deep (see the plan). The
shift SDC leaves it free with its 2,000 ps budget, so a change of ``scan_en`` must arrive within 2.0 ns of a ``clk`` edge (counted from the mean arrival, as every budget) and is settled
at the next edge 5.0 ns later. Change ``scan_en`` only in such shift-rate cycles: after the last shift edge, leave at
least 5.0 ns before the launch edge of an at-speed capture, and after the capture edge at least 5.0 ns before the
first shift edge. The shift models (``chalk_csu_shift_*.lib``) carry the setup and hold arcs of ``scan_en`` against
``clk``, and the functional models have none, since ``scan_en`` is held at 0 there.

Spare cells
-----------

The block carries spare cells for fixes that change the metal layers only. They come with layouts built by the full
flow from the current RTL. The Release 1.2 layout is the Release 1.1 layout with its functional ECO and holds none.

There are 27 clusters, and each holds 37 spare cells and 5 tie cells: two SDFHx1 scan flops, four INVx1, a BUFx2,
HB1xp67 and HB2xp67 delay cells, NAND, NOR, AND and OR gates of two to four inputs, AO21, OA21, AOI21, OAI21, AOI22,
OAI22 and two AO22 (a 2:1 mux with a spare inverter on its select), XOR2, XNOR2, MAJ, a full adder and a half adder.
The Chalk-CSU plan lists the kit in its section Spare cells.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Clusters
     - Region
     - Where
   * - ``spare_west_0`` to ``spare_west_3``
     - West strip
     - Middle of the strip, evenly from south to north
   * - ``spare_unit0_0`` to ``spare_unit4_1``
     - Unit columns
     - In each unit's channel west of the bank register columns, ``_0`` level with the south bank and ``_1`` with
       the north bank
   * - ``spare_band_0`` to ``spare_band_9``
     - Middle band
     - Two per unit column, on the middle line of the band, west to east
   * - ``spare_east_0`` to ``spare_east_2``
     - East strip
     - Middle of the strip, evenly from south to north

A cell is named ``spare_<region>_<cluster>_<kind>_<n>``, such as ``spare_unit2_1_sdfh_0``, so you find a cluster's
cells by its prefix. ``build/pnr/spare_cells.csv`` lists every spare with its master, site, orientation and region.
Every flop of the block lies within 50 um of a spare flop, measured as ``|dx| + |dy|``. The spares are fixed and
dont_touch, and so are their tie nets. Every input is tied low through a TIELOx1 of the cluster, and every output is
open. A spare inverter or NAND whose inputs stay tied gives you a constant 1.

To use a spare cell in an ECO:

1. Pick the cells from the cluster nearest the logic that you change.
2. Clear dont_touch on each cell and on its tie net (``unset_dont_touch``), because the database refuses any
   connection change to either while it is set.
3. Take the inputs that you use off the tie net and connect them and the outputs to their new nets. Inputs that you
   do not use stay on the tie net.
4. For a flop, move the clock pin from the tie net to the net of the nearest leaf buffer of the right tree, ``clk`` or
   ``cfg_clk``, below the same clock gate as the registers that it joins. Then check hold and skew on that leaf.
5. Put the flop in one of the shortest scan chains, at the link that it lengthens least: its scan input takes the
   output of the flop before it, its output drives the scan input of the flop after it, and its scan enable goes on
   the net of that next flop's. The chains then stay within one flop of each other (see `Scan`_). The output is
   inverted, so the rest of the chain flips its polarity, which the scan shift check reads from the netlist.
6. Route the changed nets and check the layout as for any ECO.

Until an ECO uses them, timing reports the spare flops as unclocked registers, and a netlist check finds their
outputs open. Both are expected, and the ``spare_`` prefix tells them apart from a fault.

SRAM model
----------

The ``fakeram7_64x256`` Liberty has a typical view only. Both SDCs derate its cell delays by 10% (0.90 early and 1.10
late) at every corner, and that derate is in every timing figure of the block, the Liberty models included. Every
slack on a path through an SRAM is therefore an estimate, and so is the SRAMs' share of the power, which is the
specification's 3 mW for each. The estimates stand until a model with SS and FF views replaces this one.

Views
-----

``make handoff`` builds the views, and ``make signoff`` runs it too. From a clean tree this takes every stage of the
flow and several hours. The small text views are committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The final layout
   * - LEF abstract
     - The outline, pins and obstructions
   * - Verilog netlist
     - The final netlist, and a variant with the power pins
   * - SPEF
     - Extracted parasitics
   * - Liberty
     - Timing models at SS and FF for the functional mode, and for the shift mode where it differs
   * - SDC
     - Standalone constraints for the functional and the shift mode

Open items
----------

The Release 1.4 build is not signed off. Its fourth build passes every sign-off check, and one own target is missed;
it stands in signoff/pending with its figure, and the run record runs/release_1_4.rst gives the cause.

- The ``clk`` tree: 352.8 ps of insertion at the latest sink, ``u_unit4.sum_product[28]_reg``, against
  350 ps in the own check (skew 68.9 ps, within its 80 ps). Balance your tree to the mean arrival in the clock table
  above.
- The SRAM model has a typical view only (see `SRAM model`_).
