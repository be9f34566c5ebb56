D2, releases 1.1 to 1.3 rebuilt after the grade's constraint variables
=====================================================================

Commit b1f49a7 turned the core period and the crossing and reset bound into variables of the
constraint files (``constraints/rbd_grade.tcl``), with the block's 7.142 ns and 7.0 ns as
defaults, and added grade-only settings to the floorplan, global-route and make files. Run D2
rebuilt releases 1.1 to 1.3 from a clean clone of that commit at 8 threads (``make eco1 eco2
digests``, 42 minutes) and compared every digest with the committed ones::

    compare_digests: 5_3_route NETS: same (838581 and 838581 lines)
    compare_digests: pass                      (runs/r3_digests, release 1.1 from 4_place to 5_3_route)
    compare_digests: pass                      (runs/r4_digests, ECO 1's final database)
    compare_digests: pass                      (runs/r5_digests, ECO 2's final database)

The block's build does not see the variables. D2 ran no sign-off and no project check. The later
changes to shared files before run R6 (the finishing stage's input as a variable, ECO 2's copy as
a shared make procedure) were compared again by R6.
