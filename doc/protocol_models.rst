Chalk-CSU protocol models
=========================

Two places in Chalk-CSU let requests meet on one resource. In a plane unit, a bank is read by one row and written by an
earlier one, and a retire read can follow the plane's last row before that row's sum is written. In the sequencer, five
buffers are passed around a window of four open planes while rows, retire commands and frame ends travel down one
pipeline. Each is checked by a small Murphi model in ``murphi/``, written from the rules and not from the RTL. The
models are written for Rumur, from the Debian package ``rumur``.

Running the models
------------------

You run both models with ``make model`` from the top of the repository, or with ``make -C murphi``. For each model
the Makefile generates the verifier with ``rumur``, compiles it with ``cc -O2 -mcx16 -lpthread``, and runs it under
``timeout``. The verifier's log goes to ``build/murphi/<model>.log``, and the cover counts, the verdict and the state
count are echoed as the run goes.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``BUILD``
     - ``../build/murphi``
     - Generated C, verifiers and logs
   * - ``THREADS``
     - 2
     - Verifier threads
   * - ``TIME_LIMIT``
     - 300
     - Seconds allowed for one model

A run fails when ``rumur`` is missing, when generation or compilation fails, when the verifier reports an assertion,
an invariant, a deadlock, an unproven liveness property or a cover that was never hit, when it runs past the time
limit, and when its log lacks the line ``No error found``. On a failure the error trace is printed. Each model must
finish well inside five minutes. A model that needs longer has to be cut down, and this document then says what the
smaller model leaves out.

The models are not part of continuous integration.

Bank pipeline model
-------------------

``rmw_pipeline.m`` is one bank of one plane unit, cycle by cycle. It holds the bank words, the cleared flag of each
word, the read port stage (the operation whose read happened at E0, with ``rd_out``), the read-staging register
captured at E1, and the write-back register captured at E2 and written at E3. The checker keeps, for each word, the
sum of every row added since that word's last retire read.

The environment plays the sequencer. It opens a plane on any issue phase, sends rows on that plane's issue cycles (every
second cycle at 8 lanes, every fourth at 4 lanes, both widths being explored), to any word and with any contribution,
or leaves a slot empty because the row touched the other bank. It then sends the plane's last row and the retire
commands, one word at a time on cycles of the plane's parity, skipping any slot, which stands for the credits and the
other units' retires. After the last retire command, it can open the next plane on any phase, which covers both the
phase change to plane p + 5 and a new frame. The SRAM starts with unknown contents and every flag set, as after a core
reset.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Words per bank
     - 2
     - 64
   * - Retire commands per plane
     - 2
     - 64
   * - Word value
     - sum modulo 4, contributions 1 or 2
     - eight 32-bit points
   * - Issue cycle counter
     - modulo 4
     - modulo 2 (8 lanes) or 4 (4 lanes)

Two words are the fewest at which a retire command, a forwarding hit and an access to another word can meet, and two
retire commands are the fewest that keep a unit's next plane clear of the last write of the plane before.

The model checks these properties:

* Every retire read returns exactly the sum of the rows added to its word since the previous retire read of that word.
* The bank never reads and writes in one cycle.
* Every write lands at most 5 cycles after its read (it lands after 3).
* No unknown SRAM content is ever used.
* From every state the unit can drain its pipeline and become free (liveness), and no state is stuck.

Covers confirm that a row adds into a cleared word, that a row takes a forwarded sum and that a retire read takes a
forwarded sum.

Decisions in the bank model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following rules had to be fixed to write the model, and the RTL must follow them:

* The cleared flag is read and updated at E1, on the edge that captures the read-staging register. A row read clears
  it and a retire read sets it, also when the retire takes a forwarded sum.
* The forwarded sum is taken only from a write that is still in flight, so the write-back stage needs its own valid
  bit. The write-back register keeps its last sum while a retire read passes, and that sum is stale once the retire has
  set the flag. With this rule no reachable state has a set flag and a forwarding hit on the same read, so the order of
  the two in the select does not matter.
* Forwarding is needed at 4 lanes as well. Rows of one plane are four cycles apart there, but retire commands are
  issued on the plane's parity, so the first retire read can come two cycles after the plane's last row.
* The first row of a unit's next plane is issued in a later cycle than its last retire command. With the phase change
  to plane p + 5 it can come one cycle after that command, which is safe because a retire read never writes and the
  last write of the plane before landed earlier.

What the bank model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has one bank, so the retire pair (both banks read in one cycle, the odd word held for a cycle) and the
gather into ``grid_out`` are not in it. Point values, the product select and the 32-bit addition are reduced to one
small sum per word. A core reset in mid-traffic is not modelled. Only the initial reset state is, with unknown SRAM
contents.

Window rotation model
---------------------

``window_rotation.m`` contains the sequencer's plane window and buffer rotation, the five units as seen through the
messages that reach them, and the pipeline between them. The sequencer keeps the window base, the rotation pointer,
one busy bit per unit, and a retire queue made of the head (unit, plane and next command) and a count. It opens a
window at a frame's first particle, advances the window one plane per step, each step waiting until the spare unit has
issued its last retire command, holds an out-of-order particle until software drops it, and flushes the four open
planes at the frame end, with the frame-last flag on the top one. The next frame starts only after every retire
command of the flush has been issued. A row's unit is the rotation pointer plus dz, modulo 5, and no plane number ever
selects a unit.

Rows and retire commands travel in one ordered pipeline, and each unit acts on them as they arrive. A unit that holds
no plane takes the plane of the first row it receives. A retire command for a plane that no row reached streams that
plane as zeros. Any message that a unit does not expect in its state is an error. A particle is given by its lowest
stencil plane (iz - 1) and its last flag. The environment offers particles with any plane and either flag, and
software drops a held particle at any time.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Plane numbers
     - modulo 16
     - modulo 256
   * - Out of order
     - offset 8 to 15
     - offset 128 to 255
   * - Retire commands per plane
     - 2
     - 64
   * - Pipeline depth
     - 2 messages
     - ``PRODUCT_LATENCY`` cycles
   * - Rows of one particle
     - one message
     - 16 rows over 8 or 16 cycles

The sequencer uses plane numbers only as offsets from the window base, and at most five planes are held at once, so
the width of the plane number only sets which advances can occur. Sixteen is the smallest width at which every kind of
advance occurs: a step of one plane, steps of two or three that overlap the window, a jump of four that replaces the
whole window, and jumps of five to seven that open and retire planes no particle touches. With plane numbers modulo 8
the model still passes, but its covers show that no untouched plane is ever retired. Sixteen also leaves 1 modulo 5,
like 256, so a unit chosen by plane value fails at the wrap in the same way as in the design. A frame whose first
particle has iz = 0 opens planes 15, 0, 1 and 2, which is the case of a first particle at z = 0.25. Longer
jumps in the design repeat the same step and add nothing new. One message per particle is enough because every row of
a particle goes to one of the four open planes, and the retiring unit receives none of them.

The model checks these properties:

* A unit holds at most one plane. A row never reaches a unit that holds another plane or is retiring, and the first
  row of a plane never reaches a unit while another unit holds that plane.
* A row's plane is at most four planes above the oldest plane not yet retired, so no row reaches a retired plane.
* Every retire command comes from the unit that holds the plane, and a retire's commands reach that unit in turn.
* Planes are retired in plane order, each exactly once, from the first base of the frame to the top of its last
  window. This is checked once against the particle stream at issue and once at the units.
* The frame-last flag is set on the top plane of the last window and on no other plane, and no retire arrives between
  a frame's last plane and the next frame's first row.
* From every state every frame can finish, with all units free and the pipeline empty (liveness), and no state is
  stuck. This holds on the assumption that software drops every held particle.

Covers confirm that a window opens at plane 15 across the wrap, that the base crosses the wrap, that an advance
retires a plane no particle touched, that a dropped particle ends a frame and that an untouched plane is retired.

What the rotation model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has no cycle timing, so issue parities, the one-command-per-cycle limit, the credits of the pair FIFO and
backpressure on the grid stream are represented only by arbitrary delays between steps. Data values and the bank
pipeline are left to the bank model. The input skid buffer, the counters, the status bits, a DROP while nothing is held
and a core reset in mid-traffic are not modelled.

Results
-------

Both models pass with the rules above. The figures are from ``make -C murphi`` with 2 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``rmw_pipeline.m``
     - 40,724
     - 76,056
     - 1 s
     - No error, all covers hit, liveness proved
   * - ``window_rotation.m``
     - 875,925
     - 2,032,560
     - 20 s
     - No error, all covers hit, liveness proved

Larger copies were also run once, to show that the chosen sizes hide nothing. Each passed except the copy with plane
numbers modulo 8, whose covers failed as described above.

.. list-table::
   :header-rows: 1

   * - Copy
     - States
     - Time
   * - Bank model with 3 words
     - 534,344
     - 3 s
   * - Bank model with sums modulo 8 and contributions 1 to 3
     - 228,468
     - 1 s
   * - Rotation model with a pipeline of 3 messages
     - 2,448,245
     - 63 s
   * - Rotation model with 3 retire commands per plane
     - 1,104,725
     - 26 s
   * - Rotation model with plane numbers modulo 32
     - 6,341,925
     - 188 s
   * - Rotation model with plane numbers modulo 8
     - 121,325
     - 1 s

The copy at 32 planes comes too close to the five-minute limit to be the default.

No counterexample was found against the rules as written. To make sure that each check can fail, each rule was
changed once in a copy of the model, and the checker found a counterexample every time. Each trace below is the
shortest one found, and each becomes a testbench case. Cycles count from the first row, and a particle in the
rotation traces is named by its lowest plane.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Rule changed
     - Failing trace
     - Testbench case
   * - Flag cleared when the write lands instead of at E1
     - 8 lanes (4 lanes alike). A row adds 1 to cleared word 0 at cycle 0 and is the plane's last row. The retire
       reads word 0 at cycle 2, still sees the flag and returns 0 instead of 1.
     - The last particle of a plane at x = 4.5, y = 30.5, whose last row touches word 0, followed at once by a particle
       that advances the window. Also two particles at y = 10.5 and y = 13.5 with the same x, where the first is the
       first to touch row 12 of a reused buffer.
   * - No forwarding
     - 8 lanes. Rows add to word 0 at cycles 0 and 2. The second read gets the SRAM data from before the first sum is
       written.
     - Two particles on one grid word in consecutive rows (y = 10.5, then y = 13.5 at the same x).
   * - Forwarding only at 8 lanes
     - 4 lanes. A row adds to word 0 at cycle 0, and the retire reads word 0 at cycle 2, a cycle before the row's
       write.
     - The retire case above in a 4-lane build.
   * - Issue slot by dz, so a plane changes phase at a one-plane advance
     - 8 lanes. Rows of word 0 are read at cycles 0 and 1 because the plane changed phase in between. The second read
       gets neither the SRAM sum nor a forwarded one.
     - Particles at z = 10.3 and z = 11.2.
   * - Retire started at the advance while rows of the plane are still coming
     - 8 lanes. A retire read at cycle 2 is followed by a late row of the same plane at cycle 4. The retire ends at
       cycle 6, the next plane opens on the other parity, and its first read at cycle 7 meets the late row's write.
     - Particle at y = 31.5 just before an advance.
   * - Retire read does not set the flag
     - 4 lanes. A plane adds 1 to word 0 and is retired. The next plane in the unit adds nothing to word 0, and its
       retire returns 1.
     - A plane that no particle touches, retired from a reused buffer, must stream zeros.
   * - Unit chosen as plane mod 5
     - A frame whose first particle is at plane 13 opens planes 13, 14, 15 and 0. Planes 15 and 0 both go to unit 0.
     - Frames that start at z = 0.25 (planes 255, 0, 1, 2) and at z = 254.5 (planes 253 to 0).
   * - No spare check at an advance
     - Window at plane 3, then a particle at plane 5 advances two steps at once. The second step hands unit 0, still
       holding plane 3, to plane 8, and the rows of plane 8 reach it.
     - A jump of two planes, which must stall until the first retire has read its plane.
   * - Spare taken while its last retire command is still to be issued
     - A one-particle frame at plane 0, then a frame at plane 15 and a particle at plane 1. The second advance step
       takes the spare early, and a row reaches it while it is still retiring.
     - A jump of two planes right after a new frame that starts across the wrap.
   * - Next frame started during the flush
     - A one-particle frame at plane 5, then a frame at plane 0 starts while planes 5 to 8 are still queued. Plane 5 is
       then retired out of order.
     - Particle of a new frame during the flush.
   * - Frame-last flag never set
     - A frame at plane 10, then an out-of-order particle with the last flag is dropped, and the next frame starts at
       plane 3. The units cannot tell the frames apart, and the new rows reach planes they take as retired.
     - A dropped particle with ``s_part_tlast`` ends the frame, and ``m_grid_tuser[8]`` is set on plane 13 only.

Note that the spare cannot be judged by the cycle at which the new top plane's first row will reach it. The retire
commands share the pipeline with the rows, so a row issued before the spare's last retire command reaches the unit
before that command, however soon the command follows. The spare therefore counts as free only once its last retire
command has been issued, which is the rule that the model checks.
