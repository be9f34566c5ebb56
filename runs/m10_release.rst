M10, release 2.0 with the decoder of four runs a cycle: the grade signed off
============================================================================

Run M10 mends the three faults that run M9 found and carries each level on from the stage that the
mend changed, from the databases that run M9 wrote at commit f42f03e. Commits 06856df and aebad94
change the spare stage, b5bc790 the clock leaf ECO and the block's stages after the ECO, and
ba847b4 the ECO stage of the low-power build. None of them changes the RTL, the constraints or any
stage that runs before the one that it mends on a level, so each level's earlier databases stand
as run M9 wrote them; the record says where a stage ran that a clean build of the later commit
would run alike. All stages ran at each level's pinned thread count.

The mends
---------

* **Leaf ECO (b5bc790).** A leaf whose every load is over 0.135 ns at the typical corner now gives
  each load to a nearer leaf of its tap's tree, as the other pins go, instead of keeping its
  nearest load. A leaf buffer left with no load is removed, and one that hangs on a trunk net,
  whose drawing ends at its input, stays with its output open, as a spare cell's output is. The
  block takes the stage too, between its ECO and its final database.
* **Spare packing (06856df, aebad94).** A packing pass after the first that leaves a grid point
  without room within 200 um is dropped, and the best earlier pass stands. The packing among the
  design cells runs in up to three rounds, since a group packed there can leave cells that its
  grid place served. A level on which no pass fails and one round serves every cell, as on the
  block and the grade in run M9, gets the same groups as before.
* **ECO stage (ba847b4).** On the low-power build the setup repair removes no buffer
  (``ECO_SKIP_BUFFER_REMOVAL=1``): its first removal on the build's routed database stopped the
  incremental global route with ``GRT-0703`` (no routed segment reaches the pin), and the stage
  stopped with it.

Block
-----

The leaf ECO ran on run M9's ECO database, in which 11 clock pins read 0.1516 to 0.2083 ns at the
typical corner. It moved 10 of them to leaves whose buffers stand 5.7 to 93.6 um away; the eleventh,
``u_out/plane_rotation[0]``, found no nearer leaf with room and stayed as the last load of its leaf.
The worst clock pin then read 0.0707 ns. The final database, the views, every project check and
sign-off followed. Sign-off gave::

    FAIL  drc          3 of 4 items passed, 5256 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1869.60, 284.17) in rbd
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL rbd (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: ``clocks`` 16 of 16 (the typical clock-pin slew at 70.7 ps, against
208.31 ps in run M9), ``slack`` 39 of 39, ``lvs``, ``rtl``, ``equiv``, ``gatesim`` 24 of 24,
``routing``, ``antenna``, ``ir``, ``power``, ``mutants`` and ``coverage``. The marker was not looked
into: the run did not find which nets stand there, nor whether the leaf ECO's routing, the ECO
stage or the first routing drew them. The router's own check read 56 markers at the ECO stage, as
it read 73 in run M7, whose deck then found none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - 150 MHz grade
   * - ``func`` setup, slow corner
     - +0.2852 ns
     - +0.1170 ns
   * - ``shift`` setup, slow corner
     - +1.210 ns
     - +1.346 ns
   * - Hold, fast corner
     - +0.0269 ns
     - +0.0338 ns
   * - Core clock insertion, skew
     - 2.149 ns, 0.366 ns
     - 2.231 ns, 0.381 ns
   * - Worst clock slew, slow corner
     - 0.357 ns
     - 0.393 ns
   * - Trunk segments, nets
     - 3,855, 815
     - 3,861, 807
   * - Spare groups, farthest served cell
     - 67.90 um
     - 67.21 um
   * - Tile period
     - 543 core cycles
     - 555 core cycles
   * - Power on the workload, typical corner
     - 104.51 mW
     - 110.97 mW
   * - Cells placed, wire length
     - 72,762, 3.97 m
     - 73,687, 3.96 m
   * - IR drop, worst rail
     - 0.205%
     - 0.174%

150 MHz grade
-------------

The leaf ECO ran on run M9's ECO database (13 pins over 0.135 ns, the worst 0.2137 ns). It moved all
13, and two leaf buffers on the free clock's trunk, ``clkbuf_3_7_1_clock_free_north_tap4_out`` and
``clkbuf_1_1_1_clock_free_south_tap5_out``, were left with their outputs open. The worst clock pin
then read 0.0671 ns. The grade's final database, views and project checks followed, and every
project check passed. Its sign-off, against the block's final database of this run, gave::

    PASS  mutants      2 of 2 items passed, 5296 s
    PASS  drc          3 of 3 items passed, 5340 s
    SIGNOFF PASS rbd_150: 30 passed; not applicable: rebuilt, levels, faults, record

with the tile period at 555 core cycles, setup +0.1170 ns (``func``, slow) and +1.346 ns
(``shift``), hold +0.0338 ns (fast), the typical clock-pin slew at 67.1 ps, IR drop 0.174% on the
worst rail, 110.97 mW on the workload, and the mutant survivors 2, 9 and 10 (27 of 30, 20 of 20 in
control logic).

Low-power build
---------------

The spare stage ran again from run M9's tree database. Its second pass left group 8_15 without
room and was dropped; the packing among the design cells took two rounds (87.25 um after the first,
69.56 um after the second, 14 groups), and 523 design cells moved by up to 41 um. The build then
ran its power recovery, both routings around the clock skew ECO and its first ECO stage, which met
``GRT-0703``. The routed database read -0.315 ns of setup (TNS -0.392 ns), at
``u_plane_c/u_fifo/head_entry[17]``, a path from the decoder's byte count through the FIFO's head
multiplexer on long wires, with 16 slew misses.

The same ECO stage without buffer removal (the change of ba847b4, run from a copy of the build's
folder) took the routed database to +0.080 ns in its first round and to +0.186 ns in its second,
hold +0.052 ns, with no slew, capacitance, fanout or antenna miss. The leaf ECO then moved 15 pins,
left two leaf buffers on the trunk with their outputs open, and passed at 0.1388 ns, within its
0.145 ns, with 12 pins still over the 0.135 ns target (16 before, the worst 0.2028 ns). The final
database and views followed, and the views' read-back failed::

    check_views: FAIL liberty:corners: 278 clock-to-output tables compared, 2 pins whose fast arcs are not faster or differ in kind (core_rst_n, fab_rst_n)

so the build's other project checks and its sign-off did not run. The two arcs were not looked
into.

What was not run
----------------

The grade is signed off on databases that run M9 wrote at f42f03e and the mends of b5bc790 carried
on; the block and the low-power build are not. No ``make signoff`` of all three levels on a clean checkout of one commit
with the decoder of four runs a cycle has ended. The low-power build's equivalence with the block's
netlist and its power breakdown did not run, and the block's power breakdown had not been read.
``runs/signoff.csv`` holds the block's and the grade's rows from this run; the low-power build's
rows stay those of run M7.
