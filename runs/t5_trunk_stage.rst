T5, the clock trunk as a flow stage
===================================

Run T5 took run R2's placement (the design of 1c0aec2, whose RTL and placement inputs are those of
70f9556) through the stages of 70f9556 at the pinned 8 threads: the clock tree with the new
clearance rule, global routing and repair, the trunk stage, detailed routing, the ECO, the final
database, the views and ``make signoff``. Its predecessor T4 is recorded in ``t1_clock_trunk.rst``.

The trunk stage
---------------

``flow/trunk.tcl`` runs between global routing with its repairs (``5_2_global_route.odb``) and
detailed routing, and saves ``5_2_trunk.odb`` with the router's state file ``5_2_trunk.tcl``:

1. It routes every trunk net with the procedures of ``flow/trunk_route.tcl``: a via stack from each
   pin straight up to a 0.4 um Metal4 pad on the track grid, then a tree of 0.4 um Metal4 (upright)
   and Metal5 (level) pieces 0.42 um from every other shape, with rip-up and a wider search for the
   nets that fail.
2. It holds the trunk: each trunk net becomes a special net with its shapes as special wires and
   obstructions 0.21 um wider on Metal4 and Metal5, and every cell on a trunk net is locked.
3. It clears the pin access points that the global-route stage stored and routes the signals
   globally again around the held trunk, then repairs the signal nets' antennas.
4. It fails on any unjoined pin, after writing ``5_2_trunk_failed.odb`` for a look.

The stage's own failure was seen on a bad input: run on R2's global-route database, made without
the clearance rule below, it reported ``trunk: 366 trunk cells with a pin within 1 um of a supply
via column`` and ``trunk_route: 807 nets, 3094 pins with a via stack, 2 pins unjoined, 554
rip-ups``, and stopped with ``trunk: 2 trunk pins left unjoined, see 5_2_trunk_failed.odb``. The
release's check that no trunk cell moved while held fails on ``tests/cases/trunk_hold_case.tcl``
(``make check-tests``), and the clock-tree stage's clearance check stopped the first T5 attempt,
whose search for a clear place was too short for ``clock_south`` (``1 trunk cells have a pin within
1 um of a supply via column``).

The routing stage reads the held database, places fill, routes in detail, repairs antennas, and
then draws the trunk back as regular wires at the trunk rule from the state file, after checking
that no trunk cell moved and no pin joined a trunk net. Each ECO round holds the trunk the same way.

The router's own lines in T5::

    trunk: 0 trunk cells with a pin within 1 um of a supply via column
    trunk_route: 807 trunk nets
    trunk_route: 77661 shapes indexed
    trunk_route: pass 1 routed 807 nets, 26 pins unjoined on 12 nets
    trunk_route: pass 1 rips up 74 nets, 12 of them failed
    trunk_route: pass 2 routed 74 nets, 3 pins unjoined on 3 nets
    trunk_route: pass 2 rips up 18 nets, 3 of them failed
    trunk_route: pass 3 routed 18 nets, 2 pins unjoined on 1 nets
    trunk_route: pass 3 rips up 34 nets, 1 of them failed
    trunk_route: pass 4 routed 34 nets, 0 pins unjoined on 0 nets
    trunk_route: 807 nets, 3093 pins with a via stack, 0 pins unjoined, 126 rip-ups
    trunk_route: worst Metal4 antenna ratio without the driver 149.6 (limit 150), on core_clk
    trunk: routed in 27 s
    trunk_route: 807 trunk nets held as special nets, 7536 obstructions, 2286 cells locked
    trunk_route: stored access points cleared, pin access indexes 0 1 2 3
    trunk: global route around the held trunk done without overflow
    trunk: global route setup wns -0.044 ns, tns -0.1 ns, hold wns -0.028 ns

and of the routing stage::

    trunk_route: held state of 807 nets loaded, 7536 of 7536 obstructions found
    trunk_route: 2286 cells unlocked, 0 of them moved while held
    trunk_route: released, 0 trunk pins added since routing
    route: routed block at slow, setup wns 0.4125 ns, tns 0.000 ns, hold wns 0.2229 ns
    route: routed block at fast, setup wns 3.0899 ns, tns 0.000 ns, hold wns 0.0421 ns

The trunk stage's timing line reads the held trunk nets without wire parasitics: a probe on T5's
``5_2_trunk.odb`` routed it globally again and found a wire capacitance of 0 on four trunk nets
after ``estimate_parasitics -global_routing``, since special nets get no global route. The hold of
-0.028 ns there comes with it; the routing stage's extraction read +0.0421 ns. The global-route stage's line before the trunk
(``route: global route setup wns 0.005 ns, tns 0.0 ns, hold wns 0.100 ns``) is the one that gates
detailed routing.

The ratio of 149.6 on ``core_clk`` counts each load as the smallest trunk gate (0.2132 um2). The
load of ``core_clk`` is the root buffer ``sg13g2_buf_16``, whose A pin has 1.4508 um2, so its real
ratio is about 22.

Fault 1: unjoined pins next to the supply via columns
-----------------------------------------------------

T4 left ``clock_k_tap0_out`` unjoined at its load ``clkbuf_0_clock_k_tap0_out/A`` (95.52, 322.98)
and a load of ``clknet_3_7__leaf_clock_free_north_tap2_out_regs`` at (551.04, 1063.86). The router
was run again on R2's global-route database with the names of the shapes in the way written out,
and both pins failed the same way as in T4 (``blocked by clknet_0_clock_k_tap0_out 1027, die 625,
supply 123`` and ``blocked by macro 3229, clock_delay150_out21103 2802, supply 1659``).

The cause, read in the layout: each TopMetal1 strap has a via stack down to every Metal1 rail, so
its pads on Metal2 to Metal5 form a column 1.93 um wide every 37.8 um. The driver
``clock_k_tap0`` had its only on-grid stack place at 97.92 um, 0.4 um from the column at 98.315 um:
its Metal4 could not run upright past the pads, and its Metal5 row was taken by the supply pad and
by ``clknet_0_clock_k_tap0_out``'s Metal5 over the load's stack. The leaf buffer
``clkbuf_leaf_22`` stood with its A pin 0.3 um from the column at 551.915 um, under an SRAM's
blocked layers. 369 of the 2,286 trunk cells had a pin within 1 um of a column.

.. image:: t5_pin1_before.png
   :width: 45%
.. image:: t5_pin1_after.png
   :width: 45%

.. image:: t5_pin2_before.png
   :width: 45%
.. image:: t5_pin2_after.png
   :width: 45%

(Trunk Metal4 red and Metal5 blue, its pins green, supply pads dark grey, rails light grey, other
wires pale. The pictures come from ``scripts/excerpt_dump.tcl`` and ``scripts/excerpt_picture.py``
on T4's and T5's routed databases.)

The tree itself was left as planned (at most 8 sinks to a leaf buffer, balance chains of
``sg13g2_buf_2``): larger leaf clusters or fewer, stronger balance stages would cut the trunk's
3,093 pins, but the faults lay in where the cells stood, not in how many pins there were, so the tree
structure was not changed and no review of it was needed. The fix is a placement rule in the
clock-tree stage: after the last legalization, each trunk cell
with a pin within 1 um of a column moves by whole sites to the nearest place where all its trunk
pins are clear, inside its row and one site of padding off the other trunk cells, which stay in
place while the rest is legalized around them. In T5 all 369 moved, by up to 31.68 um. ``clock_south``, one of the
root's buffers in the gap, whose output pin spans 7.4 um there between two columns 4.56 um apart,
found no clear place within 40 sites (19.2 um) in the first attempt, so the search reaches 100. The
global-route stage keeps the trunk cells in place while it legalizes its repairs, and the trunk
stage locks them.

Fault 2: Metal4 antenna ratio on two branch nets
------------------------------------------------

T4's ``clock_branch_m_out`` and ``clock_branch_c_out`` broke the kit's cumulative ratio of 200 on
Metal4 at ``clock_delay13521088/A`` (634) and ``clock_delay15221105/A`` (264). The router's state
file showed the cause: each load's path, found by the wider search after a rip-up, began with an
upright Metal4 leg of 337 um and 139 um from the load's stack before its first via, a Metal4
island tied to one gate of 0.2132 um2 and to no driver until Metal5 is drawn. The rule that T4
had (paths may not land on a load's Metal4) did not bound that first leg.

.. image:: t5_antenna_before.png
   :width: 45%
.. image:: t5_antenna_after.png
   :width: 45%

The fix: the router keeps, for the net being routed, every group of Metal4 joined on Metal4 alone,
with its area, its gate area and whether it holds the driver's output. A path is taken only if no
group that it makes or merges without the driver goes over a ratio of 150, and the grid search
keeps the first upright run from a load within the 79 um that one gate allows. T5's worst group is
149.6 by that count, and the antenna checks of the routing stage and of sign-off found no violation.

Fault 3: the pin-access crash
-----------------------------

In T4 the detailed router crashed once (signal 11 in ``drt::io::Writer::updateDbAccessPoints``)
in a session that read access points stored before the trunk nets became special. The trunk stage
now clears every stored access point right after the hold (``trunk_clear_access_points``) and runs
pin access again before its global route, so the routing stage reads access points made with the
trunk held. The ECO clears them too after its own hold. No crash was seen in T5.

Fault 4: the held trunk stays held
----------------------------------

The trunk's wires are written once, by the trunk stage, and drawn back from its state file by the
routing stage and after each ECO round, which check that none of the 2,286 locked cells moved and
that no pin joined a trunk net. T5's ECO found no miss (``eco: routed setup wns 0.412 ns, ...
hold wns 0.042 ns ... 0 slew, 0 capacitance and 0 fanout misses, 0 antenna nets``) and ran no
round. Run E2 (``e2_held_eco.rst``) later forced one round on the release's routed block: it
routed 83 nets again around the held trunk, left every trunk segment where it was and was kept.
No run has yet had a real miss for the ECO stage to repair.

Fault 5, found by T5's sign-off: duplicate vias
------------------------------------------------

Sign-off's routing check failed T5 on 10 ``Cut_Short`` markers on Via4, each on one trunk net
(``clknet_0_clock_free_south_tap6_out`` at 2475.84, 435.54 and 9 more). The router's state file
had each of those Via4 twice: two paths of one net that turn at the same point each list the via,
and the wires were written with both. Commit fae553b writes each via of a net once, in the held
special wires and in the released wires. T5 itself was not routed again with the fix; the release
run is the first with it.

Fault 6, found by T5's sign-off: two trunk nets split in the extraction
-----------------------------------------------------------------------

Sign-off's parasitics check failed T5 at every corner: ``clock_branch_m_out`` and
``clock_branch_y_out`` had partial parasitics. Their SPEF networks fell into two parts (2 of 9 and
3 of 9 pins apart from the driver), while the trunk report, which joins a net's shapes by geometry,
found every pin joined. Of the 807 nets, four had two pieces that overlap on one track (a path that
runs along another piece of its own net, here on Metal5 at y = 867.30 um from 867.84 to 868.80 um
in ``clock_branch_m_out``), and these two of them split; the 254 nets with a via in the middle of a
piece extracted whole. Commit b55a32e writes the overlapping pieces of each track as one. T5's routed
database with its trunk wires written so extracted with no split net (a probe that followed each
net's SPEF resistors from its first pin found every pin reached; on sign-off's SPEF of T5 it found
the same two nets split), and the trunk report still passed, with 3,725 segments where the overlaps
had made 4,443.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (release 1.0)
     - T4
     - T5
   * - Trunk segments off Metal4 and Metal5
     - 2,798 of 5,971
     - 0 of 4,604
     - 0 of 4,443
   * - At single width
     - 1,023
     - 0
     - 0
   * - Under double spacing
     - 0
     - 0
     - 0
   * - Unjoined pins
     - 0
     - 2
     - 0
   * - Antenna nets
     - 0
     - 2
     - 0
   * - Insertion, slow (own check)
     - 2.132 ns
     - not measured
     - 2.175 ns
   * - Skew, slow (own check)
     - 0.385 ns
     - not measured
     - 0.385 ns
   * - Setup WNS, slow
     - +0.4325 ns
     - +0.120 ns (route stage, C4's tree)
     - +0.4125 ns
   * - Hold WNS, fast
     - +0.0431 ns
     - +0.018 ns (route stage, C4's tree)
     - +0.0421 ns

R2's and T5's timing figures are sign-off's, T4's the routing stage's own extraction on run C4's
clock tree. T5's clock slew was at most 0.306 ns (slow) and 0.203 ns (fast) at every clock-tree pin,
by the project's clock-slew check.

T5's sign-off verdict::

    FAIL  parasitics   0 of 3 items passed
    FAIL  routing      5 of 6 items passed
            fail rules/Cut_Short/Via4: 10 in .../routing/violations.txt
    FAIL  record       16 of 17 items passed
            fail excepted_endpoints: 14868, recorded as 14864 (within 0.02)
    SIGNOFF FAIL rbd (not signed off): 27 passed; failed: routing, parasitics, record; not applicable: frozen, rebuilt, levels, faults

DRC with the extra rules (0 markers), LVS and the antenna check passed on the scripted trunk. The
``record`` item compares the figures with those that R2 recorded, and T5's netlist has 4 more
endpoints under exceptions than R2's (14,868 and 14,864), a cause not looked into; the release run
records its own. Faults 5 and 6 are the
routing and parasitics failures, fixed by fae553b and b55a32e.
