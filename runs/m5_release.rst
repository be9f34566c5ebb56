M5, release 2.0: make signoff on a clean checkout of 7fae1ee
============================================================

Run M5 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 7fae1ee, with an
empty build folder and the locked limits beside the checkout. It started at 17:00, 36 minutes into
the session, and built the three levels side by side at their pinned 8, 4 and 3 threads. The block
ran through sign-off in this checkout. The grade and the low-power build each stopped in their
flow on a fault of the flow, which was mended and committed, and each was run again from the stage
that the mend changed, as the sections below say. ``make signoff`` itself ended with status 2 after
2 hours 43 minutes, because those two parts of it had been stopped.

The block
---------

The block ran through its whole flow and sign-off at 7fae1ee::

    floorplan: core 2500.80 x 1251.18 um, fixed at RTL freeze, 53.2% starting utilization
    spares: pass 3, 144 groups beside design cells, farthest served cell 70.10 um from a whole group, 1 beyond 70.0 um
    trunk: global route setup wns 0.024 ns, tns 0.0 ns, hold wns 0.044 ns
    route: routed block at slow, setup wns 0.4907 ns, tns 0.000 ns, hold wns 0.2035 ns
    route: routed block at fast, setup wns 2.8269 ns, tns 0.000 ns, hold wns 0.0341 ns
    eco: routed setup wns 0.491 ns, tns 0.000 ns, hold wns 0.034 ns, SRAM input hold 0.203 ns slow, 0.034 ns fast
    eco: wrote 5_4_eco.odb from routed after 3 min

The project's checks on the final database::

    check_clock_tree: pass insertion 2.226 ns (limit 3.0, slow) at u_parser/beat_data\[54\]$_DFFE_PN0P_/CLK
    check_clock_tree: pass skew 0.516 ns (limit 0.6, slow), earliest 1.710 ns at u_table0/u_sram/A_CLK, mean 1.971 ns
    check_clock_slew: pass func slow: worst 0.325 ns at clock_delay12322689/A, 0 pins over 0.5 ns, 0 unread
    trunk_report: 3691 segments, 12970 vias, 0 unrouted nets
    trunk_report: 0 segments off Metal4 and Metal5, 0 under 0.4 um wide, 0 under 0.42 um from another wire
    SCAN PASS: 8 chains shifted the pattern out unchanged
    FOURSTATE PASS
    check_spares: farthest decoder or readout cell u_plane_y/u_readout/place18332 at 2029.20 478.17 is 70.10 um from whole group spare_33_6, within 75 um
    check_tm2: pass

Sign-off gave::

    PASS  lock, design, size, bench (16 of 16), placement, structure, coverage, grid, antenna,
          crossings (14 of 14), equiv, parasitics, electrical, slack (39 of 39), corners, macros,
          clocks (16 of 16), exceptions, constrained, sdc, routing, power, gatesim (24 of 24), rtl,
          mutants, ir, lvs (11 of 11), drc (3 of 3, 4882 s)
    OPEN  goals        3 of 4 items passed
            fail bench_tile_cycles: 635 (at most 600) [open: ...]
    SIGNOFF OPEN rbd (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Block, run M2
     - Block, run M5
   * - ``func`` setup, slow corner
     - +0.5073 ns
     - +0.4972 ns (``u_request/dma_req_addr[31]``)
   * - Hold, fast corner
     - +0.0419 ns
     - +0.0341 ns (``u_table1/u_sram/A_REN``)
   * - ``shift`` setup, slow corner
     - +1.619 ns
     - +2.044 ns
   * - Core clock insertion, skew
     - 2.092 ns, 0.488 ns
     - 2.226 ns, 0.516 ns
   * - Power on the workload, typical corner
     - 107.03 mW
     - 106.60 mW (clock 35.64, registers 41.84, logic 7.11, SRAM 22.01)
   * - Static IR drop, VSS and VDD
     - 0.14%, 0.10%
     - 0.128%, 0.103%
   * - Mutants caught, all and control logic
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Lines and branches covered
     - 99.81%, 99.23%
     - 99.81%, 99.23%
   * - Spare groups, farthest served cell
     - 71.72 um
     - 70.10 um

The only open item is the tile period of the pair-copy-C code, 635 core cycles, which stands in
``signoff/pending``. Mutant 5, which the bench of 93c5b98 catches at 1,063 cycles between tile
starts, is no longer a survivor. The survivors are 2, 9, 10, 104 and 109, which record M1 explains.

The grade
---------

The grade's trunk stage at 7fae1ee, with the tree as the grade had it (``RBD_TABLE_SPLIT=0``),
stopped its 8 passes with pins unjoined on the tap below ``u_table1``, whose leaf buffers stood in
the channel between the table macros, the failure that the split at the top of ``u_table1``
removed from the block in run M2::

    trunk_route: pass 7 routed 78 nets, 10 pins unjoined on 3 nets
    trunk_route: clknet_3_5__leaf_clock_free_north_tap2_out: no free path to the pin at 636.48 1063.86, blocked by supply 842, u_table1/clock_delay213_out23508 564, macro 371, ...

The grade's part of the run was stopped there, and fb3dfa2 gives the grade the split
(``RBD_TABLE_SPLIT=1``), as the block and the low-power build have it. The grade was built again
in the same checkout, updated to fb3dfa2, from its tree stage on. Its synthesis and placement are
those of the run at 7fae1ee, since fb3dfa2 changes nothing that they read (make found them up to
date). It was signed off with ``make g150-signoff-run SIGNOFF_ARGS=--record``::

    spares: pass 3, 149 groups beside design cells, farthest served cell 71.83 um from a whole group, 1 beyond 70.0 um
    trunk_route: 754 nets, 3083 pins with a via stack, 0 pins unjoined, 133 rip-ups
    trunk: global route setup wns -0.002 ns, tns -0.0 ns, hold wns 0.051 ns
    route: routed block at slow, setup wns 0.0751 ns, tns 0.000 ns, hold wns 0.1715 ns
    route: routed block at fast, setup wns 2.6061 ns, tns 0.000 ns, hold wns 0.0165 ns
    eco: routed setup wns 0.075 ns, tns 0.000 ns, hold wns 0.016 ns, SRAM input hold 0.176 ns slow, 0.016 ns fast
    leaf_eco: wrote 5_5_leaf_eco.odb, 0 pins moved, 0 leaf nets routed again
    leaf_eco: pass, worst clock-pin slew 0.1250 ns, at most 0.145 ns

The project's checks on the final database::

    check_clock_tree: pass insertion 2.167 ns (limit 3.0, slow) at u_parser/beat_data\[50\]$_DFFE_PN0P_/CLK
    check_clock_tree: pass skew 0.421 ns (limit 0.6, slow), earliest 1.746 ns at u_table0/u_sram/A_CLK, mean 2.009 ns
    check_clock_slew: pass func slow: worst 0.357 ns at clock_delay12623421/A, 0 pins over 0.5 ns, 0 unread
    trunk_report: 3677 segments, 12906 vias, 0 unrouted nets
    SCAN PASS: 8 chains shifted the pattern out unchanged
    FOURSTATE PASS
    check_spares: farthest decoder or readout cell u_plane_m/u_decoder/place19940 at 980.88 795.69 is 71.83 um from whole group spare_15_11, within 75 um

The scan stitch of fe2a111 kept the stages of the four reset synchronizers together, and chain 0 now
ends on ``u_request/u_write_pointer_sync/later[5]``, a last stage. Sign-off's ``crossings`` passed
every crossing and failed only on the pending row of the old chain end, which nothing failed any
longer::

    FAIL  crossings    14 of 15 items passed
            fail pending/reset/core_rst_n: nothing fails under the pending row rbd_150:crossings:reset/core_rst_n: remove the row

Sign-off gave::

    PASS  lock, design, size, structure, placement, equiv, grid, antenna, frozen (4 of 4), bench
          (16 of 16), routing, parasitics, electrical, corners, slack (39 of 39), lvs (11 of 11),
          clocks (16 of 16), exceptions, constrained, sdc, power, macros, coverage, gatesim (24 of
          24), rtl, mutants, ir, drc (3 of 3, 4939 s)
    FAIL  crossings    14 of 15 items passed (the pending row above)
    OPEN  goals        bench_tile_cycles: 649 (at most 600)
    SIGNOFF FAIL rbd_150 (not signed off): 28 passed; failed: crossings; open: goals; not applicable: rebuilt, levels, faults, record

Its worst slacks are ``func`` setup +0.0751 ns at the slow corner, ``shift`` +1.347 ns, and hold
+0.0165 ns at the fast corner. The workload's power is 113.46 mW at 6.666 ns, static IR drop 0.149%
on VDD and 0.144% on VSS, the mutants 27 of 30 and 18 of 20 with the block's survivors, coverage
99.81% and 99.23%, and the typical clock-pin slew 125.0 ps. The pending row of chain 0 is removed
after this run, so that ``crossings`` then has nothing to fail.

The low-power build
-------------------

The low-power build's route stage at 7fae1ee stopped on a trunk cell that had changed its
orientation while the trunk was held::

    trunk_route: trunk cell u_request/g_word\[0\].u_gate/u_cell moved from 82560 801360 R180 to 82560 801360 MX
    trunk_route: 2825 cells unlocked, 1 of them moved while held
    Error: route.tcl, 46 trunk_route: 1 trunk cells moved while the trunk was held

The gate was R180 in the global route's database and MX in the trunk stage's, whose state file
held it at R180, so the antenna repair of the trunk stage had mirrored the locked cell in its row,
which moves its pins off the trunk's via stacks. fabbd1c gives such a cell its held orientation
back after the repair and stops the stage on a cell that moved. The low-power build's part of the
run was stopped. Its stages up to global routing were kept, since fabbd1c changes only the trunk
stage's scripts: a second checkout of fabbd1c took them, with every unchanged file given the date of
the first checkout's copy so that make kept those stages, and the build ran again from its trunk
stage at its pinned 3 threads. It was signed off with the sign-off command at 12 parallel checks
(``-j 12``, against the make target's 3), which changes no verdict, so that it could end within the
session::

    cts: leaf buffers sized for 0.150 ns at the clock pins: sg13g2_buf_2 724, sg13g2_buf_8 270, sg13g2_buf_4 239, sg13g2_buf_1 76; 34 with a register over 100 um away keep the builder's size
    cts: balance round 2, core_clk taps from 2.651 to 2.861 ns
    cts: 978 delay buffers added to balance the tree
    spares: pass 2, 153 groups beside design cells, farthest served cell 75.78 um from a whole group, 17 beyond 70.0 um
    trunk_route: locked cell u_request/g_word\[0\].u_gate/u_cell mirrored to MX, given back R180
    trunk_route: 1484 nets, 4309 pins with a via stack, 0 pins unjoined, 1356 rip-ups
    trunk: global route setup wns -0.209 ns, tns -2.5 ns, hold wns -0.148 ns
    route: routed block at slow, setup wns 0.2894 ns, tns 0.000 ns, hold wns -0.0566 ns
    route: routed block at fast, setup wns 2.9190 ns, tns 0.000 ns, hold wns -0.0090 ns
    eco: round1 setup wns 0.310 ns, tns 0.000 ns, hold wns -0.003 ns, SRAM input hold 0.229 ns slow, 0.056 ns fast
    eco: round 1 is kept
    leaf_eco: wrote 5_5_leaf_eco.odb, 0 pins moved, 0 leaf nets routed again
    leaf_eco: pass, worst clock-pin slew 0.1226 ns, at most 0.145 ns

The project's checks on the final database::

    check_clock_tree: FAIL insertion 3.057 ns (limit 3.0, slow) at u_plane_y/u_fifo/entries\[16\]$_DFF_PN0_/CLK
    check_clock_tree: FAIL skew 0.861 ns (limit 0.6, slow), earliest 2.196 ns at u_parser/tile_x\[5\]$_DFFE_PN0P_/CLK, mean 2.649 ns
    check_clock_slew: pass func slow: worst 0.463 ns at clock_bank_leaf240/A, 0 pins over 0.5 ns, 0 unread
    trunk_report: 5639 segments, 18016 vias, 0 unrouted nets
    SCAN PASS: 8 chains shifted the pattern out unchanged
    FOURSTATE PASS
    check_spares: FAIL distance: 2 decoder and readout cells have no whole group within 75.0 um

The tree is the cause of the first two misses. The tree stage of 7fae1ee groups a gate tap's
registers by their bank gate and delays each early gate up to the latest register tap, 2.861 ns at
the placement estimate, against 2.577 ns in run M4. The gates that were later than that target
stay as they are, and once routed the gated groups read up to 3.057 ns while the register taps read
2.196 to 2.884 ns. In run M4, on another placement, the tree balanced by gate tap gave 0.666 ns, and
the clock leaf ECO on M4's routed database gave 0.616 ns. Per-gate balancing with the gates in the
target, or with the gates made earlier, was not tried. The leaf ECO had nothing to move: no clock pin
read over 135 ps at the typical corner.

The spare miss lies at ``u_plane_m/u_decoder`` near 1072, 920 um. In the 140 x 80 um around it only
one of 21 rows of the tree stage's database, filled, has a free run as long as the group's
16.8 um scan flop, so the nearest groups stand aside.

Sign-off on the low-power build's final database gave::

    PASS  lock, design, size, bench (16 of 16), structure, placement, antenna, crossings (14 of 14),
          grid, parasitics, electrical, equiv, corners, macros, exceptions, constrained, sdc,
          coverage, mutants, frozen, gatesim (24 of 24), power, rtl, ir, lvs (11 of 11)
    FAIL  slack        37 of 39 items passed
            fail hold/func/fast_1p32V_m40C: -0.00302 ns (at least 0), u_parser/table_data[6]$_DFFE_PN0P_/Q to u_plane_m/u_fifo/entries[464]$_DFF_PN0_/SCD; 1 of 16028 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.003034 ns (at least 0), the same path
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row rbd_lp:clocks:slew/*: remove the row
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal4: 3 in .../routing/violations.txt: u_plane_k/u_fifo/g_entry[3].u_gate_high/clock_delay400_out19377 at 490.800 323.820 um, ...
    FAIL  drc          3 of 4 items passed, 4211 s
            fail rule/M4.b: 3 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (490.80, 323.82) in rbd, (490.80, 328.02) in rbd, (844.56, 916.02) in rbd
    OPEN  goals        bench_tile_cycles: 635 (at most 600)
    SIGNOFF FAIL rbd_lp (not signed off): 25 passed; failed: routing, drc, slack, clocks; open: goals; not applicable: rebuilt, levels, faults, record

The DRC markers stand at the places of the routing check's three.

Its worst slacks are ``func`` setup +0.3102 ns at the slow corner, ``shift`` +0.758 ns, and hold
-0.0030 ns at the fast corner. The workload's power is 73.68 mW, under the build's goal of 88 mW
(106.60 mW for the block), static IR drop 0.161% on VSS and 0.109% on VDD, and the mutants 27 of 30
and 19 of 20. The typical clock-pin slew now passes, and its pending row is removed after this
run. The hold miss and the spacing markers both come with the tree of 7fae1ee: the markers lie on
the nets between the delay buffers that it puts at two gates' clock pins, which were not looked at
further, and the gated FIFO entries, clocked later than their drivers, read hold misses at the
routed database (-0.057 ns), of which the ECO stage's one round left one.

What was not run
----------------

The grade's and the low-power build's ``make signoff`` parts were stopped and run again as above,
so no single ``make signoff`` of one commit built all three levels. The low-power build's
equivalence with the block's synthesized netlist and the power breakdown of both levels ran after
its sign-off, as the make target runs them, with the results below. ``.ci/run`` on a clean clone of
ba0b622 with an empty HOME passed in 1,184 s while the grade's and the low-power build's runs shared
the machine.

``runs/signoff.csv`` holds the figures of this run, written by each level's ``--record``: the
block's and the grade's in the first checkout, the low-power build's in the second. The low-power
build's equivalence with the block's synthesized netlist (``signoff run --only equiv -D
synth_dir=build/flow``) passed 6 of 6 items, and the power breakdown of the block's and the build's
sign-off folders passed.
