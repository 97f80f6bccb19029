Chalk-CSU interface
===================

Chalk-CSU takes charged particles, sorted by z, on a 128-bit AXI4-Stream port and spreads each charge over the
4 x 4 x 4 grid points around it with cubic B-spline weights. It keeps four grid planes open in its own SRAM and streams
every finished plane out on a 256-bit AXI4-Stream port. A 32-bit AXI4-Lite port holds the grid origin, a drop control,
status and counters. This document gives what you can see at the ports and registers. The internal structure is in the
Chalk-CSU plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - ``clk``
     - Core reset, synchronous, active low.
   * - ``s_part_tvalid``, ``s_part_tready``
     - in, out
     - ``clk``
     - Particle stream handshake.
   * - ``s_part_tdata[127:0]``
     - in
     - ``clk``
     - Particle beat (see `Particle format`_).
   * - ``s_part_tlast``
     - in
     - ``clk``
     - Last particle of a frame.
   * - ``m_grid_tvalid``, ``m_grid_tready``
     - out, in
     - ``clk``
     - Grid stream handshake.
   * - ``m_grid_tdata[255:0]``
     - out
     - ``clk``
     - One 8-point grid word. Point k is in bits 32k+31:32k.
   * - ``m_grid_tlast``
     - out
     - ``clk``
     - Last beat (beat 127) of a plane.
   * - ``m_grid_tuser[8:0]``
     - out
     - ``clk``
     - Bits 7:0 plane number, bit 8 set on every beat of the last plane of a frame.
   * - ``cfg_rst_n``
     - in
     - ``cfg_clk``
     - Config reset, synchronous to the divided clock, active low.
   * - ``cfg_phase``
     - out
     - ``clk``
     - High in the ``clk`` cycle that ends with a rising edge of ``cfg_clk``.
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``
     - 
     - ``cfg_clk``
     - AXI4-Lite write channels: ``awaddr[7:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``.
   * - ``s_axil_ar*``, ``s_axil_r*``
     - 
     - ``cfg_clk``
     - AXI4-Lite read channels: ``araddr[7:0]``, ``rdata[31:0]``, ``rresp[1:0]``.
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable. Tie low in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``
     - Sixteen scan chains, stitched after placement.

All ports are timed against ``clk``, except the AXI4-Lite channels and ``cfg_rst_n``, which are timed against the
divided clock ``cfg_clk``. The divided clock is internal. Its phase is visible on ``cfg_phase``, so that an AXI4-Lite
master clocked by ``clk`` can drive the port: the master changes its outputs only after a ``clk`` edge, and a transfer
takes place only at a ``clk`` edge that ends a cycle in which ``cfg_phase`` is high.

Particle format
---------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``s_part_tdata``
     - Format
   * - x
     - 16:0
     - unsigned Q5.12, grid units
   * - y
     - 48:32
     - unsigned Q5.12
   * - z
     - 83:64
     - unsigned Q8.12
   * - q
     - 111:96
     - signed 16-bit charge

Other bits are ignored. The grid origin is subtracted from each coordinate modulo the field's width,
x' = (x - ORIGIN_X) mod 2^17, y' = (y - ORIGIN_Y) mod 2^17 and z' = (z - ORIGIN_Z) mod 2^20. The integer parts are
ix = x'[16:12], iy = y'[16:12] and iz = z'[19:12], and the fractions are tx = x'[11:0], ty and tz. The origin of a
frame is the value of the ORIGIN registers at the ``clk`` edge where the frame's first beat is accepted. A beat is the
first of a frame if it is the first beat accepted after a core reset, or the beat after one that carried
``s_part_tlast``.

Charge spreading
----------------

Each fraction t = T / 4096 gives four weights, each the exact value truncated to 12 unsigned bits:

.. list-table::
   :header-rows: 1

   * - Weight
     - Grid point
     - Integer form (floor division by 100,663,296 = 6 x 2^24)
   * - W0
     - i - 1
     - (4096 - T)^3
   * - W1
     - i
     - 3T^3 - 6 x 4096 T^2 + 4 x 4096^3
   * - W2
     - i + 1
     - -3T^3 + 3 x 4096 T^2 + 3 x 4096^2 T + 4096^3
   * - W3
     - i + 2
     - T^3

At T = 0 the weights are 682, 2730, 682 and 0. For dz, dy and dx from 0 to 3 the particle adds to the grid point at
plane (iz - 1 + dz) mod 256, row (iy - 1 + dy) mod 32 and column (ix - 1 + dx) mod 32 the value

.. code-block:: text

   P1 = (q * wz[dz]) >>> 4       28-bit product, top 24 bits kept
   P2 = (P1 * wy[dy]) >>> 12     36-bit product, top 24 bits kept
   P3 = (P2 * wx[dx]) >>> 12     36-bit product, top 24 bits kept

where ``>>>`` is an arithmetic shift, so every truncation is toward minus infinity. P3 is sign-extended and added into
the 32-bit grid point, wrapping modulo 2^32. A grid point therefore holds charge with 8 fractional bits.

Frames and the plane window
---------------------------

A frame starts with its first particle. Its window base is b = iz - 1 of that particle, and planes b to b + 3 are open.
For every later particle the offset k = (iz - 1 - b) mod 256 decides what happens:

.. list-table::
   :header-rows: 1

   * - Offset
     - Outcome
   * - k = 0
     - The particle is added to the open planes.
   * - 1 to 127
     - Planes b to b + k - 1 are retired in order, the base becomes b + k, and the particle is added.
   * - 128 to 255
     - The particle is out of order. It is held until software drops it, or dropped at once while CONTROL.AUTO_DROP
       is set.

Every plane from the first base of a frame to the top plane of its last window is retired exactly once, in increasing
plane order modulo 256, whether or not a particle touched it. A plane that no particle touched streams as zeros. A frame
can span any number of planes, and plane numbers wrap modulo 256.

The particle that carries ``s_part_tlast`` ends the frame. After it has been added, the four open planes are retired
in order (the flush), and the last of them is marked as the frame's last plane. The first particle of the next frame is
accepted by the port but is not added until every retire of the flush has read its plane, so a new frame can start
while the previous frame's last beats are still leaving.

Out-of-order particles
~~~~~~~~~~~~~~~~~~~~~~

An out-of-order particle sets STATUS.HOLD, is counted once in OUT_OF_ORDER and stays held. Particles behind it wait, so
``s_part_tready`` falls once the input buffer is full. Retires already started carry on. When you write 1 to
CONTROL.DROP, the held particle is dropped in the second core clock cycle after the write's ``cfg_clk`` edge, because
the drop request is registered once in the core domain. It adds nothing to the grid and is not counted in PARTICLES. If
it carried ``s_part_tlast``, the frame ends and is flushed as if the particle had been added. The drop acts on the
particle that is held in that cycle, which includes a particle that the sequencer judges out of order in that very
cycle. A DROP that finds no particle held in that cycle is ignored and never drops a later particle.

Set CONTROL.AUTO_DROP to let the stream go on without software. While AUTO_DROP is 1, an out-of-order particle is
dropped in the core cycle in which the plane sequencer first judges it, which is the cycle after the sequencer takes
it from the weight pipeline. It is dropped as a DROP would drop it: it adds nothing, it is counted once in
OUT_OF_ORDER and not in PARTICLES, and if it carries ``s_part_tlast`` its frame ends and is flushed. STATUS.HOLD stays
0 for such a particle, and ``s_part_tready`` does not fall on its account. AUTO_DROP is read in the core cycle in which
the sequencer judges the particle, with the value that the latest ``cfg_clk`` edge at or before the start of that
cycle has given it. With AUTO_DROP at 0 the block behaves exactly as without the setting.

Every write to CONTROL with ``wstrb[0]`` set writes AUTO_DROP from bit 1. To drop a held particle and keep AUTO_DROP
set, write 3. A write of 1 drops and clears AUTO_DROP.

Grid stream
-----------

A retired plane leaves as 128 beats. Beat n holds word n of the plane, the 8 points of row y = n / 4 at columns
8 (n mod 4) to 8 (n mod 4) + 7, so word 0 (row 0, columns 0 to 7) comes first. ``m_grid_tlast`` is set on beat 127.
``m_grid_tuser[7:0]`` is the plane number after origin subtraction and ``m_grid_tuser[8]`` marks every beat of a
frame's last plane. Planes leave in the order they are retired.

The port follows the AXI4-Stream rules. ``m_grid_tvalid`` can fall between beats, and no beat is lost or repeated under
any pattern of ``m_grid_tready``. While ``m_grid_tvalid`` is low, ``m_grid_tdata``, ``m_grid_tlast`` and
``m_grid_tuser`` are zero.

Throughput
~~~~~~~~~~

With ``m_grid_tready`` held high and particles offered in every cycle, a particle takes exactly max(8, 64 / LANES)
cycles (16 cycles at the built width of 4 lanes), provided that every plane of the frame holds at least 16 particles. No
cycle is lost at a window advance. Fewer particles per plane, a jump of several planes, backpressure on the grid stream
or a flush slow the particle stream down, but never change the result.

A particle dropped by AUTO_DROP takes no product-lane cycles. The weight pipeline takes one particle every three
cycles, and the sequencer frees its input register two cycles after it takes a dropped particle, so a run of
out-of-order particles alone is accepted at one every three cycles. An out-of-order particle between two added ones
does not lower the rate of max(8, 64 / LANES) cycles per added particle.

Registers
---------

The registers are 32 bits wide at byte offsets on the AXI4-Lite port. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - CONTROL
     - RW
     - Bit 0 DROP: write 1 to drop the held out-of-order particle. Reads 0. Bit 1 AUTO_DROP: drop every
       out-of-order particle at once while 1. Reset 0.
   * - 0x04
     - STATUS
     - R
     - Bit 0 HOLD, a particle is held out of order. Bit 1 FRAME, set when the sequencer starts a frame's first particle
       and cleared when the frame's flush starts. A particle of the next frame that waits at the port does not set it.
       Bit 2 FLUSH, set from the start of a flush until the last read of its four planes has been issued, so beats
       can still be leaving after it falls.
   * - 0x08
     - ORIGIN_X
     - RW
     - Bits 16:0, x origin in Q5.12. Reset 0.
   * - 0x0C
     - ORIGIN_Y
     - RW
     - Bits 16:0, y origin in Q5.12. Reset 0.
   * - 0x10
     - ORIGIN_Z
     - RW
     - Bits 19:0, z origin in Q8.12. Reset 0.
   * - 0x14
     - PARTICLES
     - R
     - Particles added to the grid. Dropped particles are not counted. Each is counted at the ``clk`` edge that ends
       the cycle after the sequencer starts adding it, before any plane that it touches leaves.
   * - 0x18
     - OUT_OF_ORDER
     - R
     - Out-of-order particles, each counted once, at the ``clk`` edge that ends the cycle after the sequencer first
       judges it out of order.
   * - 0x1C
     - PLANES
     - R
     - Planes whose last beat has been transferred on the grid stream.
   * - 0x20
     - FRAMES
     - R
     - Frames whose last plane's last beat has been transferred.
   * - 0x24
     - CONFIG
     - R
     - Bits 3:0 LANES, the number of product lanes (4 or 8).

The counters are 32 bits wide, wrap, and are cleared by the core reset alone. Byte strobes apply to the ORIGIN registers
and to CONTROL, so DROP acts and AUTO_DROP is written only when ``wstrb[0]`` is set. A write to a read-only register is
ignored and answered OKAY. An access to an offset that is not in the table reads 0, writes nothing, and is answered
SLVERR.

AXI4-Lite handshakes
~~~~~~~~~~~~~~~~~~~~

The write address and write data channels are taken independently. ``awready`` is high when no write address is held, no
write response is waiting and the config reset is released, and ``wready`` follows the same rule for write data. Both
readies come from registers, so neither depends on an input in the same cycle. An address (data) is taken at a
``cfg_clk`` edge where ``awvalid`` and ``awready`` (``wvalid`` and ``wready``) are high, in either order or at the same
edge, and the channel taken first is held, with its ready low, until the other arrives. The write takes effect at the
edge that takes the second channel, and ``bvalid`` is high from that edge until the edge at which ``bready`` is high.
Both write readies are low while ``bvalid`` is high. A master that offers address and data together therefore has both
taken at one edge.

A read is accepted with ``arready`` when no read response is waiting, and ``rvalid`` is high from the accepting edge
until the edge at which ``rready`` is high. One write and one read can be outstanding. While ``bvalid`` is low
``bresp`` is 0, and while ``rvalid`` is low ``rdata`` and ``rresp`` are 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Read and write of one register accepted at the same ``cfg_clk`` edge
     - The read returns the value before the write.
   * - Counter read at the edge where the counter increments
     - The read returns the count before that increment.
   * - DROP against the next particle
     - A DROP acts only on a particle held when the drop pulse reaches the sequencer, which may be one judged out of
       order in that cycle. A held particle and the particle behind it are never dropped together.
   * - DROP (CONTROL = 1) written while AUTO_DROP is 1 and no particle is held
     - AUTO_DROP is cleared at the write's ``cfg_clk`` edge. An out-of-order particle that the sequencer first judges
       in the first core cycle after that edge is held for that cycle and dropped by the pulse in the second. One first
       judged in the second cycle is dropped by the pulse at once. One judged later is held until the next DROP.
   * - AUTO_DROP set while a particle is held
     - The held particle is dropped in the first core cycle after the write's ``cfg_clk`` edge, one cycle sooner
       than a DROP written at the same edge would drop it. STATUS.HOLD falls with the drop. The particle stays counted
       once in OUT_OF_ORDER.
   * - DROP and AUTO_DROP set in one write
     - A held particle is dropped once, by AUTO_DROP. The DROP reaches the sequencer one cycle later, when no particle
       is held, and does nothing. No other particle is dropped by the DROP.
   * - AUTO_DROP cleared at the ``clk`` edge where the sequencer takes an out-of-order particle
     - The particle is judged with AUTO_DROP at 0, so it is held, STATUS.HOLD rises, and it waits for a DROP. Cleared
       at a later ``cfg_clk`` edge, the particle has already been dropped. Either way it is counted once in
       OUT_OF_ORDER, and it is never both dropped and held.
   * - AUTO_DROP set at the ``clk`` edge where the sequencer takes an out-of-order particle
     - The particle is judged with AUTO_DROP at 1 and is dropped at once. Set at a later ``cfg_clk`` edge, the
       particle is first held and counted, and then dropped as in the first case above.
   * - Two particles on one grid word in consecutive rows
     - The second read takes the first one's sum before it is written, so both charges are kept (forwarding).
   * - Retire read of a word whose last addition is still being written
     - The retire takes the forwarded sum, so the beat holds every addition to that word.
   * - ORIGIN write during a frame
     - The frame keeps the origin latched at its first beat. The new value applies from the next frame whose first
       beat is accepted after the write has taken effect, even when that beat follows the previous frame's last beat
       in the next cycle and the previous frame is still being flushed. To give a frame a new origin, write it before
       you offer the frame's first beat.
   * - Particle of a new frame during the flush
     - The port may accept it, and it waits until every plane of the flush has been read.

Resets
------

Both resets are synchronous and active low, and each is registered once in its own clock domain before it acts. A
reset therefore takes effect one edge after the edge that first samples it low.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - Core reset alone (``rst_n``)
     - Clears the particle input, the plane window, the pipelines, the grid stream buffer and the counters, and marks
       every grid word as cleared, so stale SRAM contents never appear. ``cfg_clk`` stops while the registered reset
       is asserted, so the AXI4-Lite port takes no transfer, and it restarts with ``cfg_phase`` low in the first cycle.
       ``s_part_tready``, ``m_grid_tvalid`` and ``cfg_phase`` are low while the registered reset is asserted. The
       ORIGIN registers and AUTO_DROP keep their values, and a particle held out of order is discarded with the rest
       of the input. ``s_part_tready`` then stays low until the config registers are out of reset, as given below.
       The AXI4-Lite handshake state is kept, so a transfer in progress completes after the reset.
   * - Config reset alone (``cfg_rst_n``)
     - Returns the ORIGIN registers and AUTO_DROP to 0 and clears the AXI4-Lite handshake state, so a waiting
       response is lost. AUTO_DROP acts as 0 from the first core cycle in which the registered reset is asserted, so an
       out-of-order particle that the sequencer judges during the reset or after it is held until a DROP, or until
       AUTO_DROP is set again.
       ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low
       while the registered reset is asserted.
       A write address or data held without its partner is lost. The core carries on with the origin it latched at
       its frame start and the counters keep counting. The reset itself does not lower ``s_part_tready``, but a
       particle held because AUTO_DROP has returned to 0 stops the stream as any held particle does.

At the edge where a reset is first sampled low, the logic behind a port is not yet in reset. A particle accepted at that
edge is discarded by the core reset. A grid beat transferred at that edge has been delivered. An AXI4-Lite write
accepted at that edge is undone by the config reset and gets no response, and a DROP, an AUTO_DROP or an ORIGIN value
that it carries never acts. The AXI4-Lite port is ready again at most two ``cfg_clk`` cycles after the first edge that samples ``cfg_rst_n`` high, and a
transfer offered in the first cycle after the reset ends is then taken as usual. The first read of CONTROL after a
config reset returns 0. After a core reset alone it returns the AUTO_DROP value written before the reset, and the first
out-of-order particle after the reset is dropped at once if that value is 1.

The particle port waits for the ORIGIN registers as well, because a particle latches the origin when it opens a frame
and the config reset can act only while ``cfg_clk`` runs. Let A be the first ``clk`` edge that samples ``rst_n`` high,
so that ``cfg_clk`` rises at A+2, A+4 and so on. ``s_part_tready`` is low up to and including edge A+5. It rises after
the first ``clk`` edge from A+5 on at which ``cfg_rst_n`` was high at the latest ``cfg_clk`` edge before it. After a
core reset alone that is edge A+5, and a particle offered in the first cycle after the reset is taken at edge A+6. A
later config reset alone does not lower ``s_part_tready`` again.

Power-up
~~~~~~~~

``cfg_rst_n`` is sampled only while ``cfg_clk`` runs, and ``cfg_clk`` is stopped during the core reset. At power-up
you must therefore hold ``cfg_rst_n`` low until at least two ``cfg_clk`` rising edges after ``rst_n`` is sampled high
(that is, while ``cfg_phase`` has been high in two cycles). Releasing both resets together leaves the config registers
and the AXI4-Lite responses unknown. The particle port stays closed until the config reset is released (see above), so
no particle can open a frame with an origin that the config reset has not cleared.
