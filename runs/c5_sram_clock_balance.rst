C5 and C6, the SRAM clock balance and the slew margin at global route
=====================================================================

Run C5 took R1's placement through the clock tree and routing with the balance fix of R1's record:
each SRAM clock pin's delay chain now counts the stages that its tap receives in the same round. The
balance added 241 delay buffers, where R1's had 285. The clock-tree database's estimate read
``u_plane_y/u_buffer1/u_sram/B_CLK`` at 1.995 ns against 2.186 ns for the plane's registers, 0.19 ns
ahead as aimed (R1: 2.501 ns, 0.32 ns behind). On the routed block, extracted as sign-off extracts::

    route: routed block at slow, setup wns 0.5283 ns, tns 0.000 ns, hold wns 0.2025 ns
    route: routed block at fast, setup wns 3.1079 ns, tns 0.000 ns, hold wns 0.0419 ns
    check_clock_tree: pass insertion 2.140 ns (limit 3.0, slow) at u_plane_y/u_fifo/entries\[315\]$_DFFE_PN0P_/CLK
    check_clock_tree: pass skew 0.364 ns (limit 0.6, slow), earliest 1.776 ns at u_fetch/band\[55\]$_DFFE_PN0P_/CLK, mean 2.010 ns

The SRAM read paths gained from the earlier SRAM clocks, and setup rose from +0.128 to +0.528 ns.
Two pins of one scan connection in the M plane's capture registers read 1.01 ns of slew after
routing (``u_plane_m/u_buffer0/a_read_data[10]`` to the next register's ``SCD``), so the repair at
global route missed that net by over 20%. Run C6 routed C5's clock tree again with the global-route
repair's slew margin raised from 20% to 30%::

    route: global route setup wns -0.053 ns, tns -0.3 ns, hold wns 0.087 ns
    route: routed block at slow, setup wns 0.3525 ns, tns 0.000 ns, hold wns 0.2023 ns
    route: routed block at fast, setup wns 3.1024 ns, tns 0.000 ns, hold wns 0.0206 ns

No pin of C6 was over a slew or capacitance limit at either corner. Sign-off was not run on C5 or C6;
run R2 rebuilds both changes from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - R1
     - C5
     - C6
   * - Setup WNS, slow
     - +0.128 ns
     - +0.528 ns
     - +0.353 ns
   * - Hold WNS, fast
     - +0.019 ns
     - +0.042 ns
     - +0.021 ns
   * - Pins over 1.0 ns slew
     - 0
     - 2 (1.01 ns)
     - 0
   * - Skew, slow, SRAM pins included
     - 0.624 ns
     - 0.364 ns
     - 0.378 ns
