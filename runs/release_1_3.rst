Release 1.3 builds
==================

Release 1.3 is a respin of the whole flow from the current RTL, with each SRAM clock behind a clock gate of its own,
27 spare cell clusters, and a placement stage that repeats. This record gives the trial that measured the power change
first, the builds through the clock tree stage, and the release build.

Trial of the SRAM clock gates
-----------------------------

A fresh clone of ad3c7c8 (the clock gates with an ICGx4 each, no spare cells, detailed placement still on eight
threads) ran ``make signoff THREADS=8`` from an empty build folder on 2026-12-23 from 00:40 UTC. It stopped at
``5_eco_placed`` on a bracket error in ``flow/eco.tcl`` (mended in a4ad879), was continued from ``5_route.odb`` with
the mended script by ``make handoff``, and its sign-off run (without ``--release``, with the Release 1.2 views)
ended at 03:55 UTC:

.. code-block:: text

   FAIL  rebuilt      (views of Release 1.2, expected)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.73 ps (at most 60), u_grid_out.gather[52]_reg/CLK; 1 of 16855 pins over
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        6 of 6 items passed
   FAIL  record       23 of 24 items passed
           fail power_mw: 66.525, recorded as 85.498 (within 1.71)
   SIGNOFF FAIL chalk_csu (not signed off): 27 passed; failed: clocks, rebuilt, record

Power on the workload run at TT, against the Release 1.2 build:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (mW)
     - Release 1.2
     - Trial
     - Change
   * - ``power_mw``
     - 85.50
     - 66.52
     - -18.97
   * - ``macro_power_mw`` (SRAMs)
     - 58.35
     - 39.48
     - -18.87
   * - ``clock_power_mw``
     - 8.39
     - 8.21
     - -0.18
   * - ``sequential_power_mw``
     - 9.30
     - 9.29
     - -0.01
   * - ``combinational_power_mw``
     - 9.46
     - 9.55
     - +0.09
   * - ``leakage_power_mw``
     - 1.52
     - 1.52
     - 0.00

The SRAMs fell by 18.87 mW, the plan's estimate to the hundredth. Setup slack was +6.651 ps and hold +2.835 ps.

The clock slew miss is a register that the tree builder left on an upper net of the ``gather`` gate's subtree,
77.6 um from that net's driver beside the net's leaf buffers. Its wire gave 79.9 ps of slew at SS after the tree
stage and 60.73 ps at TT on the final layout. The Release 1.1 tree had two registers on such nets, 22 and 38 um out.
The clock sink stage (``flow/clock_sinks.tcl``, e388a2a) moves a register more than 50 um out to the nearest leaf
buffer's net and routes the two nets again. On this trial's ``5_eco.odb`` it moved this one register.

Builds through the clock tree stage
-----------------------------------

Three builds from an empty build folder gave byte-equal ``3_place.odb`` (sha256 0016acd8...) and byte-equal
``4_cts.odb`` (sha256 51a419fd...), with "Mirrored 31376 instances" in each placement log:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Build
     - Commit
   * - Release build
     - a4ad879, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
   * - Second build
     - a4ad879, ``make THREADS=8 build/pnr/4_cts.odb``
   * - Trial with the spare cells
     - 464f20b through placement, then the tree stage of a8b752f (the flow files to the tree stage equal a4ad879's)

Release build
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` started in a fresh clone of a4ad879 with an empty build folder
at 02:35 UTC on 2026-12-23 (an earlier start of a8b752f was stopped at the tree stage once the trial showed the bracket
error in ``flow/eco.tcl``). The trial's clock slew miss was found while it routed, so its make is stopped once
``5_eco.odb`` is written, the clone is fast-forwarded to e388a2a, which adds the clock sink stage after ``5_eco.odb``
and changes no earlier stage's commands, and ``make -o build/pnr/5_eco.odb handoff`` finishes it. Its views are then
committed and ``signoff run signoff/chalk_csu.toml --release --record`` judges it, followed by the own checks.

The second clean build of a4ad879 reached ``4_cts.odb`` (equal to the release build's) and routes under a gate that
lets only one of the two builds run a detailed route at a time, since each takes about 22 GB of the machine's 47 GB.
It is then fast-forwarded to e388a2a in the same way and streamed, for the checksums of its GDS and netlists.
