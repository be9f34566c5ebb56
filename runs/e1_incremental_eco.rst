E1, the incremental ECO on the B8 routed block
==============================================

The ECO stage was rewritten so that only the nets of new, moved or resized cells are routed again,
every figure comes from a fresh extraction as sign-off extracts (``extract_corners``, in an OpenROAD
session of its own), and a round is kept only if no class gets worse. It was run on B8's routed
database at 4 threads. The round took 14 minutes and the stage 18.

What the stage did
------------------

Unchanged cells were locked around ``detailed_placement``, and new and resized cells got a free site
on each side. 155 cells were new or resized, none moved, and 334 nets were routed again, where the
earlier stage's 10 um clearing had rerouted about 1,800. ``DRT-1231`` did not occur, so the stage's
narrow clearing for it (the named instance's nets, then its row neighbours') has not yet run::

    eco: setup wns                -0.357 ->    0.123 ns, no worse
    eco: hold wns                 -0.047 ->   -0.065 ns, worse
    eco: SRAM input hold, fast    -0.047 ->   -0.056 ns, worse
    eco: slew misses                  44 ->        5, no worse
    eco: DRC markers                  27 ->      183, worse
    eco: round 1 is not kept, worse in hold wns, SRAM input hold, fast, DRC markers

Cause
-----

``detailed_route`` on a routed database rewrites the clock-trunk nets even when no cell has changed.
A run on the unchanged B8 database rewrote 845 nets, 755 of the 756 trunk nets among them, and left
189 Min Area markers on them, while the router itself reported none. The trunk's Metal5 length fell
from 39.0 to 35.1 mm, and in the round the M plane's clock arrived 0.15 ns earlier
(0.717 to 0.566 ns at ``u_plane_m/u_fifo/entries[284]``), which made the new hold miss from there to
the parser's scan inputs. Taking the trunk rule off during the round kept the routes' lengths and left
3 markers, but rewrote every trunk wire at single width. The trunk nets' pin-access pieces on Metal2
and Metal3 (see the trunk rule in runs C2 and T1) lie outside the clock layers that the router is
given, so the router treats them as unrouted.

A second weakness is in the estimates of the changed nets. Nets routed again had 1.12 times their
estimated wire capacitance in the median and 1.81 times at the 90th percentile, so the stage estimates
them at 1.8 times the platform's signal figures. That helps setup and slew, but reads data slow at the
fast corner, and ``u_table1/u_sram/A_DIN[27]`` looked repaired and came out at -0.056 ns.

The stage stays in the flow with its guard. Until the trunk is routed so that the router leaves it
alone, the ECO keeps the routed block unchanged, and the last violations are fixed before detailed
routing instead.
