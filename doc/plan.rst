Chalk-CSU plan
==============

Chalk-CSU is the particle-mesh charge spreading unit of a molecular-dynamics accelerator. It is one flat ASAP7 hard
macro, ``chalk_csu``, closed at 1.0 GHz at the SS corner (0.63 V, 100 C) with hold met at FF. Particles arrive sorted
by z, one per beat. Each particle's charge is spread over its 4 x 4 x 4 stencil with cubic B-spline weights into five
plane buffers of two SRAMs each, and every finished 32 x 32 plane is streamed out as 128 beats of 256 bits. The ports,
registers and the behaviour you can see at them are specified in the Chalk-CSU interface document. This plan gives the
structure behind them, the floorplan and the clocking.

Two ideas are taken from the binary-weight CNN accelerator paper (YodaNN, sections III-A and III-C). Window reuse is
fetch-once at the plane level: a grid word is read and written in its own buffer only while its plane is open and is
read out exactly once, at retire. Banking is row-wide: a plane row of 32 points is four 8-point words spread over two
banks, so a stencil row of four points costs one read and one write in each bank.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``particle_in``
     - AXI4-Stream slave with a skid buffer, origin latch at frame start, origin subtraction and field unpacking
   * - ``bspline_weights``
     - One pipelined evaluator of the four weights, used for x, y and z on successive cycles
   * - ``plane_sequencer``
     - Plane window, rotation pointer, row issue, retire scheduling with credits, stalls, drop and flush
   * - ``charge_products``
     - q x wz, then x wy, then x wx, with ``LANES`` final multipliers, and the retire commands alongside
   * - ``plane_unit`` (five)
     - One plane buffer in two SRAM banks, the read-modify-write pipeline with forwarding, cleared flags and retire reads
   * - ``grid_out``
     - Retire gather, pair FIFO and AXI4-Stream master
   * - ``csr_axil``
     - AXI4-Lite slave on ``cfg_clk``, origin, control and status registers, counters in the core domain
   * - ``clock_divider``, ``clock_gate``, ``reset_stage``, ``sram_64x256``
     - Wrappers for the divide-by-two gate, the enable clock gates, the reset registers and the SRAM macro

``LANES`` is a parameter of the package ``chalk_csu_pkg``, 4 or 8, so that every cycle carries whole stencil rows. A
stencil row is the four x points of one (dz, dy), and ``LANES`` / 4 rows are issued per cycle. A particle takes
64 / ``LANES`` cycles, but never fewer than 8, which is the read-modify-write limit of a bank.

Data path
---------

A particle passes these stages.

1. ``particle_in`` registers the beat, subtracts the origin and splits each coordinate into its integer part and its
   12-bit fraction.
2. ``bspline_weights`` computes the weights for tx, ty and tz on three successive cycles. The exact numerators are
   formed from T, T^2 and T^3, shifted right by 25 bits and divided by three with a multiply by 43,691 and a shift by
   17 bits, which is exact below 2^16.
3. ``plane_sequencer`` decides whether the window must advance, stalls the particle if a spare buffer is not free, and
   issues the particle's rows.
4. ``charge_products`` forms the products of each row. All of its stages, and the retire commands that travel with the
   rows, take exactly ``PRODUCT_LATENCY`` cycles.
5. Each ``plane_unit`` registers the broadcast, keeps the row addressed to it and adds the products into its plane.
6. Retired planes are gathered into ``grid_out`` and leave on the grid stream.

Row issue
~~~~~~~~~

A row's issue cycle follows its plane number, not dz. At 8 lanes a particle occupies eight issue cycles. Each carries
the two rows of the particle's window whose plane number has the parity of the cycle, both with dy equal to half the
slot number. At 4 lanes a particle occupies sixteen cycles, and the one row of a cycle belongs to the plane whose number
modulo 4 equals the cycle number modulo 4. An open plane therefore receives one row every two cycles at 8 lanes (every
four at 4 lanes), on cycles of a fixed parity, and keeps its bank-port phase across window advances of any size.

Rotation pointer
~~~~~~~~~~~~~~~~

The rotation pointer names the unit of the lowest open plane. A row for plane p goes to unit
(pointer + p - base) mod 5. On each advance the pointer and the base step by one. Plane numbers wrap modulo 256, like
x and y, and are never mapped to units by their value, because a window such as 255, 0, 1, 2 would otherwise place two
planes in one buffer.

Memories and banking
--------------------

Each plane unit owns two ``fakeram7_64x256`` macros (64 words of 256 bits, single port, 218 ps access, 50 ps setup and
hold on every input). Word w = 4y + xb of a plane, where xb = x / 8, is kept in bank xb mod 2 at address 2y + xb / 2.
A stencil row covers four consecutive x positions modulo 32, so it touches two consecutive words at most, one in each
bank. Each bank does one read and one write per row, and the four rows of a plane take eight port cycles per particle.

Read-modify-write
~~~~~~~~~~~~~~~~~

The bank pipeline has four edges. A row is read at E0 from a registered address, captured in the read-staging
register at E1, added to its products and captured in the write-back register at E2, and written at E3 from the
write-back register. Each of the eight points of a word takes the product of its x position or zero. A word is thus
written 3 cycles after its read, inside the 5-cycle limit of the requirements. Reads use one parity of cycle and writes
the other, so the single port never sees both in one cycle.

When a read hits the word whose write is still in the write-back register, the SRAM holds the old value, so the
read-staging register takes the write-back register instead. At 8 lanes this happens to a row two cycles after the
previous row of its unit. At 4 lanes it happens to a retire read two cycles after the plane's last row, because retire
reads follow the plane's parity, so forwarding is never limited to one lane count. The write-back register carries a
valid bit, and only a write still in flight is forwarded, because the register keeps a stale sum while retire reads
pass. Only one write can be in flight per bank, so this is the one forwarding path. It sets the period together with
the SRAM access:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget (ps)
   * - SRAM clock to ``rd_out``
     - 218
   * - Wire to the read-staging column, within 30 um
     - 30
   * - Cleared-flag and forwarding select
     - 60
   * - Flip-flop setup and clock uncertainty
     - 60
   * - Slack left for clock skew and OCV
     - 632

The adder path from the read-staging register through the product select and a 32-bit addition to the write-back
register is the other short loop. It has no SRAM in it.

Cleared flags
~~~~~~~~~~~~~

Each bank keeps one flag per word. A retire read sets the word's flag. A read-modify-write of a flagged word adds to
zero instead of the SRAM data and clears the flag. The flag changes when the read is issued, not when the write lands,
so that a retire read two cycles after a word's first addition sees the flag already cleared. A retire read of a flagged word streams zeros. This is the clear
behind the read. A zero write instead would take 128 more port cycles per plane, and at 16 particles per plane the
port would be full (512 accumulation and 128 retire reads plus 128 clears in 640 cycles), so every hand-over would cost
stream cycles. A core reset sets every flag, so no clearing pass is needed and stale SRAM contents never appear.

Retire and flush
----------------

The sequencer keeps four planes open and one buffer spare. Advancing by one plane turns the lowest open buffer into the
retiring one and takes the spare, once its retire has read every word, as the new top plane. An advance of k planes is
k such steps. At frame end the four open planes are retired in order.

The sequencer issues each retire as 64 read commands into the same pipeline as the rows, so they reach the unit in
issue order. The first command of a retire is issued after the last row of its plane. It is the advance marker, and
every earlier row of that plane reaches the unit before it. A command reads one address in both banks, in the unit's
read phase, with forwarding and flags like any read. The two read-staging registers then hold an even and an odd word,
the pair for two beats. At most one command is issued per cycle, in plane order, and only when a pair slot of the
``grid_out`` FIFO is reserved for it, so backpressure never loses a beat.

Out-of-order drop
~~~~~~~~~~~~~~~~~

The sequencer judges a particle in the cycle after it takes it into its input register, from the registered offset
flags. An out-of-order particle is held there until a drop, and the held particle blocks the weight pipeline behind it.
Two sources drop it, both in ``plane_sequencer`` through one term, ``drop = (drop_pulse || auto_drop) && hold_now``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Source
     - Origin
     - Reaches the sequencer
   * - DROP (bit 0)
     - ``csr_axil`` registers a one-cycle request on ``cfg_clk`` at the write edge
     - ``drop_request_seen`` and ``drop_pulse`` turn it into one core cycle, the second after the write edge
   * - AUTO_DROP (bit 1, Release 1.2)
     - ``auto_drop_enable``, a ``cfg_clk`` register in ``csr_axil`` written by CONTROL with ``wstrb[0]`` set, cleared
       by the config reset
     - Directly, ANDed with the registered config reset, in the first core cycle after the write edge

A drop clears the input register, so the next particle can enter one cycle later, and it has the same effect on the
counters and the flush whichever source gave it. STATUS.HOLD is the register ``hold``, loaded with ``hold_now && !drop``
at the end of the judging cycle, so a particle dropped in its first judging cycle never shows in it. OUT_OF_ORDER counts
``hold_now`` once per particle, whether the particle is dropped then or held. The setting needs no synchroniser, because
``cfg_clk`` is divided from ``clk`` and its edges fall on ``clk`` edges: the path from ``auto_drop_enable`` to the
sequencer's registers is timed over one core period, like the ORIGIN registers' path to ``particle_in``. The mask with
the registered config reset makes the setting act as 0 from the first core cycle of a config reset, including one
written at the edge that first samples the reset. A core reset leaves the register alone, because ``cfg_clk`` is stopped
while the core is held.

In the Release 1.2 layout the setting adds one scan flop and eleven gates in the ``csr_axil`` area of the west strip,
put in by the functional ECO (see Release 1.2 ECO).

Steady state
~~~~~~~~~~~~

At 16 particles per plane the window advances every 128 cycles. The retire of plane b starts within one cycle of the
advancing particle's first row and issues its 64 commands on cycles of b's parity, so the last is issued 126 or 127
cycles later. The buffer is therefore free before the next advance needs it, and no particle waits. Because whole pairs
enter the FIFO, a retire of the other parity can start on the cycle after the previous retire's last command without
colliding with its beats.

Pair FIFO
~~~~~~~~~

``grid_out`` ORs the five units' retire outputs into one gather register, so every unit reaches it through the same
register depth. The FIFO holds ``PAIR_DEPTH`` pairs. A pair's credit returns to the sequencer when its second beat
leaves. The depth must cover the credit loop, from the sequencer's issue through ``charge_products``, the unit, the
gather register and the FIFO, and back, so that retires run at one beat per cycle while ``m_grid_tready`` is high.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - port, southwest corner
     - 1.0 ns
     - 5.0 ns
   * - ``cfg_clk``
     - generated on the output of the ``clock_divider`` gate, enable toggling every core cycle
     - 2.0 ns, high for 0.5 ns
     - gate held open by ``scan_en``, 5.0 ns

The clocks are synchronous and no path between them is asynchronous. ``cfg_clk`` rises on every other rising edge of
``clk``, so a path from one to the other is timed over one core period. The counters live in the core domain and are
read by ``csr_axil`` over that timed path, so a core reset clears them although ``cfg_clk`` is stopped.

``rst_n`` and ``cfg_rst_n`` are synchronous and active low, and each passes through a ``reset_stage`` register in its
own domain before it fans out. The divider is reset by the core reset, so ``cfg_clk`` stops during a core reset and
restarts with a known phase. The power-up rule and the outcome of a transfer at a reset edge are given in the interface
document.

Scan
~~~~

Full scan has sixteen balanced chains, stitched by location after placement, with the scan ports declared in the RTL.
Every ``clock_gate`` and the divider gate take ``scan_en`` on their test enable, so every register shifts on ``clk`` at
200 MHz without lockup latches. Capture is at speed in ``func``, which holds ``scan_en`` at 0. ``scan_en`` itself is
timed in ``shift``, where it is free, against its 2.0 ns budget at 5.0 ns, so it changes only in shift-rate cycles.
Detailed placement builds its buffer tree by location, a BUFx6f over at most 24 scan enables within 30 um and a
BUFx12f over every four children, six stages in all, and then repairs it in ``shift`` with 300 ps of margin. The SRAMs are not on the chains.

Size
----

The planned size is the flat synthesis of the table below, 93,069 cells with 16,839 flops at ``LANES`` = 4. It
replaces the early estimate of about 50,000 cells, which was little more than half of every count that synthesis has
given. The first RTL (commit aee303b) gave 88,689 cells at ``LANES`` = 4 and 99,714 at ``LANES`` = 8, and the netlist
of commit 06b6818 gave 91,311. The cells of a synthesis report include the ten SRAMs. Sign-off counts the standard
cells alone against the specification's ceiling of 100,000 (91,301 for commit 06b6818).

``scripts/module_sizes.sh`` gives the table. It copies the RTL at ``LANES`` = 4 and 8 into ``$BUILD/sizes`` (default
``/var/cache/chalk-csu/sizes``) and synthesizes each copy twice, once with ``flow/synth.tcl`` as it is and once with a
copy of that script that keeps the hierarchy. The four runs take about four minutes on four threads. Each row counts
the cells below one instance of the top, and the SRAMs have a row of their own.

.. list-table:: Synthesized size, RTL of commit aa4ef03
   :header-rows: 1

   * - Module
     - Instance
     - Cells, 4 lanes
     - Flops, 4 lanes
     - Cells, 8 lanes
     - Flops, 8 lanes
   * - ``chalk_csu``
     - top-level glue
     - 1
     - 0
     - 1
     - 0
   * - ``reset_stage``
     - ``u_core_reset``
     - 2
     - 1
     - 2
     - 1
   * - ``reset_stage``
     - ``u_config_reset``
     - 2
     - 1
     - 2
     - 1
   * - ``clock_divider``
     - ``u_divider``
     - 5
     - 1
     - 5
     - 1
   * - ``particle_in``
     - ``u_particle_in``
     - 1,851
     - 329
     - 1,851
     - 329
   * - ``bspline_weights``
     - ``u_weights``
     - 6,866
     - 739
     - 6,859
     - 739
   * - ``plane_sequencer``
     - ``u_sequencer``
     - 2,382
     - 548
     - 2,411
     - 561
   * - ``charge_products``
     - ``u_products``
     - 12,587
     - 1,014
     - 24,496
     - 1,692
   * - ``plane_unit``
     - ``u_unit0``
     - 10,625
     - 1,664
     - 10,683
     - 1,664
   * - ``plane_unit``
     - ``u_unit1``
     - 10,628
     - 1,664
     - 10,645
     - 1,664
   * - ``plane_unit``
     - ``u_unit2``
     - 10,628
     - 1,664
     - 10,645
     - 1,664
   * - ``plane_unit``
     - ``u_unit3``
     - 10,677
     - 1,664
     - 10,788
     - 1,664
   * - ``plane_unit``
     - ``u_unit4``
     - 10,626
     - 1,664
     - 10,645
     - 1,664
   * - ``grid_out``
     - ``u_grid_out``
     - 15,368
     - 5,663
     - 15,349
     - 5,663
   * - ``csr_axil``
     - ``u_csr``
     - 1,772
     - 257
     - 1,780
     - 257
   * - ``fakeram7_64x256``
     - ten SRAMs
     - 10
     - 0
     - 10
     - 0
   * - Sum by module
     -
     - 94,030
     - 16,873
     - 106,172
     - 17,564
   * - Flat synthesis
     -
     - 93,069
     - 16,839
     - 104,288
     - 17,523

The sum by module is larger than the flat count because flat synthesis merges equal registers and shares logic across
unit boundaries. It is 961 cells (1.0%) and 34 flops larger at ``LANES`` = 4, and 1,884 cells (1.8%) and 41 flops larger
at ``LANES`` = 8. The back end takes the flat netlist, so its count is the planned size.

The five plane units take 57% of the cells and half of the flops. Of each unit's 1,664 flops, 1,024 are the
read-staging and write-back registers of its two banks. ``grid_out`` takes 16% of the cells and a third of the flops,
most of them in its pair FIFO. Nearly all the growth with the lane count lies in ``charge_products``, from 12,587 to
24,496 cells. At ``LANES`` = 8 the flat netlist holds 104,278 standard cells, over the specification's ceiling, so
``LANES`` stays at 4.

Floorplan
---------

The die is a 5:2 rectangle whose core holds the synthesized cells and the ten SRAMs at 54% starting utilization.
Data flows west to east. The core sits 2.16 um inside the die (eight rows, and a multiple of the M4 pitch), so the die
height h solves (2.5 h - 4.32) (h - 4.32) = A / 0.54, where A is the synthesized cell area plus the SRAM area. The row
count is then rounded to 4 modulo 8, which puts the pins of the mirrored banks on M4 tracks too.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area
     - 11,666 um2
   * - SRAM area (10 x 33.25 x 46.8 um)
     - 15,561 um2
   * - Rows
     - 524
   * - Die
     - 364.50 x 145.80 um (53,144 um2)
   * - Start utilization
     - 53.4%
   * - Middle band between the SRAM rows
     - 47.9 um (west strip 37.7 um, unit channels 25.9 um, east strip 26.9 um)

These figures come from the netlist of the placement run recorded in the runs table.

RTL freeze
~~~~~~~~~~

The RTL is frozen with this outline. ``flow/floorplan.tcl`` now sets the die to 364.50 x 145.80 um (524 rows) instead
of sizing it from the netlist, and the floorplan check holds the start utilization to 54% within one point, so any later
change of area shows there. From the freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, and is recorded in the runs table.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Reason
     - Effect on size
   * - ``plane_unit`` registers the slot-selected product and a one-hot point select one cycle ahead of the sum
     - Setup at SS missed by 27.2 to 34.6 ps on the add path from ``sum_pick`` and ``sum_slot`` to ``wr_back`` in the
       first routed passes and the first sign-off run
     - 111 more flops and one clock gate a unit
   * - ``csr_axil`` takes write address and data on their own channels, with readies from registers
     - Output hold missed by 5.7 to 9.7 ps on the combinational path from ``s_axil_wvalid`` to ``s_axil_wready`` in the
       first sign-off run. A port-to-port path through the block is hard to budget at the chip level too.
     - About 45 more flops
   * - ``s_part_tready`` stays low after a core reset until the config reset is released
     - Second review of the plan, case S5: a particle taken right after power-up latched an origin that the config
       reset had not yet cleared
     - Three more flops
   * - ``grid_out`` selects the next beat with a one-hot ring register, one copy for each 32-bit slice of the beat
       and one for the plane and last flags, in place of the binary read index
     - Setup at SS missed by 5.6 ps on four paths from ``read_index`` to ``beat_data`` in the clean-checkout sign-off
       run, where the read index fanned out through a decoder to the 256-bit mux of all nine entries
     - 162 select flops in place of 4, and 1,758 more cells (93,069 in all)
   * - ``csr_axil`` holds CONTROL.AUTO_DROP, read back in bit 1, and ``plane_sequencer`` drops an out-of-order
       particle at once while it is set (Release 1.2)
     - Specification change for Release 1.2: the adjacent sort unit must not stall behind an out-of-order particle
       until software answers
     - One flop, eleven gates and two delay cells, added to the Release 1.1 layout by the functional ECO
   * - Each SRAM's clock passes through a clock gate of its own, enabled by the registered chip enable and opened
       by ``scan_en`` (``sram_64x256``, Release 1.3)
     - Power table (section Power): the SRAM model charges 26.90 mW of clock power on idle edges as well, and the
       chip enable is high in 29.8% of the workload's cycles
     - Ten clock gates, in place of the tree stage's ten SRAM clock buffers

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - West strip
     - Particle pins, ``particle_in``, ``plane_sequencer``, ``bspline_weights``, ``charge_products``, and ``csr_axil``
       under the north pins
   * - Five unit columns
     - Per unit a logic channel west of a stacked SRAM pair. The even bank is flush with the south core edge in R0 and
       the odd bank flush with the north edge in MX. Both have their data pins on the west edge, facing the channel
   * - Middle band between the SRAM rows
     - Product broadcast, retire gather and clock trunk. The SRAM clock and address pins face this band
   * - East strip
     - ``grid_out`` and the grid pins

The placement script fixes each bank's 256 read-staging registers in bit-ordered columns beside its ``rd_out`` pins
(0 to 12.3 um up the macro) and its 256 write-back registers beside its ``wd_in`` pins (19.5 to 31.8 um). Other logic
is placed around them, with room for one hold buffer per SRAM input beside the write-back columns. After routing, every
such register must still be at its planned site and no SRAM read-data net may be longer than 30 um.

Spare cells
~~~~~~~~~~~

The placed block carries spare cells, so that a later fix can change the metal layers only. Every cluster holds the
same kit, chosen from the changes that this block has taken or is likely to take. The Release 1.2 ECO needed a scan
flop, AND, OR, AOI and OAI gates, a select and delay cells, and a data-path fix in a plane unit or in the sequencer
needs an adder's and a mux's worth of gates. The kit has no mux cell, so a 2:1 mux is an AO22 with a spare inverter on
its select. All cells are of the L flavour, as synthesis maps them.

.. list-table:: Cells of one spare cluster
   :header-rows: 1
   :widths: 24 50 12 14

   * - Group
     - Cells
     - Count
     - Area (um2)
   * - Scan flops
     - SDFHx1
     - 2
     - 0.729
   * - Inverters, buffer and delay cells
     - INVx1 (4), BUFx2, HB1xp67 (2), HB2xp67
     - 8
     - 0.437
   * - NAND and NOR
     - NAND2x1 (2), NOR2x1 (2), NAND3x1, NOR3x1
     - 6
     - 0.671
   * - AND and OR
     - AND2x2, OR2x2, AND3x1, OR3x1, AND4x1, OR4x1
     - 6
     - 0.554
   * - AND-OR and OR-AND
     - AO21x1 (2), OA21x2 (2), AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1 (2)
     - 10
     - 1.166
   * - Adder and parity
     - XOR2x2, XNOR2x2, MAJx2, FAx1, HAxp5
     - 5
     - 0.787
   * - Tie cells
     - TIELOx1, one for the flops and one for every 24 gate inputs
     - 5
     - 0.219
   * - Cluster
     -
     - 42
     - 4.564

The size aims at 1% of the synthesized standard-cell area. The floorplan stage records that area as the sum of width
times height of every standard cell of the synthesized netlist, before the scan swap: 12,276.6 um2 for the current
RTL, so 1% is 123 um2. The 27 clusters take 117.3 um2 of spare cells and 5.9 um2 of tie cells, 123.2 um2 in all,
which raises the start utilization from 54.63% to 54.87%.

The clusters follow the data flow through every region of the floorplan:

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Region
     - Clusters
     - Names
     - Centre
   * - West strip
     - 4
     - ``spare_west_0`` to ``_3``, south to north
     - Middle of the strip, at 1/8, 3/8, 5/8 and 7/8 of the core height
   * - Unit columns
     - 2 each
     - ``spare_unitN_0`` beside the south bank, ``spare_unitN_1`` beside the north bank
     - Halfway between the channel's west edge and the bank register columns, level with the middle of the bank
   * - Middle band
     - 10
     - ``spare_band_0`` to ``_9``, west to east
     - Two per unit column, evenly from the west strip to the east strip, on the middle line of the band
   * - East strip
     - 3
     - ``spare_east_0`` to ``_2``, south to north
     - Middle of the strip, at 1/6, 1/2 and 5/6 of the core height

Every flop of the block must lie within 50 um of a spare flop, measured as ``|dx| + |dy|`` between cell centres. On the
placed database of the current RTL the farthest flops are 39.4 um away, the two read-staging registers of bit 0 in unit
0, at the south and north core edges. ``flow/spare_cells.py`` places the clusters after the bank registers and before
global placement. It finds the banks, the strips, the band and the register columns in the database, and puts each cell
in the free site nearest its cluster centre, one site clear of any other cell and outside the channel mouths. A cell is
named ``spare_<region>_<cluster>_<kind>_<n>``, such as ``spare_band_3_fa_0``. The cells are fixed and dont_touch, and so
are their tie nets, so global placement, legalization and every repair leave them as placed. Every input, the flops'
clock, data, scan enable and scan input among them, is tied low, and every output is left open. With the clock tied low
the flops stay off the clock tree, whose stage collects its registers from the ``clk`` port's net. The scan stitching
leaves them out as well, because a flop with a tied clock would break its chain. Timing sees them as the block's only
unclocked registers. The stage lists every spare with its master, site and region in ``build/pnr/spare_cells.csv``.

An ECO that takes a spare flop clears dont_touch on it and on its tie net, and hangs its clock pin by metal on the net
of the nearest leaf buffer of its clock's tree, ``clk`` or ``cfg_clk``, below the same clock gate as the registers
that it joins. It joins one of the shortest scan chains at the link that it lengthens least, with its scan enable on
the net of the next register's, as the Release 1.2 ECO did. As stitched, the first chains hold one flop more than the
others, so the chains stay within one flop of each other as long as each new flop goes into a chain that is then
shortest. SDFHx1 has an inverted output only, so a new flop flips the polarity of the rest of its chain.

The floorplan check counts the spare clusters and cells of each region, checks that they are fixed, dont_touch and at
their listed sites, that no spare flop is on a chain and that every cluster holds the same kit, and measures the
distance rule.

Clock tree
~~~~~~~~~~

The clock enters at the southwest corner. Insertion delay is at most 350 ps on ``clk`` and 420 ps on ``cfg_clk``, and
skew at most 80 ps over every sink at SS, SRAM clock pins included. Port budgets count from the mean clock arrival at
the registers, so insertion delay does not eat into them.

The output buffer's entry registers set the insertion. Each of the nine entry gates clocks 522 registers spread over
160 um of the band's east half, so its subtree takes about 120 ps, where a unit's gate takes about 70 ps. These gates
also stand farthest from the root, about 360 um of wire away. The tree is therefore built around one fast path to
them, and every other group is delayed to match. The levels are:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Level
     - Cells
     - Placement and loads
   * - Trunk
     - BUFx24
     - A root at the port, a repeater where the west strip meets the band, and a centre buffer at the middle of the
       band, about 125 um apart
   * - Express line
     - BUFx24
     - A repeater beside the centre buffer, fed like it, and an east end at the entry gates' column. The east end
       drives the nine entry gates and the select gate, and the gather gate hangs on the line on its way. Nothing
       else loads the line
   * - Branch buffers
     - BUFx16f
     - One beside the repeater and one beside the centre. Taps and gate drivers west of the centre hang on the nearest
       one, those east of it on the centre buffer itself
   * - Taps
     - BUFx16f
     - At the middle of each quarter of the band, each driving the ungated registers of its quarter
   * - Gate drivers
     - BUFx16f in the band, BUFx24 beside the SRAMs
     - One for each column of clock gates, 10 um or more apart in x. Those beside the SRAMs also drive SRAM clock
       gates
   * - Built levels
     - BUFx4 to BUFx16f, leaves BUFx12f
     - The tree builder's levels below each tap and gate. Its leaf clusters aim at 16 sinks within 30 um, and a
       few come out wider (one register of the second and third builds hung 43.7 um from its leaf buffer). Where a
       gate's first level only splits its net, and the gate can drive the second level (six buffers at most), the
       first level is taken out. A register that the tree builder leaves on an upper net among leaf buffers moves to
       the nearest leaf buffer's net within 20 um before the balancing
   * - SRAM feeds
     - ICGx8DC, HB1xp67, BUFx2
     - Each SRAM's own clock gate, moved beside its clock pin and hung on the nearby ungated net that reaches it
       closest to 20 ps ahead of its bank registers, or on the earliest net within 80 um where none is early
       enough. Delay cells ahead of the gate bring the SRAM back to that lead after every balancing pass, and the
       routed repair does the same on the extracted parasitics. A gate that falls behind its lead stays there,
       because only a delay cell ahead of it can come out
   * - Balancing
     - HB4xp67 to HB1xp67, BUFx2
     - Delay cells ahead of the taps and gates, described below

The SRAM gates are ICGx8DC, the other gates ICGx5, the divider's gate and the east end's gates among them, since the
east end's ICGx5 checks its enable about 31 ps later at SS than an ICGx8DC would. The trunk and the express line run
east and west on M6, between M6 straps that take 0.67 um of every 10.8 um, and cross the vertical M5 and M7 straps.
The leaves are kept small because the router keeps only non-leaf
clock nets on M5 to M7 and routes the leaves as signals on M2 to M4, where their wire has about twice the resistance
that the clock estimate assumes.

A gate checks its enable at its own clock pin, about 140 ps ahead of its registers for the east end's gates. Where a
gate stands more than 30 um from the cell that drives its enable, and the enable depends on ``m_grid_tready`` or
``s_part_tvalid`` within four logic cells, the tree stage copies those cells beside the gate and lets the copy drive
the enable, before the tree is legalized. The output buffer's beat gate gets four such cells.

Balancing
^^^^^^^^^

Each tap and gate heads a group. The balancing takes every delay cell out, measures the groups at SS, and adds delay
cells ahead of each group until its mean arrival reaches the latest mean or its latest sink reaches the latest sink of
the tree, whichever comes first. The group that holds the latest sink gets no delay, so the balancing adds no
insertion. A delay cell's delay changes with its load by up to 20 ps, so a group that then ends more than 2 ps past the
latest unbalanced sink has the cell ahead of it stepped down one size, and a BUFx2 is taken out; where every group
has a delay cell, nothing is stepped down. The SRAMs are hung
on the tree before the balancing, because their gates slow the gate drivers that they share by up to 30 ps. The
balancing runs again after the setup repair, in a session of its own on the saved database, and the step-down runs
once more at the end of the tree stage, because
sizing, hold cells and legalization move the delay cells by up to 12 ps. That last step-down moves a group earlier by
up to one cell size after the tree stage's hold repair, and delay cells scale differently from buffers between SS and
FF, so hold is repaired again at SS and FF in the ECO on the extracted parasitics, with a 12 ps margin. The hold repairs
run with the scan enable free, so the shift paths between groups, which cross up to 100 ps of delay cells, are
repaired too.

After the ECO, the clock sink stage moves registers by metal alone: each register more than 50 um from the driver of
an upper tree net goes to the nearest leaf buffer's net, and each register whose clock pin is over 55 ps of slew at
TT on the extracted parasitics goes to the nearest leaf buffer of its own branch, where that buffer is nearer than
its own. A move shifts the arrivals of the nets that it changes by a few ps, so every electrical round after a route
also times the register-to-register hold in the functional mode at SS, TT and FF on its extraction and puts an
HB1xp67 ahead of each endpoint under 3 ps whose setup slack is 60 ps or more; the next round checks the routed
result.

Budget
^^^^^^

The budget below follows the latest sink, an entry register, through the tree stage's database at SS on placement
estimates, with the 5% late derate (commit ba4d813, ``scripts/clock_segments.tcl``). The span is the half perimeter
of the net's pins.

.. list-table:: Latest sink at the tree stage
   :header-rows: 1
   :widths: 34 20 12 12 10 12

   * - Stage
     - Cell
     - Cell (ps)
     - Wire (ps)
     - Loads
     - Span (um)
   * - ``clk`` port
     -
     -
     - 5.5
     - 1
     - 4
   * - Trunk root
     - BUFx24
     - 25.9
     - 18.9
     - 1
     - 123
   * - Trunk repeater
     - BUFx24
     - 34.9
     - 20.3
     - 3
     - 125
   * - Express repeater
     - BUFx24
     - 34.5
     - 13.7
     - 2
     - 112
   * - East end
     - BUFx24
     - 39.2
     - 11.6
     - 10
     - 11
   * - Entry gate
     - ICGx8DC
     - 30.7
     - 7.6
     - 4
     - 103
   * - Second built level (the first is taken out)
     - BUFx16f
     - 36.4
     - 11.7
     - 12
     - 78
   * - Leaf
     - BUFx12f
     - 26.5
     - 5.9
     - 16
     - 43
   * - Sum
     -
     - 228.1
     - 95.2
     -
     - 

The rounded stages sum to 323.3 ps, and the latest sink reads 323.1 ps. The trunk and the express line take 154 ps
to the east end for about 370 um of wire, 0.41 ps/um. The entry gate's subtree takes 119 ps, because its 522 registers spread over
160 um by 70 um. No balancing cell stands on this path, since its group sets the target.


Routing added 17.8 ps to the latest sink and 33.2 ps to the skew in the closing run of the previous tree (late
insertion 380.6 ps after the tree stage and 398.4 ps on the final layout, skew 38.2 and 71.4 ps), because the leaves
are routed on the lower layers. The tree stage must therefore leave the latest sink at no more than 332 ps and the
skew at no more than 46 ps, both at SS on placement estimates with the 5% late derate. The tree of commit ba4d813
leaves 323.1 ps and 32.4 ps at the end of the tree stage, 8.9 ps and 13.6 ps inside those bounds. Its SRAMs lead their
bank registers by 18.9 to 29.7 ps there. Routed and extracted, before the ECO, it reads 342.3 ps and 72.0 ps. On the
final database of the Release 1.1 build the own clock tree check reads 342.3 ps at the latest sink and 71.9 ps of
skew over 16,739 sinks, SRAMs included, against 350 and 80 ps, and ``cfg_clk`` 281.0 ps and 6.9 ps.

Power grid
~~~~~~~~~~

Rails run on M1 and M2, a coarse M5 to M7 mesh leaves signal tracks free, and straps on M8 and M9 carry the supply. The
SRAMs' M4 supply pins are joined by a macro grid. Each bump feeds one M9 strap, and a rail's bumps stand 43.2 um apart,
so the M8 and M9 straps must spread each bump's current sideways. They run at a 5.4 um pitch, a divisor of 43.2 um that
keeps every bump over a strap of its own net. At the 21.6 um pitch of M7 they gave half of the worst drop. Static IR drop is judged with the supplies fed at bump points on M9
and 3 mW per SRAM, and is at most 3% per rail. Signals route on M1 to M7.

Power
~~~~~

Power is judged on the bench's workload run (12.13 us at 1 GHz, one long frame at 15.8 cycles per particle) at TT,
with the final layout's parasitics and each SRAM counted at its Liberty power plus the specification's fixed 3 mW.
Release 1.2 drew 85.50 mW there. The table splits it by class, from the sign-off power figures of the Release 1.2
build (commit cf1cbbf) and its per-instance table.

.. list-table:: Release 1.2 power on the workload run, TT
   :header-rows: 1
   :widths: 46 14 40

   * - Class
     - mW
     - Note
   * - SRAMs, fixed 3 mW each
     - 30.00
     - Specification figure, for any activity
   * - SRAM clock pins
     - 26.90
     - 1.345 pJ on each rising and falling edge, whatever ``ce_in`` is
   * - SRAM leakage and data pins
     - 1.45
     - 128.9 uW of leakage a macro
   * - Clock tree buffers, delay cells and clock gates
     - 8.39
     - 1,274 tree cells and 60 gates
   * - Flops
     - 9.30
     - 16,855 scan flops, 8.51 mW of it internal power
   * - Combinational cells
     - 9.46
     - 
   * - Total
     - 85.50
     - Leakage 1.52 mW in all, 1.29 mW of it in the SRAMs

.. list-table:: Flops, clock gates and SRAMs by unit, Release 1.2, mW
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Flops
     - Gates
     - SRAMs
     - Sum
   * - Each plane unit (five)
     - 0.83 to 0.86
     - 0.015
     - 5.67
     - 6.52 to 6.55
   * - ``charge_products``
     - 1.56
     - 0.11
     -
     - 1.67
   * - ``grid_out``
     - 1.19
     - 0.04
     -
     - 1.23
   * - ``bspline_weights``
     - 0.95
     -
     -
     - 0.95
   * - ``plane_sequencer``
     - 0.67
     -
     -
     - 0.67
   * - ``particle_in``
     - 0.40
     -
     -
     - 0.40
   * - ``csr_axil``
     - 0.24
     -
     -
     - 0.24

The flat netlist gives combinational cells and most tree cells no unit, so they are not split by unit.

The SRAMs take 68% of the power, and their clock pins alone 31%. A bank's chip enable is high in 28.6 to 31.1% of the
workload's cycles (29.8% on average), and an idle edge changes nothing in the macro, so a clock gate of its own on
each SRAM removes the idle edges. The estimate before building was 26.90 mW times 70.2% of idle cycles, 18.9 mW,
less about 0.1 mW for the ten gates and plus 0.16 mW for the ten SRAM clock buffers that they replace. That is the
change of Release 1.3, and the Release 1.3 build measured 66.62 mW on the same run, with the SRAMs at 39.48 mW
(18.87 mW lower) and every other class within 0.13 mW of Release 1.2. The saving comes from what the kit's SRAM model
charges for an idle edge. A real memory
gated by its chip enable draws far less clock power on an idle edge, so its saving would be smaller.

Other candidates were examined and not built, because the clock gates alone reach the goal with margin and each
would need its own RTL change and review:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Candidate
     - Estimate
     - Why not built
   * - Gate the clocks of ``bspline_weights``, ``particle_in`` and ``plane_sequencer``, whose pipeline registers load
       once in 16 cycles at 4 lanes
     - 1.5 to 1.8 mW
     - New enables in three units under a locked bench, and hold at their gates
   * - A smaller or shallower clock tree
     - under 2 mW
     - The tree meets insertion and skew by 8 ps and 8 ps, so a change risks both limits
   * - Vt and size recovery on cells with slack
     - under 0.2 mW
     - Cell leakage is 0.23 mW at TT, and 1.7% of the cells are SLVT

Release 1.2 ECO
~~~~~~~~~~~~~~~

This section describes how Release 1.2 was built, at its release commit eecb409. From Release 1.3 the default build
runs the full flow of the current RTL, and the ECO scripts and the ``[frozen]`` section are no longer in the tree.

AUTO_DROP reaches the Release 1.1 layout as a functional ECO, so that placement, clock tree and routing of the
unchanged logic stay as they were signed off. ``make`` rebuilds the start, Release 1.1's final database, from the
repository's own history: it unpacks commit e8c6139, the last commit of Release 1.1, into ``build/release_1_1/src`` and
runs that commit's flow there, with its RTL and scripts, into ``build/release_1_1/build``. The ECO script in ``eco/``
then edits a copy of that database in ``build/pnr``.

The patch follows the RTL change gate by gate. The new register's name is the one that synthesis of the changed RTL
gives it, so that equivalence matches it by name. Every other net that the patch reads is found from a named
register or port, and the script stops if the netlist around it differs from what it expects.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cells
     - Function
   * - ``u_csr.auto_drop_enable_reg`` (SDFHx1)
     - The setting, on the nearest leaf of the ``cfg_clk`` tree and in the nearest scan chain
   * - AND5, NOR3, AO21
     - Write enable (the four terms of the DROP request without its data bit, and the selected ``wstrb[0]``) and the
       next state: the selected ``wdata[1]`` when enabled, the held value otherwise, 0 in the config reset
   * - NOR2, AO21
     - The selected ``wdata[1]``: the held data bit while ``data_held`` is set, the port's otherwise. Synthesis merged
       this select into the origin logic, so no net of the start carries it
   * - OA21
     - Between ``drop_pulse_reg``'s inverted output and its two functional loads. It gives
       ``drop_pulse_n & (auto_drop_enable_n | config_reset_asserted)``, the inverse of ``drop_pulse || auto_drop``,
       which is the polarity that the loads take. The scan chain keeps the register's own output
   * - NOR4, NOR4, NAND3, NOR2, OR2
     - Read-back: with an accepted read of address 0x00, bit 1 of the read data takes the setting

The register goes into the free site nearest the centre of the pins that its logic joins, and every other new cell into
the free site nearest the centre of its loads, in the order that places each cell's loads first. A site is free if only
filler or decap cells stand in it; those are removed and named, and the rest of their gap is filled again. No existing
cell moves, and no cell is removed but fill. The new register hangs on the ``cfg_clk`` leaf net whose driver is nearest
to it. It joins one of the shortest chains of the start (1,053 flops against 1,054), so the chains stay balanced to one
flop. Every ``cfg_clk`` register of the start is in one chain of 1,054 flops, so the new register sits between two
``clk`` registers and its shift paths cross between the two trees. Of the links of the shortest chains the script takes
the one that the register lengthens least. Its scan enable is the net of the next register's. SDFHx1 has an inverted
output only, so the register flips the polarity of the chain after it. The scan shift check traces every chain and its
polarity from the final netlist.

The wires of every net whose pins changed are removed and routed again, globally and then in detail. The ECO then
extracts the layout and runs the Release 1.1 ECO's electrical rounds (every pin within its Liberty and SDC limits at
SS, TT and FF in both modes). Hold on the new paths is timed one corner per session, because with both corners loaded
the divided clock's latency mixes them. Two new paths cross from ``cfg_clk`` to ``clk``: from ``auto_drop_enable``
and from the registered config reset, both through the OA21 into the sequencer's registers. The ``cfg_clk`` sinks
are reached up to 68 ps before the latest ``clk`` sinks (281.0 against 342.3 ps at SS in Release 1.1), so these are
the paths that can miss hold, with the scan link from the new register into the next register of its chain, which
goes from the ``cfg_clk`` tree into the ``clk`` tree as well. Delay cells that mend them go on the two OA21 inputs and
on that link, which carry nothing but the new paths, so that no unchanged path is slowed. They are placed in free
sites like the other new cells, aim at 12 ps of hold slack at SS and FF as the Release 1.1 ECO did, and are listed
with the other new cells. The link is timed with the functional constraints, which leave the scan enable free,
because both trees have the same delays in shift.

The ECO's hold steps time the new paths on the start's parasitics with estimates for the new nets, and the start's own
ECO mended hold on estimates before its route, so neither times the whole block on the parasitics of the final
routing. A last scripted stage, ``eco/routed_hold.tcl``, therefore extracts the routed and checked ECO and times every
endpoint at FF with the functional constraints and the scan enable free, so that the scan links are timed with the
functional clocks; sign-off's shift mode has the same trees at a 5 ns period. Every endpoint under 3 ps of hold slack
gets a delay cell between its net and its pin, sized up from HB1 until it reaches 3 ps and placed in a free site beside
the pin, as the ECO's other delay cells are; a port endpoint or more than 40 endpoints stop the stage. A second session
checks setup and hold through the new cells at SS. The new cells' nets are then routed and checked as after the patch,
with the same detailed route and electrical rounds. When no endpoint is under the aim, the database goes on unchanged
and both are skipped. The shift constraints are not timed there, because OpenROAD's timing of them does not follow
sign-off's: with the divider's clock gate held open by ``scan_en``, it gives ``cfg_clk`` no source latency. Such a
delay cell mends a miss of the rebuilt start rather than of the change, so it is listed apart from the change's cells:
the Release 1.2 build of 0285b40 missed hold at FF by 0.77 ps, in both modes, on a scan link of the start, a bare wire
between two ``clk`` registers that the change does not touch.

Sign-off holds the result to its start with a ``[frozen]`` section (ports, placement, clock tree, pins, pin order and
outline), whose exceptions are the new cells and the fill cells that they replace. ``equiv`` compares the final
netlist with the synthesis of the changed RTL, and ``rtl`` with the changed RTL.

Verification
------------

The bit-exact Python model in ``model/`` is the reference for every expected beat. The self-checking testbench drives
the block from the interface document only and checks every output in every cycle where it is defined. Its workload run
streams one long frame in which every plane holds at least 16 particles and many hold exactly 16, with
``m_grid_tready`` high, and reports the cycles per particle and the lane count. Two Murphi models check the bank
read-modify-write pipeline and the buffer rotation (see the Chalk-CSU protocol models document).

The sign-off bench check runs the built width of 4 lanes. ``scripts/bench_lanes.sh 8`` runs the same twelve runs on a
copy of the RTL at 8 lanes, with a behavioural model of the clock gate cell from ``tests/models``, and CI runs it too.
At 8 lanes the workload gives 7.934 cycles per particle. The sign-off bench allows twelve runs, so a run can name
several tests (``+test=advance,sparse``), each starting from power-up. The ``exact16`` test streams planes of exactly
16 particles and must reach max(8, 64/LANES) cycles per particle, which it does exactly at 4 and at 8 lanes.

Mutant 93 of the sign-off draw (numbered 94 in the Release 1.1 run) survives: it inverts ``slot_select`` in ``plane_unit``, the pointer of the two product
slots that alternate between rows. Every read of the pointer is inverted with it, so rows are written to the other slot
and read back from that same slot, and no output can change. It is listed here rather than answered with a test,
because no test can tell the two slots apart.
