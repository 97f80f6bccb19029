Setup with margin
=================

The clean-checkout run of commit b2c73a5 (:doc:`signoff_clean_checkout`) missed setup at SS by 5.6 ps on four paths
from ``u_grid_out.read_index`` to ``beat_data``, where the working build of the same scripts on eight threads had met
it by 0.5 ps (:doc:`signoff_second_pass`). A block whose setup depends on the route it happens to get is not closed.

Causes
------

The read index of the nine-entry pair FIFO was decoded and fanned out to the 256-bit beat mux of every entry, so a
few picoseconds of routing decided the path. Commit aa4ef03 selects the next beat with a one-hot ring register over
the 18 entry halves, one copy for each 32-bit slice of the beat and one for the plane and last flags (doc/plan.rst,
RTL freeze). Each select bit then drives 32 gates. Synthesis gives 93,069 cells and 16,839 flops, and the bench,
coverage, mutants and goals pass on it.

The stages before routing left no margin. The tree stage repaired setup to 0 ps and then lost 22 ps to its hold
repair. With both corners in one session, the divided clock takes the slow corner's latency at the fast corner too,
so hold from ``clk`` into ``cfg_clk`` read 60 to 80 ps short there, and the repair put delay cells on the counter
reads into the register port, which no one-corner session needs. Commit 4610eed leaves hold from ``clk`` to
``cfg_clk`` out of the tree stage's hold repair (the ECO stage already did), repairs setup with a 15 ps margin, and
moves every cell on a path within that margin to SLVT. Commit 29d129c has the ECO's Vt swaps aim at 10 ps.

Spreads
-------

.. list-table::
   :header-rows: 1

   * - Spread
     - Figure
     - Runs
   * - Between two routes of the same scripts
     - 6.1 ps (+0.5 ps and -5.6 ps)
     - working build and clean checkout of b2c73a5, eight and six threads
   * - Tree-stage estimate to extracted route, worst path
     - +6.7 ps, the route better (-21.7 ps to -15.0 ps)
     - working build of b2c73a5
   * - Global-route estimate to extracted route, worst path
     - +47.3 ps, the route better (-62.3 ps to -15.0 ps)
     - working build of b2c73a5

The global-route estimate errs on the safe side by far, so the margin has to cover the spread between routes. The
tree stage therefore repairs to 15 ps and the ECO to 10 ps, both above the 6.1 ps spread.

Result
------

The setup and hold figures at SS and FF below come from the flow's stage reports. Tree and global-route rows time
both corners in one session; the routed rows were read one corner at a time on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - b2c73a5, working build
     - Tree of 4610eed before its hold exception, working build
     - Clean checkout of 4610eed
   * - Tree, setup at SS / hold at FF (ps)
     - -21.7 / -44.5
     - -0.5 / -62.6
     - +11.6 / +2.7
   * - Global route, setup at SS (ps)
     - -62.3
     - -33.3
     - -21.2
   * - Detailed route, setup at SS (ps)
     - -15.0
     - 0.0
     - -4.5
   * - After the ECO, setup at SS / hold at FF (ps)
     - +0.5 / +4.9
     - not run
     - +8.9 / +1.2 (sign-off: +8.863 / +1.231)

The worst routed path of both routes of 4610eed's tree is the product lanes' multiply stage
(``u_products.gen_lane[0].point_low[81]``), no longer the output FIFO. On that path the clean checkout's route came
out 16 ps worse than the tree stage's estimate (+11.6 ps to -4.5 ps), so the tree stage's 15 ps margin was just
enough, and the ECO's Vt swaps (9 cells) took it to +10.3 ps in its own session and +8.9 ps once rerouted and
extracted again. That is above the 6.1 ps spread between routes. Hold at FF ended at +1.2 ps, less than the few
picoseconds aimed at, and stays an open item.
