Chalk-CSU design review
=======================

The plan was reviewed against the requirements before design work began, by readers who had no part in it. Each
finding below was shown with a concrete failing case. The plan was then fixed, and each serious finding names the
testbench run, protocol model or flow run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Retiring with zero writes at exactly 16 particles per plane needs 512 accumulation, 64 read and 64 clear cycles
       per bank in 640, and the rows in flight at an advance push the retire later. Every advance stalls 2 to 11 cycles,
       giving 8.06 to 8.7 cycles per particle.
     - serious
     - Per-word cleared flags instead of zero writes. The retire only reads, in the read phase of both banks, with
       forwarding. The spare buffer is free once its last retire command has been issued, and the new top plane's
       first row follows that command in the same pipeline.
     - Testbench test ``workload`` (cycles per particle goal), model ``rmw_pipeline.m``
   * - R2
     - Mapping units by plane mod 5 fails at the z wrap. A first particle at z = 0.25 opens planes 255, 0, 1 and 2,
       and planes 255 and 0 both map to unit 0.
     - serious
     - A rotation pointer assigns units. Order is judged by the offset from the window base modulo 256. Plane numbers
       never select a unit.
     - Testbench test ``wrap``, model ``window_rotation.m``
   * - R3
     - Issuing rows in dz order changes a unit's port phase at a one-plane advance. Particles at z = 10.3 and z = 11.2
       make unit 1 read and write its single-port bank in the same cycle.
     - serious
     - A row's issue cycle follows its plane number (parity at 8 lanes, modulo 4 at 4 lanes).
     - Model ``rmw_pipeline.m``, testbench test ``advance``
   * - R4
     - A retire started at the advance races the last particle's rows, which reach the unit about 10 cycles after issue.
       Words 0, 1, 4 and 5 of the retiring plane leave without that particle's charge.
     - serious
     - The first retire command is issued after the plane's last row and travels in the same pipeline, so it is the
       advance marker.
     - Model ``window_rotation.m``, testbench test ``advance`` (particle at y = 31.5 before an advance)
   * - R5
     - ``cfg_rst_n`` is lost while ``rst_n`` is low because ``cfg_clk`` is stopped. Released together at power-up,
       the config registers and responses stay unknown.
     - serious
     - Interface rule: ``cfg_rst_n`` stays low until two ``cfg_clk`` edges after ``rst_n`` rises.
     - Four-state simulation, testbench test ``power_up``
   * - R6
     - Counters on ``cfg_clk`` are not cleared by a core reset and see only every other core event.
     - serious
     - Counters live in the core domain and are read over the timed ``clk`` to ``cfg_clk`` path.
     - Testbench test ``core_reset`` (counters read right after the reset)
   * - R7
     - A chained retire gather gives units different latencies, so a retire from unit u followed by one from unit u+1
       collides, and unit 4 followed by unit 0 leaves a hole.
     - lesser
     - Every unit reaches one gather register through the same depth.
     - Testbench tests ``flush`` and ``advance``
   * - R8
     - A throughput figure taken over several frames counts each flush of 512 cycles or more.
     - lesser
     - The figure is taken within one long frame, first to last accepted particle.
     - Testbench test ``workload``
   * - R9
     - A dropped out-of-order beat with ``tlast`` would lose the frame end, and a drop bit lasting two core cycles
       could drop a second beat.
     - lesser
     - A dropped beat still ends its frame. The drop is a single-cycle pulse in the core domain.
     - Testbench test ``out_of_order``
   * - R10
     - With registered resets, a ready port can complete a transfer at the edge that first samples the reset.
     - lesser
     - The interface document states the outcome at each port.
     - Testbench tests ``core_reset`` and ``config_reset``
   * - R11
     - The SRAM inputs' 50 ps hold at FF is not covered by the 40 ps of useful skew planned at SS (about 24 ps at FF).
     - lesser
     - Room for one hold buffer per SRAM input beside the write-back columns, counted in the cell estimate.
     - Routed hold at FF in the sign-off run
   * - R12
     - By the plan's estimates, the cell count nearest 50,000 could pick 4 lanes and halve the rate.
     - lesser
     - ``LANES`` is chosen from the placed count, and the throughput goal follows ``LANES``.
     - First synthesis and placement counts (runs table)

Findings in later work
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A retire that streams one beat per cycle from its unit collides with the next retire at every change of plane
       parity, or leaves a gap, and at 16 particles per plane the gaps add up to a stall every second plane.
     - serious
     - Units deliver whole word pairs, and the FIFO takes a pair per cycle, so a retire can follow the previous one's
       last read on the next cycle.
     - Testbench test ``workload``

Second review of the plan
-------------------------

A second reading of the plan and the requirements, with nothing run, raised the cases below. Each was then given a
directed testbench run on the design as it stood. The first three hold against the plan's wording but not against the
design, which had settled those points in its own way, and the runs pass unchanged. The fifth failed and was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - If the spare buffer is judged free when the advancing particle is issued, a stall of ``m_grid_tready`` right
       after the issue stops the retire's reads while the new plane's rows arrive, and rows near y = 31 add to words
       that still hold the old plane.
     - serious
     - Already handled. A unit takes a new plane only after every read of its retire has been issued, and a retire
       read is issued only with a free pair slot in the output FIFO, so the reads always precede the new rows.
     - Testbench test ``advance_stall``
   * - S2
     - If each unit streams its retire beats on its own parity, consecutive retires at exactly 16 particles per plane
       put two beats in one gather slot, or need 258 cycles per two planes (8.06 cycles per particle at 8 lanes).
     - serious
     - Already handled (see D1). One read command per cycle over all units, each giving a word pair, so retires
       follow each other on the next cycle.
     - Testbench test ``exact16`` at 4 and 8 lanes
   * - S3
     - If a retire starts on the advancing particle's first row, a particle that skips a plane waits for a retire that
       only its own rows can start, and the flush retires have no later particle.
     - serious
     - Already handled. The sequencer issues every retire itself, one window step at a time, flush steps included.
     - Testbench test ``sparse``
   * - S4
     - If the origin is latched at frame start after the flush, the first beat of a back-to-back frame has already
       been offset with the previous frame's origin.
     - serious
     - Already handled. The origin is latched at the edge that accepts the frame's first beat, with one copy for
       each of the two frames that the input buffer can hold. The interface document states the rule.
     - Testbench test ``origin_switch``
   * - S5
     - After power-up the core accepts a particle before the config reset has cleared the origin, since ``cfg_clk``
       is stopped during the core reset, and the particle's frame uses an unknown origin.
     - serious
     - Fixed. ``s_part_tready`` stays low after a core reset until two ``cfg_clk`` edges have passed and the
       registered config reset is released.
     - Testbench test ``reset_ready``, four-state simulation

Fourth clock tree
-----------------

The revised clock tree section of the plan (express line, balancing with step-down, latency budget) was reviewed in
the same way, by a reader who got only the requirements and the plan. The plan text was then corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The SRAM feeds hang on gate-driver nets ahead of the balancing cells, so a bank gate delayed by 49 to 70 ps
       would leave its SRAM 69 to 90 ps ahead of its bank registers, 87 ps of skew after routing.
     - serious as written
     - The plan did not say that the SRAM delay cells are set again after every balancing pass and in the ECO. The
       text now says so. The flow already did it.
     - Tree stage of commit ba4d813: SRAM leads 18.9 to 29.7 ps, skew 32.4 ps with the SRAMs; Release 1.1 final
       database: 71.9 ps of skew over 16,739 sinks with the SRAMs (own clock tree check)
   * - C2
     - ``cfg_clk`` insertion, divider phase and the paths between the two clocks
     - none found
     - The divider's gate heads a balanced group like any other gate (now named in the plan).
     - Tree stage of commit ba4d813: ``cfg_clk`` 301.0 ps late
   * - C3
     - Hold from the gather register into the entry registers across up to 95 ps of delay cells, whose delay scales
       differently from buffers between SS and FF, and the last step-down runs after the tree stage's hold repair
     - minor
     - The ECO repairs hold at SS and FF on extracted parasitics with a 12 ps margin after the step-down (plan text
       added)
     - Release 1.1 build: ECO repair hold +12.0 ps at FF; sign-off hold +9.955 ps over both modes at SS, TT and FF
   * - C4
     - A scan hop from a unit group with about 70 ps of delay cells to an entry register, hold in the shift mode
     - minor
     - Already handled. Every hold repair runs with the scan enable free, so the shift paths are repaired (plan text
       added). No lockup latch.
     - Release 1.1 build: sign-off slack 36 of 36 items, the shift mode included
   * - C5
     - The latest sink's leaf has 16 sinks over 43 um, wider than the 30 um aimed at, and its leaf wire on M2 to M4
       will be slower than estimated. No slew failure shown.
     - minor
     - The plan now calls 16 sinks within 30 um the builder's aim and gives the wider leaf.
     - Release 1.1 build: sign-off clocks, clock slew 44.2 ps at TT, no clock pin over 60 ps
   * - C6
     - Trunk and express line against the M5 to M7 mesh and the M8 and M9 straps
     - none found
     - The plan now gives the M6 strap share that the east-west lines run between.
     - Run I of the fourth tree: global route without overflow, detailed route without violations
   * - C7
     - The budget's wire column sums to 95.2 ps, not 95.0, the loads counted the driving pin, and 154 ps over about
       370 um is 0.41 ps/um, not 0.35 to 0.4
     - minor
     - Corrected in the plan.
     - Not applicable

Release 1.2 functional ECO
--------------------------

The AUTO_DROP change (interface document, CONTROL and Out-of-order particles; plan, sections Out-of-order drop and
Release 1.2 ECO) was reviewed by a reader who got only the requirements, the interface document and the plan, and who
worked the crossing of the setting into the core domain, DROP against AUTO_DROP, the reset of each domain alone, scan
shift through the new register and hold at FF on the new paths. The documents were then corrected. Cases that came out
sound included a write of AUTO_DROP at each phase of a particle's judging cycle, the setup of the crossing over one
core period, and the rate of one out-of-order particle every three cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Hold at FF was planned for one new path only. The registered config reset also reaches the sequencer through
       the new OA21 from the ``cfg_clk`` tree, and the scan link out of the new register can end on a ``clk`` register,
       a bare wire against a lead of up to 68 ps. Both corners need checking, since the lead is largest at SS.
     - major
     - The ECO times the three branches that carry only new paths (both OA21 inputs and the scan link) one corner a
       session at SS and at FF, and delays them to 12 ps. A link between two ``cfg_clk`` registers, as proposed,
       is not possible: every ``cfg_clk`` register is in a chain of 1,054 flops, and the new register must join a
       chain of 1,053.
     - ECO run of runs/eco_release_1_2.rst: the scan link missed by 13.9 ps at SS and took one HB2 at SS and one at
       FF; final one-corner reports and sign-off hold. The Release 1.2 build of cf1cbbf (runs/release_1_2.rst) put in
       the same delay cells (+26.2 ps at SS, +12.4 ps at FF on placement estimates); its sign-off hold was +9.955 ps
       over both modes and all corners
   * - E2
     - The Release 1.1 hold repair puts delay cells at endpoints whose other inputs are unchanged paths, leaves less
       slack than the aim when its margin is held below the worst unchanged path, and legalizes by moving cells
     - major
     - The ECO inserts its own delay cells on the new-only branches, places them in free sites and lists them with the
       new cells
     - Sign-off frozen (placement: no start cell moved)
   * - E3
     - With AUTO_DROP set, a write of 1 (DROP) clears it, and an out-of-order particle judged in the pulse's cycle is
       dropped although no particle was held at the write. The same holds in Release 1.1 for a particle judged in that
       cycle.
     - major
     - The interface document now says that a drop acts on a particle held in the pulse's cycle, one judged then
       included, that every CONTROL write writes AUTO_DROP, and that 3 drops and keeps it. A row for DROP written
       while AUTO_DROP is set was added.
     - Testbench tests ``auto_drop_drop_write`` (run 3) and ``auto_drop_both`` (run 6)
   * - E4
     - What STATUS.HOLD shows for a particle dropped at once was not defined by the plan, and OUT_OF_ORDER was said to
       count particles when first held
     - major
     - The plan now names HOLD's source, the register loaded with ``hold_now && !drop``, which stays 0 for a particle
       dropped in its first judging cycle. OUT_OF_ORDER counts a particle once, when first judged out of order.
     - Testbench tests ``auto_drop`` (run 6) and ``auto_drop_edge`` (run 3)
   * - E5
     - A DROP in a write accepted at the edge that first samples the config reset had no stated outcome, and one
       OA21 in positive logic would mask DROP with the config reset
     - lesser
     - The interface document now says that a DROP or AUTO_DROP in such a write never acts. The plan gives the OA21's
       polarities, which are the inverted ones.
     - Sign-off equiv and rtl; testbench test ``auto_drop_reset_write`` (run 10)
   * - E6
     - Chain balance and polarity: from the plan's flop count the chains would hold 1,052 or 1,053 flops, and one more
       inverting flop changes the polarity of the chain after it
     - lesser
     - The start's chains hold 1,053 or 1,054 flops, and the register joins one of 1,053. The scan shift check traces
       every chain and its polarity from the final netlist.
     - Own check, scan shift
   * - E7
     - The config reset was said not to affect ``s_part_tready``, but an out-of-order particle held because AUTO_DROP
       returned to 0 stops the stream
     - lesser
     - The interface document now says so.
     - Testbench test ``auto_drop_config_reset`` (run 8)

Release 1.3 power change
------------------------

The SRAM clock gates and the tree stage's handling of them (the plan, sections Power and Clock tree) were reviewed by
a reader who had no part in them, given the plan, the interface document and the change. The reader worked through a
read, a write, back-to-back accesses of one bank, a retire read, reset, scan shift and capture, the gate's latch
timing, the SRAM input hold, the clock limits and the simulation order of the gated clock, and found no functional
fault. The two findings were:

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The tree stage picked each SRAM's feed net for a gate delay of 35 ps, the former buffer's, where the ICGx4 gate
       took 56 to 71 ps from feed to pin. Five SRAMs ended on tap nets, the balancing then delayed those taps, and
       ``u_unit2.u_sram_even`` trailed its bank registers by 3.5 ps at SS at the end of the stage, against the aim of
       a 20 ps lead. A later build with the spare cells stopped because no net within reach was early enough.
     - lesser
     - The SRAM gates are ICGx8DC (42 to 52 ps from feed to pin), the pick assumes 40 ps, and an SRAM that no net
       brings by its target takes the earliest net within reach instead of stopping the stage. A trailing SRAM is
       left to the hold repair at its inputs.
     - Tree stage report ``4_cts_clock.txt`` of the Release 1.3 build; sign-off slack
   * - P2
     - The plan still described one clock buffer for each SRAM in the clock tree table and in the balancing text
     - lesser
     - The plan now names the SRAM gates there and in the RTL freeze table
     - Reading of the plan
