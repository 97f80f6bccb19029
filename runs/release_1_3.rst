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
error in ``flow/eco.tcl``). The trial's clock slew miss was found while it routed, so its make was stopped once
``5_eco.odb`` was written (04:31), the clone was fast-forwarded to e388a2a, which adds the clock sink stage after
``5_eco.odb`` and changes no earlier stage's commands, and ``make -o build/pnr/5_eco.odb handoff`` finished it
(04:31 to 05:08). Its views were committed as d158f95 and the clone fast-forwarded to it. ``signoff run
signoff/chalk_csu.toml --record --out ...`` (05:09 to 05:44) wrote runs/signoff.csv, since a ``--release`` run
refuses to record, and ``signoff run signoff/chalk_csu.toml --release`` (05:14 to 05:45) judged the build:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed      (slew 52.125 ps at TT, u_csr.plane_count[30]_reg/CLK)
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed        (VDD 1.4816 %, VSS 1.8033 %)
   PASS  goals        6 of 6 items passed        (power_mw 66.615, at most 72)
   PASS  record       24 of 24 items passed
   SIGNOFF PASS chalk_csu: 30 passed; not applicable: frozen, antenna, levels, faults

The routes: the first detailed route and the routed repair's needed one try each, with no DRT-1231 stop. The clock
sink stage moved ``u_grid_out.beat_data[65]_reg`` (70.3 um out on ``clknet_1_0_0_u_grid_out.beat_clock``) to
``clknet_leaf_21_u_grid_out.beat_clock``, 31.6 um away, and its route and electrical round found nothing over a limit.
One-corner final reports: setup +11.6 ps and hold +17.7 ps at SS, hold +4.8 ps at FF. The SRAMs lead their bank
registers by -18.1 to +34.3 ps at SS on the final database; three trail them (the plan, Clock tree).

Power on the workload run at TT (sign-off power of the two release builds):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (mW)
     - Release 1.2
     - Release 1.3
     - Change
   * - ``power_mw``
     - 85.50
     - 66.62
     - -18.88
   * - ``macro_power_mw`` (SRAMs, 30.00 of it fixed)
     - 58.35
     - 39.48
     - -18.87
   * - ``clock_power_mw``
     - 8.39
     - 8.27
     - -0.12
   * - ``sequential_power_mw``
     - 9.30
     - 9.28
     - -0.02
   * - ``combinational_power_mw``
     - 9.46
     - 9.59
     - +0.13
   * - ``leakage_power_mw``
     - 1.52
     - 1.53
     - +0.01

The make's own checks (after the continuation) passed six of seven. The bank register check failed on one read net:

.. code-block:: text

   check_register_sites: 5120 of 5120 at their site, 5120 fixed
   u_unit0.u_sram_odd.u_macro/rd_out[135] (u_unit0.sram_rdata[135])   33.01
   error: 1 read-data nets longer than 30 um, longest 33.01 um

Clock tree (own check): ``clk`` 343.7 ps at the latest sink and 61.2 ps of skew over 16,739 sinks, ``cfg_clk``
297.6 ps and 7.9 ps over 126, with 54 spare flops' clocks tied low. Scan: 16,855 registers on 16 chains of 1,053 or
1,054 flops, 54 spare flops apart. Floorplan: 54.62% start utilization, 54.86% with the spare cells, every flop within
39.4 um of a spare flop.

Second build
------------

The second clean build of a4ad879 reached ``4_cts.odb`` at 03:18, equal to the release build's, and waited for the
release build's last detailed route. Its first route was killed by the kernel at 05:17 for memory (22 GB, beside the
two sign-off runs of the release build) and was started again at 05:46 at e388a2a from its ``4_cts.odb``
(``make -o build/pnr/4_cts.odb gds``). Its ``5_route.odb`` is equal byte for byte to the release build's (sha256
edc0d2c4...), its route log equals the release build's but for run times, its ``5_route.spef`` differs only in the
date line, and its list of long read-net gates is the same. Its ``5_eco_placed.odb`` and ``5_eco.odb`` are equal
byte for byte to the release build's too. It ended at 07:43 UTC (``make ... gds``, rc 0) with a GDS, final database,
netlist and power netlist equal to the release build's:

.. code-block:: text

   04dcb325e535208200e0b4d82ffa97e46dc7b41fe1dfa5e234aece4863b509bc  6_final.gds
   d92f8b04305f434268c9b818a44a5e0de26d8850b5fc170b3063b10faa86f9b9  views/chalk_csu.v
   cdd3fb4b1387e506e12c75cc4bee08a6e6c65ce6caaa52c5a9fef96aff163fcb  views/chalk_csu_pwr.v

The two builds' ``6_final.odb`` are equal as well, and so are ``5_sinks_routed.odb``.
