L6, stray register pins moved to other leaves, and the skew over its bar
========================================================================

Run L6 kept run L5's placement and moved, in the tree stage, every register pin over 100 um from
its leaf buffer to the nearest leaf buffer of the same tap that had room and stood at most half as
far (commit 3896000), to clear the one leaf net whose routed detour around ``u_table1`` gave 167 ps
of clock-pin slew at the typical corner in L5::

    cts: u_table1/read_data\[28\]$_DFF_PN0_ moved from clknet_5_30__leaf_clock_free_north_tap2_out (191.9 um) to clknet_5_31__leaf_clock_free_north_tap2_out (35.9 um)
    cts: u_table0/read_data\[16\]$_DFF_PN0_ moved from clknet_5_26__leaf_clock_free_north_tap1_out_regs (298.5 um) to clknet_1_1__leaf_clock_free_north_tap1_out (45.5 um)
    cts: 51 register pins over 100 um from their leaf buffer moved to a nearer one, 137 left

The slew was cleared: the grade's leaf ECO's measure step read the final database at the typical
corner at 128.7 ps at most (``u_ingress/in_data[53]``), none over 135 ps. The routed block met setup
with +0.4623 ns and hold with +0.0418 ns at the fast corner. But the skew went over its bar::

    check_clock_tree: early 1.648 ns u_table0/read_data\[16\]$_DFF_PN0_/CLK
    check_clock_tree: late 2.251 ns u_out/coord_count\[1\]$_DFF_PN0_/CLK
    check_clock_tree: FAIL skew 0.602 ns (limit 0.6, slow), earliest 1.648 ns at u_table0/read_data\[16\]$_DFF_PN0_/CLK, mean 2.067 ns

The five earliest sinks are table read data registers that the move put on
``clknet_1_1__leaf_clock_free_north_tap1_out``, a leaf one level below its tap, while the leaves
that they left hang five levels below it. A leaf of the same tap is not a leaf of the same depth,
and the balance, which works on each tap's mean, cannot see single sinks. The run was stopped after
the clock checks.

The tree stage now keeps the builder's pins and instead leaves every builder's leaf that has a
register over 100 um away at the builder's ``sg13g2_buf_8``, so that its detour has the drive that
the estimate does not ask for, and L5's tree, whose skew was 0.482 ns, is kept (run L7).
