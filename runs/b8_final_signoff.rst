B8, sign-off of the frozen RTL with the P9 placement
====================================================

Run B8 rebuilt the block from the frozen RTL with the stages of cfe9b51: the P9 placement
(capture and port registers at their pins), the clock tree with leaf clusters by row and repair
after the tree, routing, the guarded ECO, the final database, the GDS and the views, and then ran
``make signoff`` (12 threads for sign-off). The stages took 44 minutes at 8 threads.

The routing stage's own extraction read +0.066 ns of setup and -0.035 ns of hold on the routed
block. The ECO's round repaired hold but lost setup in its wide reroute, so it was not kept::

    eco: after round 1 setup wns -0.240 ns, tns -0.4 ns, hold wns 0.028 ns, 69 slew and 0 capacitance misses
    eco: round 1 lost setup (-0.240 ns against 0.066 ns), the round is not kept

The project's own checks on the final layout::

    check_clock_tree: pass insertion 1.977 ns (limit 3.0, slow) at u_plane_y/u_buffer0/u_sram/A_CLK
    check_clock_tree: pass skew 0.326 ns (limit 0.6, slow), earliest 1.650 ns at u_plane_k/u_decoder/window[23]/CLK
    check_clock_slew: pass func slow: worst 0.302 ns at clock_delay8020832/A, 0 pins over 0.5 ns, 0 unread
    trunk_report: 2547 segments off Metal4 and Metal5, 905 under 0.4 um wide, 0 under 0.42 um from another wire
    SCAN PASS: 8 chains shifted the pattern out unchanged
    FOURSTATE PASS

The scan shift ran on the final netlist, clock tree included. Sign-off gave::

    SIGNOFF FAIL rbd (not signed off): 26 passed; failed: clocks; open: slack, electrical
    fail setup/func/slow_1p08V_125C: -0.35673 ns, u_parser/plane_clear[1] to u_plane_m/u_fifo/head_entry[30]; 12 of 15137 endpoints miss, by 0.6626 ns in all
    fail hold/func/fast_1p32V_m40C: -0.04656 ns, u_parser/table_data[27] to u_table1/u_sram/A_DIN[27]; 8 of 15115 endpoints miss
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[5], scan_in[6]
    fail pending/slew/*: nothing fails under the pending row rbd:clocks:slew/*: remove the row

The ``clocks`` failure was the pending row of B6's typical clock-pin slew, which B8 no longer misses;
the row was removed. DRC (main and extra rules) and LVS passed. The setup miss is a high-fanout clear through buffers at up to 1.66 ns of slew.
Hold misses by -0.047 ns at the fast corner from ``u_parser/table_data`` to a table SRAM's
``A_DIN``. The data slew limit is missed on 44 pins of the M plane's FIFO. The clock-pin slew at
the typical corner, which B6 missed at 172 ps, now passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - B6
     - B8
   * - Setup WNS, slow
     - -0.279 ns (3 endpoints)
     - -0.357 ns (12 endpoints)
   * - Hold WNS, fast
     - -0.044 ns
     - -0.047 ns
   * - Clock-pin slew, typical
     - 172 ps, 39 pins over
     - passes
   * - Data slew over 1.0 ns, slow
     - 68 pins
     - 44 pins
   * - Insertion and skew, slow
     - 2.175 ns, 0.541 ns
     - 1.977 ns, 0.326 ns
   * - Trunk segments off Metal4 and Metal5
     - 2,463 of 5,730
     - 2,547 of 5,662 (8.3 of 80.3 mm)
   * - Static IR drop
     - 0.27%
     - passes
   * - DRC, LVS
     - pass
     - pass
