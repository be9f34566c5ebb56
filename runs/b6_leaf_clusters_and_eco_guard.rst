B6 and B7, leaf clusters by row and a guarded ECO on the P8 placement
=====================================================================

B6 is the P8 placement (stitched scan chains, +0.347 ns of setup at placement) through the
stages as B5 left them. B7 is the same placement with the clock tree, routing and ECO changes
below. Both ran at 8 threads. B7 ran ``make cts route eco NUM_CORES=8 BACK_DIR=build/back_v2``
on a copy of the P8 placement database. The clock checks read each routed block with the
routing stage's own extraction, which uses the platform's single RC model at every corner.

Clock-pin slew at the typical corner
------------------------------------

Sign-off holds every register and macro clock pin to 150 ps at the typical corner. B6 and B7 were
read against that bar with a temporary version of ``scripts/check_clock_slew.tcl``, which was
then taken out again, because the bar is the sign-off command's own check and the project keeps no
copy of it. The committed script holds every pin of the trees to the specification's 0.5 ns at the
slow and fast corners. On B6 the temporary reading gave::

    check_clock_slew: func typ sink 0.172 ns at u_plane_m/u_fifo/entries\[353\]$_DFFE_PN0P_/CLK, driven by clkbuf_5_30__f_clock_m_tap2_out_regs/X
    check_clock_slew: FAIL func typ sinks: worst 0.172 ns at u_plane_m/u_fifo/entries\[353\]$_DFFE_PN0P_/CLK, 39 of 7202 pins over 0.150 ns, 0 unread

Every pin over the bar hung on taps 2 and 4 of the M plane. P8 places part of the M plane in
the south channel, so those two clusters held sinks on both sides of the back-to-back M and Y
rows. Their taps stood over the macros, and the tree builder placed leaf buffers up to 550 um
from their sinks (``clkbuf_5_22__f_clock_m_tap4_out`` at y 485 driving sinks at y 806 to 822).
``flow/cts.tcl`` now splits each branch's sinks at those rows before it forms clusters, and
builds the leaves with ``sg13g2_buf_8`` over at most 50 um. No leaf net in B7 reaches further
than 300 um from its driver (B6: 13 over 350 um)::

    check_clock_slew: pass func typ sinks: worst 0.075 ns at u_table1/read_data\[25\]$_DFF_PN0_/CLK, 0 of 7202 pins over 0.150 ns, 0 unread
    check_clock_tree: pass skew 0.290 ns (limit 0.6, slow), earliest 1.602 ns at u_fetch/outer_left\[1\]$_DFFE_PN0P_/CLK, mean 1.790 ns

Data slew and setup after routing
---------------------------------

The worst B6 path runs from the M decoder's ``read_offset`` to the M FIFO's ``head_entry``,
through a placement buffer (``place13068``, ``sg13g2_buf_2``) that drives 313 fF at a slew of
0.994 ns. The clock tree stage had no slew repair. It now runs ``repair_design`` at 25% margins
once the tree is built, and repairs setup to a margin of 0.3 ns for the routed wires. The routing
stage's repair on global-route parasitics runs at 20% margins.

ECO
---

The ECO now repairs antennas and routes again after its detailed route, and keeps a round only
if its setup is no worse than its input. B6's ECO ran this version. It made 12 resizes, 25
buffers and 4 hold buffers. The 3 um clearing stopped on ``DRT-1231`` again, and the 10 um
clearing routed 2,066 nets again::

    eco: routed block setup wns 0.083 ns, tns 0.0 ns, hold wns -0.022 ns, 34 slew and 0 capacitance misses
    eco: 0 antenna nets after round 1
    eco: after round 1 setup wns -0.592 ns, tns -5.6 ns, hold wns 0.016 ns, 71 slew and 0 capacitance misses
    eco: round 1 lost setup (-0.592 ns against 0.083 ns), the round is not kept

B7's ECO did the same on its own routed block (9 resizes, 11 buffers, 9 hold buffers, then
1,305 nets routed again at the 10 um clearing)::

    eco: after round 1 setup wns -0.165 ns, tns -0.8 ns, hold wns 0.030 ns, 18 slew and 0 capacitance misses
    eco: round 1 lost setup (-0.165 ns against 0.370 ns), the round is not kept

The setup loss comes from the nets that were routed again, not from the edits, which were few.
The 10 um clearing is the fault that remains. Unchanged cells are now locked during legalization,
and that alone did not prevent ``DRT-1231``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (routed block, own extraction)
     - B6
     - B7
   * - Setup WNS, func, slow and fast together
     - +0.083 ns
     - +0.370 ns
   * - Hold WNS, func, slow and fast together
     - -0.022 ns
     - -0.002 ns
   * - Register and macro clock-pin slew, typical
     - 172 ps, 39 pins over 150 ps
     - 75 ps, none over
   * - Clock slew at any tree pin, slow
     -
     - 238 ps
   * - Data slew over 1.0 ns, slow
     - 34 pins, worst 1.47 ns
     - 8 pins, worst 1.33 ns
   * - Antenna nets after routing
     - 0
     - 0
   * - Insertion and skew, slow
     - 2.175 ns, 0.541 ns
     - 1.892 ns, 0.290 ns
   * - Trunk segments off Metal4 and Metal5
     - 2,463 of 5,730 (7.6 mm of 81.6 mm)
     - 2,339 of 5,440 (8.2 mm of 78.5 mm)
   * - Trunk segments under 0.4 um wide (all on Metal2)
     - 905
     - 838

Still open
----------

The trunk's Metal2 and Metal3 pieces remain: 1,151 of B7's are under 2 um, 1,064 are 2 to 10 um
and 124 are longer. Global routing already has the clock range Metal4 to Metal5 and the rule.
Via-in-pin access was not tried, because the platform's own settings leave it off and a trial
costs a full detailed route. The 8 slew misses left in B7 are the scan enable to the four clock
gates (``fanout19402``, 1.33 ns), which the gates' move to the gap lengthens, and three pins in
the M decoder at 1.01 ns. B7's hold miss of 2 ps (table SRAM ``A_DIN[27]``) stays, because its
ECO round was not kept. B7 did not go through the final database, the views or sign-off, and no
figure here is split by corner.
