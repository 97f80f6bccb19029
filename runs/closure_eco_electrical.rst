Routed ECO: data slew, hold margin and AXI4-Lite model hold
============================================================

The ECO stage ran again on a copy of the closing build (:doc:`signoff_closing_run`), from its ``5_route.odb``, with
the scripts of commit d17311c on four threads. Extraction, the ECO, finishing and the views were rerun, and sign-off
ran its electrical and slack checks on the result. Nothing before the ECO was rebuilt, so the tree is the closing
run's third tree.

Cause of the two slew pins
--------------------------

The ECO's design repair sees both pins over the limit on the extracted parasitics, but plans its buffers on its own
Steiner estimate of each net and finds nothing to do there. With ``set_debug_level RSZ repair_net 3`` in a session set
up like the ECO's (both corners, the routed SPEF, ``est::set_parasitics_src placement``), the repair printed::

    [DEBUG RSZ-repair_net] repair net _134516_/Y
    [DEBUG RSZ-repair_net] load slew violation pin=_134516_/Y load_slew=320.000 max_slew=288.000
    [DEBUG RSZ-repair_net] wire (177.53, 18.24) cap 8.261 slack 0.000 buffers 0 load sl 320.000
    [DEBUG RSZ-repair_net] wl=45.1 l=45.1
    [DEBUG RSZ-repair_net] load_slew=239.271 r_drvr=11.216 max_load_slew=320.000 r_wire=1456.28 ...
    [DEBUG RSZ-repair_net] repair net wire14299/Y
    [DEBUG RSZ-repair_net] load slew violation pin=wire14299/Y load_slew=320.000 max_slew=288.000
    [DEBUG RSZ-repair_net] wire (182.61, 111.11) cap 9.869 slack 0.000 buffers 0 load sl 320.000
    [DEBUG RSZ-repair_net] wl=54.3 l=54.3
    [DEBUG RSZ-repair_net] load_slew=69.637 r_drvr=2.001 max_load_slew=320.000 r_wire=1755.84 ...

The same session's ``report_net`` gives the extracted wire of the two nets:

.. list-table::
   :header-rows: 1

   * - Net (driver, load)
     - Extracted wire
     - Repair's estimate
     - Slew at the load, extracted
     - Slew at the load, repair's plan
   * - ``retire_data[1056]`` (``_134516_`` NOR2x1, ``_092396_/C``)
     - 25.76 fF
     - 8.26 fF, 45.1 um
     - 377.7 ps
     - 239.3 ps
   * - ``net13984`` (``wire14299`` BUFx6f, ``_092160_/B``)
     - 37.29 fF
     - 9.87 fF, 54.3 um
     - 329.8 ps
     - 69.6 ps

Both routes carry three to four times the wire of the estimate. The first net is limited by its driver (262 ps at
the NOR2x1 output), the second by the wire itself (30 ps at the BUFx6f output), so no larger driver mends it.
``estimate_parasitics -placement`` gave 111.8 ps and 35.7 ps at the two pins. The repair counts both nets as
repaired, so its line (``Inserted 48 buffers in 50 nets``) does not show that it skipped them. Setting the placement
source left the extracted slews of both pins unchanged. The repair itself was traced with the placement source only,
and a global-routing source was not tried.

Fix
---

The ECO now lists every pin over its Liberty or SDC limit on the routed parasitics before it repairs anything, and
sizes the driver of each net on the extracted wire, which a net keeps in the session when its driver is swapped
(``NOR2x1`` to ``NOR2x2`` took ``_092396_/C`` from 377.8 to 252.0 ps). A net that no larger driver brings 10% under
the limit is split by a BUFx4 halfway between the driver and its loads. After the route, a new step extracts,
checks both modes at SS, TT and FF in one session, and mends and reroutes what is left, for at most three rounds.
It fails if pins remain.

Hold repair now aims at 12 ps with a 10 ps setup guard. The AXI4-Lite inputs get delay cells right behind the port
where their hold without the clock reconvergence credit is under 6 ps. A session with both corners cannot time that
hold (it read -103.5 ps at SS and -123.8 ps at FF where the one-corner sessions read -15.3 and -17.2 ps), so the
figures come from one session a corner on the routed database, and the ECO sizes the cells by how far they move the
credited slack, which the two-corner session times within 1.5 ps of the one-corner ones.

Result
------

The ECO ran on the copy of the closing build (``make build/pnr/5_eco.odb THREADS=4``). Its own lines::

    eco: 11 pins over a limit on the routed parasitics
    electrical: retire_data[1056] upsized _134516_ from NOR2x1_ASAP7_75t_L to NOR2x2_ASAP7_75t_L
    electrical: net13984 split by electrical_buffer15083 (BUFx4_ASAP7_75t_L) at 201.0 119.5 um
    [INFO RSZ-0038] Inserted 41 buffers in 44 nets.
    [INFO RSZ-0046] Found 955 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 719 hold buffers.
    eco: 12 delay cells on the AXI4-Lite inputs
    eco: 912 cells added or resized
    [INFO DRT-0199]   Number of violations = 0.
    electrical: round 1, 0 pins over a limit at ss tt ff in both modes

The 11 pins were sized or split as follows: four NOR2x1 drivers and one INVx1 upsized, and three nets split by a
BUFx4 (``net13984`` and the two scan-flop nets, whose SDFHx1 drivers the repair may not resize). The detailed route
needed 13 iterations to reach no markers, against about 8 in the closing run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing run
     - This ECO
   * - Data pins over the slew limit, SS / TT / FF
     - 2 / 0 / 0 (worst 377.8 ps)
     - 0 / 0 / 0 (sign-off electrical, 13 of 13 limit items)
   * - Setup at SS, ECO session
     - +10.3 ps
     - +10.3 ps
   * - Hold at SS / FF, ECO session
     - +8.6 / +5.0 ps
     - +15.0 / +12.0 ps
   * - Setup at SS, hold at FF (sign-off slack)
     - +8.863 / +1.231 ps
     - +8.854 / +4.866 ps
   * - ``s_axil`` input hold in the models, SS / FF (views check, without the credit)
     - -15.3 / -17.2 ps
     - +23.7 / +5.3 ps
   * - Cells (stage report)
     - 109,779
     - 110,511

Sign-off's electrical check failed only on its pending row, which had nothing left under it::

    FAIL  electrical   13 of 14 items passed, 708 s
            fail pending/*: nothing fails under the pending row chalk_csu:electrical:*: remove the row
    PASS  slack        36 of 36 items passed, 709 s
    figures: period_ns=1 setup_slack_ns=0.008854 hold_slack_ns=0.004866

The row has since been removed. The views check passed with every interface within 5 ps of the block's own reports
(``check_views: 0 failures, tolerance 5.0 ps``).

Runtimes, four threads, on a machine shared with two other flows: extraction 2.5 min, the two one-corner hold
sessions 2 min each, the ECO 1 h 55 min (detailed route 80 min of it), round 1 of the electrical step 2.7 min for
extraction and 8 min for the check in both modes at three corners.

Not run or not checked
----------------------

- The GDS, DRC, LVS and the other sign-off checks were not run on this build.
- The ECO has not yet run on the fourth clock tree (:doc:`clock_tree_express`). Its hold figures there are open.
- The ECO took 1 h 55 min on four threads, against 53 min for extraction and ECO in the closing run on eight,
  because the 12 ps margin put in 719 hold buffers on 955 endpoints, where the closing run's 5 ps margin put in 9
  on 107, and its detailed route needed 13 iterations.
