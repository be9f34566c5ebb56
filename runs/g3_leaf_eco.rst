G3, the clock leaf ECO on the routed grade
==========================================

Run G2's sign-off failed ``clocks`` on two pins::

    fail slew/func/typ_1p20V_25C: 150.3 ps (at most 150), u_parser/tile_y[8]$_DFFE_PN0P_/CLK; 2 of 7185 pins over

The pin's leaf, ``clknet_2_3_0_clock_free_north_tap5_out``, is one ``sg13g2_buf_8`` at x = 1,632 um
that drives five parser registers from x = 1,392 um to 2,301 um. Tap 5 of the ungated north tree
had 20 sparse sinks, and the tree builder's 50 um cluster diameter did not hold there, so the
leaf's wire runs about 700 um. The longest leaf of release 1.3 was 524 um, at
124 ps. The sign-off bar at the typical corner is 150 ps, and the flow's own clock checks judge
0.5 ns at the slow and fast corners, which the pin met (0.266 ns at slow).

The fix is a stage of the grade's own on the routed database, ``flow/leaf_eco.tcl`` (commit
fbe88e2). It extracts the block as sign-off does and reads every clock pin's slew at the typical
corner, moves each pin over 135 ps to the nearest leaf of its own tap's tree that has fewer than
eight sinks and a nearer driver, routes the changed leaves with the trunk held, and reads the slew
again, failing over 145 ps. It adds and moves no cell. On G2's database::

    leaf_eco: 7203 clock pins, worst slew 0.1503 ns at u_parser/tile_y\[8\]$_DFFE_PN0P_/CLK, 4 over 0.135 ns
      u_parser/tile_y\[8\]$_DFFE_PN0P_/CLK 0.1503 ns: clknet_2_3_0_clock_free_north_tap5_out (driver 684.8 um away) -> clknet_2_0__leaf_clock_free_north_tap6_out (driver 34.4 um away)
      u_parser/tile_y\[4\]$_DFFE_PN0P_/CLK 0.1503 ns: ... (driver 696.1 um away) -> clknet_2_0__leaf_clock_free_north_tap6_out (driver 23.0 um away)
      u_parser/tile_y\[1\]$_DFFE_PN0P_/CLK 0.1484 ns: ... (driver 567.8 um away) -> clknet_2_2__leaf_clock_free_north_tap6_out (driver 207.4 um away)
      u_parser/tile_y\[9\]$_DFFE_PN0P_/CLK 0.1483 ns: ... (driver 524.3 um away) -> clknet_2_0__leaf_clock_free_north_tap6_out (driver 194.8 um away)
    leaf_eco: wrote 5_5_leaf_eco.odb, 4 pins moved, 3 leaf nets routed again
    leaf_eco: 7203 clock pins, worst slew 0.0942 ns at u_table0/read_data\[16\]$_DFF_PN0_/CLK, 0 over 0.135 ns

The stage's first reading, 150.3 ps, equals sign-off's. A sign-off run of ``slack``, ``clocks``,
``electrical``, ``frozen``, ``parasitics`` and ``corners`` on the finished database then passed
every item, with setup and hold as in G2 (+0.1004 ns at slow, +0.0395 ns at fast)::

    PASS  clocks       16 of 16 items passed, 145 s
    SIGNOFF PARTIAL rbd_150 (not signed off): 6 passed; ...

The other checks were not run again on G3's database; the release run R6 runs them all on a
rebuild.
