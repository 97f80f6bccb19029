Data slew: repair on the global routes
======================================

The clean-checkout run of commit b2c73a5 (:doc:`signoff_clean_checkout`) left 45 data pins over the 320 ps slew limit
at SS (worst 494 ps at ``_088983_/C``), 2 at TT and 1 at FF, and the working build 42 at SS. They sit on long nets
from small drivers. The tree stage repairs slew and load with a 20% margin on placement estimates, but once routed
the worst of these nets carried 20 to 80% more slew than estimated, and nothing repaired them again until the ECO,
whose own repair times new nets on placement estimates too.

Fix
---

Commit 4610eed repairs slew and load once more in the route stage, on the global-route parasitics with a 20% margin,
between an incremental pair of global routes and before detailed routing, with the delay cells kept out as in the
ECO. The ECO's design repair on the extracted parasitics now keeps a 10% margin for the nets it splits.

On the clean checkout of 4610eed the global-route repair found 486 slew and 12 capacitance misses within its margin
and inserted 1,272 buffers in 488 nets, which left setup and overflow unchanged::

    [INFO RSZ-0034] Found 486 slew violations.
    [INFO RSZ-0036] Found 12 capacitance violations.
    [INFO RSZ-0038] Inserted 1272 buffers in 488 nets.

Result
------

Pins over the limit, read one corner at a time on extracted parasitics with the functional constraints:

.. list-table::
   :header-rows: 1

   * - Database
     - SS
     - TT
     - FF
   * - Clean checkout of b2c73a5, final (sign-off)
     - 45, worst 494 ps
     - 2
     - 1
   * - Clean checkout of 4610eed, detailed route before the ECO
     - 11, worst 377.8 ps (``_092396_/C``)
     - 0
     - 0
   * - The same after the ECO (sign-off, closing run)
     - 2, worst 377.8 ps (``_092396_/C``)
     - 0
     - 0

The ECO's design repair found 50 slew misses within its 10% margin on the routed parasitics and inserted 48 buffers
in 50 nets, but it left the two worst nets as they were. ``_092396_/C`` hangs on ``retire_data[1056]``, a NOR2x1
whose single load is 45 um away but whose routed net carries 26 fF of wire. A session set up like the ECO's (both
corners, the final SPEF, placement estimates for changed nets) reports both pins over the limit, so the repair was
shown them. Why it passed over them was not settled in this pass. The likely cause is that the repair plans each net
on its own Steiner estimate, which for a 45 um net is far shorter than the detour the router took. The pins stay in
``signoff/pending``. A scripted step that upsizes or buffers each driver still over a limit on
the extracted parasitics, and routes the change, is the next step.
