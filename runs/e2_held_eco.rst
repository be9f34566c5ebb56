E2, an ECO round with the trunk held
====================================

Run E1 rejected every ECO round because the detailed router, started on a routed database, routed
every trunk net again. Since b55a32e each round holds the trunk as the trunk stage drew it: the
trunk nets become special nets again with their obstructions, the cells on them are locked, and the
trunk is drawn back from the trunk stage's state file after the round.

Release 1.1's routed block (run R3) has no miss, so its ECO stage ran no round. Run E2 forced one
round on the routed database of the second clean build of b55a32e (run D1), which equals R3's, with
``ECO_FORCE=1`` at the pinned 8 threads. The stage's repairs, which read placement estimates at
1.8 times the signal RC with their margins, found work on the clean block: repair_design resized 9
cells and added 36 buffers on 27 nets, and repair_timing added or resized no cell. 41 cells were
legalized and 83 nets routed again, with one antenna repair round, in 4 minutes::

    trunk_route: 807 trunk nets held as special nets, 7533 obstructions, 2286 cells locked
    trunk_route: stored access points cleared, pin access indexes 0 1 2 3
    eco: 41 cells new, moved or resized, 83 nets to route again
    trunk_route: 2286 cells unlocked, 0 of them moved while held
    trunk_route: released, 0 trunk pins added since routing
    eco: round 1 routed 83 nets again in 4 min
    eco: round1 setup wns 0.496 ns, tns 0.000 ns, hold wns 0.044 ns, SRAM input hold 0.220 ns slow, 0.059 ns fast
    eco: round1 0 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 44 DRC markers
    eco: setup wns                 0.486 ->    0.496 ns, no worse
    eco: hold wns                  0.045 ->    0.044 ns, no worse
    eco: SRAM input hold, fast     0.045 ->    0.059 ns, no worse
    eco: DRC markers                  44 ->       44, no worse
    eco: round 1 is kept

The round was kept. The trunk report of the round's database lists every trunk segment with the
same layer, end points and width as R3's; only the distance to the nearest other wire changed on
some segments beside the rerouted nets, and all stay at 0.42 um or more (``trunk_report: pass``).
The round was not run through sign-off, and no run has yet had a real miss for the ECO stage to
repair. The 44 markers are the router's checker's own (see the README).
