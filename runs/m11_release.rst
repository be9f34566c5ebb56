M11, release 2.0 at e56fcab: the block and the grade signed off in one make signoff
===================================================================================

Run M11 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit e56fcab, with an
empty build folder and the locked limits beside the checkout, at the pinned 8, 4 and 12 threads.
It started at 22:03 and ended at 02:21 with status 2. Against run M10 it carries three changes:

* the block's reroute ECO stage (1a5516f), which mirrors ``u_plane_y/u_decoder/_09040_`` in its row
  and routes its four nets again, against run M10's M2.b marker at (1869.60, 284.17);
* the view read-back's match of Liberty arcs by related pin, timing type and table (109a18a);
* the tree stage's cut of a fanout split group over 300 um wide at the widest gaps of its loads,
  with each buffer at the centre of its group (e56fcab).

Results
-------

Block::

    PASS  drc          3 of 3 items passed, 5843 s
    SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

150 MHz grade::

    PASS  drc          3 of 3 items passed, 6288 s
    SIGNOFF PASS rbd_150: 30 passed; not applicable: rebuilt, levels, faults, record

Low-power build::

    trunk_route: clock_split1_out25745: no free path to the pin at 462.72 1113.42 ...
    trunk_route: clock_free_north_tap1_out: no free path to the pin at 462.24 1056.30 ...
    Error: trunk.tcl, 41 trunk: 2 trunk pins left unjoined, see 5_2_trunk_failed.odb
    SIGNOFF FAIL rbd_lp (not signed off): 6 passed; failed: gatesim, equiv, rtl, ... goals

Every figure that sign-off wrote for the block and the grade equals run M10's: the tile period at
543 and 555 core cycles, setup +0.2852 and +0.1170 ns (``func``, slow), hold +0.0269 and +0.0338 ns
(fast), 104.51 and 110.97 mW on the workload, and the mutant survivors 2, 9 and 10 on both. The
tree stage's log on both reads ``0 wide nets cut at their gaps``, and the stages before the block's
reroute ECO wrote the logs of run M10 (the leaf ECO: 10 pins moved on the block, worst 0.0707 ns;
13 moved and 2 buffers left open on the grade, worst 0.0671 ns). The block's mirrored cell is
written ``FIXED`` in the final DEF, as the stage sets it. The power breakdown of the block's
sign-off folder passed (14 tables).

On the low-power build, e56fcab's split stood the west group's buffer at the centre of its loads,
under ``u_table1``, and the first trunk stage could not reach two pins in the channel between the
table macros, where the free clock's tap 7 and tap 1 trees and the tables' delay stages stand. The
build's project checks and sign-off therefore ran on no layout, and its equivalence and power
breakdown failed for the same reason. The rows that ``--record`` wrote for the build from this run
were not kept; ``runs/signoff.csv`` keeps its rows of run M7, and takes no row from this run, since
the block's and the grade's rows equal run M10's.

After the run
-------------

Commit 894f754 keeps each cut group's buffer at its group's first load, as the narrow groups have
it. On a copy of this run's build placement, that tree stage gave groups from x = 208 to 895 um and
from 2,396 to 2,495 um, and the first trunk stage joined every pin (1,205 nets, 672 rip-ups). The
build's first routing was running when the work landed; no later stage, check or sign-off of the
build with 894f754 has a result. The block and the grade never meet a group over 300 um wide, so
894f754 leaves them as run M11 built them, by the stage's rule; they were not built again.
