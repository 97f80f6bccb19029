Closing run
===========

``make signoff THREADS=8`` ran in a fresh clone of commit 4610eed with an empty build folder. It took synthesis,
floorplan, power grid, placement, the clock tree and routing to ``5_route.odb`` (0 overflow, 0 markers after the
detailed route). The run was then stopped and the clone fast-forwarded to commit 29d129c, which changes the ECO's
setup margin and the view scripts and nothing that an earlier stage reads, so ``make -q`` found the routed database
up to date. ``make eco THREADS=8`` and ``make handoff`` then extracted, ran the ECO, finished, streamed the GDS and
built every view. The text views were committed from this build (commit 970573a), the clone fast-forwarded to it,
and the full sign-off run (``signoff run signoff/chalk_csu.toml --record``) and the own checks ran on that build.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Overflow or DRC
     - Cells
   * - clock tree (both corners in one session)
     - +11.6
     - +10.1 at SS, +2.7 at FF
     -
     - 108,348
   * - global route (both corners)
     - -21.2
     -
     - 0 overflow
     -
   * - detailed route, extracted, one corner
     - -4.5 (``u_products.gen_lane[0].point_low[81]``)
     - -4.3 at SS (both corners)
     - 0 markers
     -
   * - ECO and finish, extracted, one corner
     - +8.9
     - +8.5 at SS, +1.2 at FF
     - 0 markers
     - 109,779

The ECO lines::

    eco: u_unit0.u_sram_even.u_macro leads its bank registers by 41.3 ps
    eco: u_unit1.u_sram_even.u_macro leads its bank registers by 24.6 ps
    [INFO RSZ-0038] Inserted 48 buffers in 50 nets.
    [INFO RSZ-0051] Resized 11 instances: 2 up, 0 up match, 0 down, 9 VT
    [INFO RSZ-0032] Inserted 9 hold buffers.
    eco: 5 read-net gates moved beside their registers
    eco: 176 cells added or resized
    eco: 354 nets touched, 195 wires destroyed
    [INFO DRT-0199]   Number of violations = 0.

Six of the ten SRAMs led their bank registers by 33.6 to 42.4 ps after routing and got a delay cell.

Sign-off
--------

The run took 42 minutes and ended::

    SIGNOFF FAIL chalk_csu (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable:
    frozen, antenna, levels, faults, record

Slack and clocks failed only on ``signoff/pending``: each of their items passed, and their pending rows (setup at SS
and clock slew) had nothing left failing under them, which sign-off counts as a failure. The rows were removed after
the run. Data slew stays open.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Result
     - What it printed
   * - lock, rebuilt, size, design, structure, placement, grid, crossings, lvs, parasitics, corners, macros, rtl,
       equiv, bench, coverage, exceptions, constrained, sdc, gatesim, drc, mutants, power, routing, ir, goals
     - pass
     - 26 checks; rebuilt 11 of 11 views, IR drop VDD 1.64% and VSS 1.61%, power 85.6 mW, one surviving mutant
       (the known equivalent one)
   * - slack
     - fail
     - every mode and corner passes: setup +8.863 ps at SS (``u_products.wx_4[22]`` to ``point_high[81]``), hold
       +1.231 ps; ``pending/setup/func/SS: nothing fails under the pending row``
   * - clocks
     - fail
     - every item passes, clock slew 44.1 ps at TT (limit 60) and port skew within its limits;
       ``pending/slew/*: nothing fails under the pending row``
   * - electrical
     - open
     - ``slew/func/SS`` and ``slew/shift/SS``: 2 pins over, ``_092396_/C`` 377.8 ps and ``_092160_/B`` 329.7 ps
       against 320 ps; TT and FF pass
   * - record
     - not applicable
     - this run wrote the 18 figures to ``runs/signoff.csv``

Release run
-----------

``signoff run signoff/chalk_csu.toml --release --out build/signoff_release`` ran on the same build at commit ed63d0b,
with the stale pending rows removed and ``runs/signoff.csv`` recorded. It took 39 minutes and ended::

    SIGNOFF FAIL chalk_csu (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels,
    faults

Slack (36 of 36 items), clocks and record (20 of 20 figures within 2%) pass. The release bars allow nothing open, so
the two slew pins at SS fail it::

    fail slew/func/SS: 2 pins over; worst _092396_/C 0.3778 ns (at most 0.32), _092160_/B 0.3297 ns (at most 0.32)


Own checks
----------

Six of seven pass: reset values, scan shift (16 chains of 1,053 or 1,054 flops, 16,854 registers), utilization and
SLVT share (1.9%), bank register sites (5,120 of 5,120), floorplan, pins and chains, and the hand-off views (every
interface within 5 ps at SS and FF). The clock tree check fails on insertion alone::

    clock      sinks   min ps   max ps  skew ps  limit ins  limit skew
    clk        16739    321.8    398.4     76.6        350          80
    cfg_clk      125    327.7    334.9      7.3        420          80
    error: clk insertion 398.4 ps over 350 ps

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - SHA-256
   * - ``6_final.gds``
     - 150,415,026 bytes
     - 5ae9c203f1708835c9d4d361f769ed813d6634156ebb4c532dfa0340013e0d25
   * - ``6_final.v``
     - 13,641,320 bytes
     - c285d2210174551455c1b748499ca987d4b6d0a05eacbe16a8600e8710dc576d
   * - ``views/chalk_csu_pwr.v``
     - 16,935,032 bytes
     - dfc24f22c994ec0dfb2a51c937c6a289f6066716ec2b9b092a06080ec9539884
   * - ``6_final.spef``
     - 186,762,116 bytes
     - a6230db67150b109f746882305e4752d08441f60fe3a1c8c3977b0e7dde96a9f
   * - LEF, Liberty and SDC in ``views/``
     - 4.1 MB in 11 files
     - compared by sign-off's rebuilt check

Whether the GDS, netlists and SPEF repeat byte for byte was not checked in this pass, since only one build reached
them. Two builds of the text views on a development database were byte-identical.

Runtimes: synthesis to placement 12 min, clock tree 49 min, routing 111 min (global-route repair 20 min, and the
detailed route shared the machine with another route for its first half), extraction and ECO 53 min, finishing with
GDS and views 13 min at four jobs, sign-off about 45 min and the own checks 13 min beside it.
