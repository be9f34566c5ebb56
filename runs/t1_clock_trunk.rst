T1 to T4, the clock trunk on Metal4 and Metal5
==============================================

The specification wants every clock-trunk segment, from the root down to the level above the leaf
buffers, on Metal4 or Metal5 at double width (0.4 um) and double spacing (0.42 um). Only the via
stacks down to a cell pin, with their landing pads, may lie below. ``scripts/trunk_report.tcl``
lists every wire of every trunk net and fails on any other piece. The trunk nets are every clock
net that feeds a clock cell, 756 to 851 of them, including the nets inside the tree builder's own
levels and the 192 nets of the balance chains of ``sg13g2_buf_2`` cells.

Why the stock router misses
---------------------------

The trunk nets carry the ``clock_trunk`` rule (0.4 um width and 0.42 um spacing on Metal2 to Metal5)
and the clock layer range Metal4 to Metal5. The wires and guides of run B8 showed three causes:

* 195 trunk nets fit inside one global-route cell of 7.2 um, mostly the balance chains. Global routing
  gives them Metal1 and Metal2 guides only, whatever the clock layer range says, so they are routed
  on Metal2 and Metal3. In B8, 502 of the 529 segments of the ``clock_delay`` nets failed.
* The detailed router draws the first piece from each pin at the default width on Metal2. The rule
  does not reach it, which gives most of the single-width failures (905 in B8).
* Inside a pin's guide cell the router jogs on Metal2 and Metal3 before it climbs.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Method
     - Result
   * - T1
     - The trunk rule and the clock layer range with the stock routers (runs B8 and C2 to C4)
     - C4: 2,924 of 6,115 segments off Metal4 and Metal5 (10.4 of 82.5 mm), 1,085 at single width,
       0 under double spacing, every pin joined
   * - T2
     - The detailed router on the trunk nets alone, every other net held as special wiring, with the
       routing layers limited to Metal4 and Metal5 (on B8's clock tree)
     - 2,388 of 5,333 segments off Metal4 and Metal5, 901 at single width: the same jogs, so they
       come from the router's guides and pin access, not from crowding
   * - T3
     - A scripted trunk router: a via stack from each Metal1 pin straight up to Metal4 on the track
       grid, then a tree of 0.4 um Metal4 and Metal5 pieces 0.42 um from every other shape, with
       rip-up and retry; the trunk held as special nets during the signal routing
     - On the clock-tree database alone, 0 segments off Metal4 and Metal5 and 2 of about 3,100 pins
       unjoined. In the routing stage, the detailed router had read the design before the hold and
       routed over the trunk (1,069 spacing markers on Metal4 and Metal5), antenna repair moved trunk
       cells away from their stacks (9 open nets), and two Metal4 antenna ratios reached 264 and 634

   * - T4
     - T3 with the routing stage split in two sessions, so that the detailed router reads the held
       trunk (853 special nets instead of 2), and every cell on a trunk net locked during the hold;
       on run C4's clock tree
     - 0 segments off Metal4 and Metal5, 0 at single width, 0 under double spacing, and setup
       +0.120 ns and hold +0.018 ns from the routing stage's extraction (C4: +0.124 and +0.023).
       Two pins stay unjoined (``clock_k_tap0_out`` at 95.52, 322.98 and a leaf-level net of
       ``clock_free_north_tap2`` at 551.04, 1063.86), and two branch nets break the Metal4 antenna
       ratio. Pin access crashed once in the second session (signal 11 in
       ``drt::io::Writer::updateDbAccessPoints``) until the access points stored by the first session
       were cleared. Sign-off was not run on it.

T3 and T4 were not put in the flow, because their trunk still has two open pins and two antenna
violations, which sign-off's routing and antenna checks would fail. The scripted router and its
changes to the routing stage are not part of release 1.0. The trunk report gained a check that every trunk net's pins are joined
by its wires and vias, because the router of T3 left pins open while the report still passed. On
the database of T3's first version the check found 35 nets with 57 pins apart, as the router itself
had counted, and ``make check-tests`` now looks for its failure on the bad-input case.

The trunk rule stayed open in ``signoff/pending`` through release 1.0. The trunk meets the tree's
other targets (insertion, skew and clock slew) in every run from C2 on. Run T5
(``t5_trunk_stage.rst``) finished T4 as a flow stage of its own, and release 1.1 (run R3) passes the
trunk report.
