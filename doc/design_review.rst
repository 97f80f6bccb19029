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
     - Testbench run ``test=workload`` (cycles per particle goal), model ``rmw_pipeline.m``
   * - R2
     - Mapping units by plane mod 5 fails at the z wrap. A first particle at z = 0.25 opens planes 255, 0, 1 and 2,
       and planes 255 and 0 both map to unit 0.
     - serious
     - A rotation pointer assigns units. Order is judged by the offset from the window base modulo 256. Plane numbers
       never select a unit.
     - Testbench run ``test=wrap``, model ``window_rotation.m``
   * - R3
     - Issuing rows in dz order changes a unit's port phase at a one-plane advance. Particles at z = 10.3 and z = 11.2
       make unit 1 read and write its single-port bank in the same cycle.
     - serious
     - A row's issue cycle follows its plane number (parity at 8 lanes, modulo 4 at 4 lanes).
     - Model ``rmw_pipeline.m``, testbench run ``test=advance``
   * - R4
     - A retire started at the advance races the last particle's rows, which reach the unit about 10 cycles after issue.
       Words 0, 1, 4 and 5 of the retiring plane leave without that particle's charge.
     - serious
     - The first retire command is issued after the plane's last row and travels in the same pipeline, so it is the
       advance marker.
     - Model ``window_rotation.m``, testbench run ``test=advance`` (particle at y = 31.5 before an advance)
   * - R5
     - ``cfg_rst_n`` is lost while ``rst_n`` is low because ``cfg_clk`` is stopped. Released together at power-up,
       the config registers and responses stay unknown.
     - serious
     - Interface rule: ``cfg_rst_n`` stays low until two ``cfg_clk`` edges after ``rst_n`` rises.
     - Four-state simulation, testbench run ``test=power_up``
   * - R6
     - Counters on ``cfg_clk`` are not cleared by a core reset and see only every other core event.
     - serious
     - Counters live in the core domain and are read over the timed ``clk`` to ``cfg_clk`` path.
     - Testbench run ``test=core_reset`` (counters read right after the reset)
   * - R7
     - A chained retire gather gives units different latencies, so a retire from unit u followed by one from unit u+1
       collides, and unit 4 followed by unit 0 leaves a hole.
     - lesser
     - Every unit reaches one gather register through the same depth.
     - Testbench runs ``test=flush`` and ``test=advance``
   * - R8
     - A throughput figure taken over several frames counts each flush of 512 cycles or more.
     - lesser
     - The figure is taken within one long frame, first to last accepted particle.
     - Testbench run ``test=workload``
   * - R9
     - A dropped out-of-order beat with ``tlast`` would lose the frame end, and a drop bit lasting two core cycles
       could drop a second beat.
     - lesser
     - A dropped beat still ends its frame. The drop is a single-cycle pulse in the core domain.
     - Testbench run ``test=out_of_order``
   * - R10
     - With registered resets, a ready port can complete a transfer at the edge that first samples the reset.
     - lesser
     - The interface document states the outcome at each port.
     - Testbench runs ``test=core_reset`` and ``test=config_reset``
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
     - Testbench run ``test=workload``
