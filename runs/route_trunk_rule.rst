Double-width trunk and the router
=================================

To cut the trunk's wire delay, the first full run of the frozen design gave
the four trunk nets from the port to the band centre a non-default rule of
double width and spacing on M5 to M7. Detailed routing then stopped
converging. From the 25th to the 64th iteration it held at 18 markers and
ended with 12, every one of them on a trunk net and on M5::

    [INFO DRT-0199]   Number of violations = 12.
    violation type: Rect Only
        srcs: net:clock_trunk_centre_net
        bbox = (303.7440, 75.3440) - (303.7680, 75.3850) on Layer M5

The technology LEF marks M5 and M6 as rectangle-only layers. Where a wire of
twice the width turns or meets a via, its outline is no longer one rectangle,
and the router has no move that mends it. The detailed routing took 65
minutes, of which the iterations after the 25th took about 18.

The rule was dropped, because the trunk runs on M5 and M6 for most of its
length and M7 alone would have gained little. The trunk is now routed with the
default rule like the rest of the tree. The next run took the same clock tree
database with the rule cleared, and its routing is recorded with the final
figures. The gain that the wider wires would have given was never measured.
