Repeat of the closing run from a clean checkout
===============================================

Commit 2af78b5 (Release 1.0, scripts of the closing run) was built once more with ``make signoff THREADS=8`` from a
clean checkout with an empty build folder, every stage from synthesis to the hand-off views, then the full sign-off
run and the own checks. Nothing was taken from an earlier build. The run took 164 minutes.

It repeated the closing run (:doc:`signoff_closing_run`) exactly: setup +8.863 ps at SS, hold +1.231 ps at FF, and
the record check 20 of 20. The GDS, the netlist and the power-pin netlist had the SHA-256 sums that the closing
record gives. The SPEF had the same size and another sum, since its ``*DATE`` line differs at least, and its other
lines were not compared. The run ended::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst _092396_/C 0.3778 ns (at most 0.32), _092160_/B 0.3297 ns (at most 0.32)
    SIGNOFF OPEN chalk_csu (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, levels, faults
    clk        16739    321.8    398.4     76.6        350          80
    error: clk insertion 398.4 ps over 350 ps
    own checks: 6 passed, 1 failed

The layout, the netlists and the sign-off figures of Release 1.0 therefore rebuild from its commit on eight threads.
Whether they also repeat on another thread count was not tried.
