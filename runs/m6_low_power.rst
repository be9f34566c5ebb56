M6, the low-power build routed twice around a clock skew ECO
=============================================================

Run M5 left the low-power build with a core clock tree of 3.057 ns insertion and 0.861 ns skew, a
hold miss of 3 ps, three M4.b notches and two decoder cells 75.73 um from a whole spare group. Run
M6 built it again from its sources with the changes below, at 12 threads, in a clean checkout with
run M5's block build beside it for the ``[frozen]`` table, the equivalence and the power breakdown.
The block and the grade were not built again (section What was not run).

Cause of the tree miss
----------------------

The tree stage balances on placement estimates. Comparing each group of sinks (a register tap, a
bank gate's registers or an SRAM pin) between the tree stage's estimate and the routed extraction of
run M5 gave a routed arrival 0.03 to 0.57 ns earlier, 0.206 ns on average with a spread of 0.087 ns.
The free north branch was furthest off. Its split net, a ``sg13g2_buf_8`` driving eight loads over
the trunk, was estimated at 0.53 pF and extracted at 0.31 pF, and its slower estimated edge added
another 0.25 ns in the first delay buffer below it::

    estimate   clock_split118968/X  0.532 pF  0.371 ns slew  0.601 ns   clock_delay118978/X 0.666 ns
    routed     clock_split118968/X  0.312 pF  0.237 ns slew  0.397 ns   clock_delay118978/X 0.416 ns

Estimates from the global route read the same groups just as far apart (spread 0.074 ns, 0.09 to
0.57 ns), and halving the Metal4 and Metal5 resistance for the trunk's double width made it worse,
so no estimate before routing was found that would let the tree stage balance the build.

The three M4.b markers were notches of one net: a trunk jog between neighbouring Metal4 columns,
0.48 um apart, leaves the two 0.4 um wires' ends 0.08 um apart over 0.4 um. On run M5's trunk
databases the new bridge finds exactly these three jogs on the low-power build and none on the block
or the grade.

Attempts on the routed database
-------------------------------

A skew ECO on run M5's routed database of the build was tried first, with the trunk held as the
other ECO stages hold it. It picked a window of 2.390 to 2.890 ns and shifted 17 groups (10 chain
buffers out, 65 leaf stages in) and measured 2.884 ns and 0.493 ns, but:

* the detailed router could not reach three tap inputs beside the via stacks of their held output
  nets, so stages moved to the leaf nets;
* the changed trunk nets, routed by the detailed router, put 248 segments off Metal4 and Metal5
  and 221 under 0.4 um wide (``trunk_report`` FAIL), and the timing ECO's round then added four
  Min Area markers on one of them and was not kept;
* the trunk router on the routed database left 11 of 74 nets unjoined, and taking out the trunk
  nets in their way left more unjoined in the next pass.

The stage therefore runs between two routings (plan, section Release 1.5, Flow). On run M5's data
that version's second trunk stage joined every pin in its last pass, with four leaf buffers that
now drive a stage left near a supply via column, which 7c0bc9c moves as well.

Run M6
------

Synthesis to the first routing ran at 2587959 in ``build/rbd_lp/first``. The commits up to
453a4c9 change no file that those stages read. The spare stage packed seven groups among the
design cells::

    spares: 7 groups among the design cells, farthest served cell 69.01 um from a whole group, 0 beyond 70.0 um
    spares: 73 design cells under the groups, 233 design cells moved by up to 15.00 um, 2825 trunk cells held
    trunk_route: 1484 nets, 4309 pins with a via stack, 0 pins unjoined, 1356 rip-ups
    route: routed block at slow, setup wns 0.2279 ns, tns 0.000 ns, hold wns -0.0591 ns

The skew ECO measured the first routing and shifted 18 groups::

    skew_eco: 149 groups, 0 sinks with no pin of their own, insertion 3.045 ns, skew 0.858 ns
    skew_eco: median delay of 978 chain stages 0.124 ns
    skew_eco: window 2.400 to 2.900 ns, 18 groups to shift by 23 stages, 0.000 ns left outside
    skew_eco: 9 chain buffers taken out, 126 stages added

At 7c0bc9c the second routing and the rest of the flow gave::

    trunk_route: 1601 nets, 4543 pins with a via stack, 0 pins unjoined, 1239 rip-ups
    eco: routed setup wns 0.261 ns, tns 0.000 ns, hold wns -0.034 ns, SRAM input hold -0.034 ns slow, -0.023 ns fast
    eco: round1 setup wns 0.261 ns, tns 0.000 ns, hold wns 0.037 ns, SRAM input hold 0.089 ns slow, 0.038 ns fast
    leaf_eco: pass, worst clock-pin slew 0.1231 ns, at most 0.145 ns
    check_clock_tree: pass insertion 2.901 ns (limit 3.0, slow) at u_plane_y/u_fifo/entries\[60\]$_DFF_PN0_/CLK
    check_clock_tree: pass skew 0.492 ns (limit 0.6, slow), earliest 2.409 ns at u_parser/tile_x\[5\]$_DFFE_PN0P_/CLK, mean 2.651 ns
    trunk_report: 0 segments off Metal4 and Metal5, 0 under 0.4 um wide, 0 under 0.42 um from another wire
    check_spares: farthest decoder or readout cell u_plane_k/u_decoder/_5495_ at 556.56 379.89 is 69.01 um from whole group spare_9_5, within 75 um
    check_spares: FAIL landing 16

The new stages had landed beside 16 spare cells, inside the 2.4 um and the row that the spare rules
keep free around a trunk cell. 453a4c9 keeps them clear, and the build was run again from its skew
stage in a second checkout, whose files equal to the first checkout's were given its dates, so that
make kept the stages before.

From the skew stage at 453a4c9 the build gave::

    skew_eco: 244 cells to legalize, 118 of them leaf buffers whose output is now a trunk net
    skew_eco: round 14, 0 cells near a supply via column or a spare cell
    trunk_route: 1601 nets, 4543 pins with a via stack, 0 pins unjoined, 1240 rip-ups
    route: routed block at slow, setup wns 0.2950 ns, tns 0.000 ns, hold wns -0.0410 ns
    eco: round1 setup wns 0.295 ns, tns 0.000 ns, hold wns 0.037 ns, SRAM input hold 0.098 ns slow, 0.039 ns fast
    leaf_eco: pass, worst clock-pin slew 0.1209 ns, at most 0.145 ns
    check_clock_tree: pass insertion 2.898 ns (limit 3.0, slow) at u_plane_y/u_fifo/entries\[60\]$_DFF_PN0_/CLK
    check_clock_tree: pass skew 0.493 ns (limit 0.6, slow), earliest 2.405 ns at u_parser/tile_x\[5\]$_DFFE_PN0P_/CLK, mean 2.648 ns
    check_clock_slew: pass func slow: worst 0.463 ns at clock_bank_leaf240/A, 0 pins over 0.5 ns, 0 unread
    trunk_report: 5872 segments, 18950 vias, 0 unrouted nets
    trunk_report: 0 segments off Metal4 and Metal5, 0 under 0.4 um wide, 0 under 0.42 um from another wire
    SCAN PASS: 8 chains shifted the pattern out unchanged
    FOURSTATE PASS
    check_spares: farthest decoder or readout cell u_plane_k/u_decoder/_5495_ at 556.56 379.89 is 69.01 um from whole group spare_9_5, within 75 um
    check_spares: pass

Every project check of ``make lp-checks`` passed. The layout picture is
``runs/m6_rbd_lp_route.png``, written by the flow from the final GDS.

The block and the grade
-----------------------

Neither was built again. The spare stage of this run, run on run M5's tree-stage databases of the
block and the grade, printed the farthest served cell at 70.10 um and 71.83 um, as in run M5, moved
no design cell, and wrote databases equal to run M5's in every instance's cell, place, orientation,
status and ``dont_touch`` mark. The trunk's wire writer, run on run M5's held trunk of each level,
finds a jog between neighbouring Metal4 columns on three nets of the low-power build and none on
the block or the grade. The trunk stage's start database is the global-route stage's unless a level
names another, as only the low-power build does.

Sign-off
--------

``signoff run signoff/rbd_lp.toml --record`` at e044683, at 12 parallel checks, on the build of
453a4c9::

    PASS  lock, design, size, bench (16 of 16), structure, antenna, grid, placement, parasitics,
          electrical, corners, slack (39 of 39), coverage, crossings (14 of 14), equiv (6 of 6),
          macros, exceptions, constrained, clocks (16 of 16), sdc, frozen (4 of 4), gatesim
          (24 of 24), mutants, power, routing (6 of 6), rtl, ir, lvs (11 of 11), drc (3 of 3, 4724 s)
    OPEN  goals        fail bench_tile_cycles: 635 (at most 600)
    SIGNOFF OPEN rbd_lp (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power build, run M5
     - Low-power build, run M6
   * - ``func`` setup, slow corner
     - +0.3102 ns
     - +0.2954 ns
   * - ``shift`` setup, slow corner
     - +0.758 ns
     - +1.099 ns
   * - Hold, fast corner
     - -0.0030 ns
     - +0.0335 ns
   * - Core clock insertion and skew, slow corner
     - 3.057 ns, 0.861 ns
     - 2.898 ns, 0.493 ns
   * - Clock-pin slew, typical corner
     - 122.6 ps
     - 120.9 ps
   * - Kit deck markers
     - 3 (M4.b)
     - 0
   * - Spare distance
     - 75.73 um
     - 69.01 um
   * - Power on the workload, typical corner
     - 73.68 mW
     - 74.02 mW
   * - Static drop, VSS and VDD
     - 0.161%, 0.109%
     - 0.166%, 0.110%

Sign-off's ``equiv`` against the block's synthesized netlist of run M5 (the command of ``make
lp-equiv-release``) passed 6 of 6 items. The 126 stages of the skew ECO and the other changes of
the second routing leave the power 0.34 mW above run M5's. Its ``--record`` wrote the build's rows of
``runs/signoff.csv``. The pending rows of the build's hold slack and M4.b markers were taken out
before this run, so that either would have failed had it stood.

What was not run
----------------

The block and the grade were not built again (section The block and the grade). The first
version of the build at 7c0bc9c was signed off only in part: its sign-off, stopped during the DRC
to leave the machine to the second, had passed every other check but ``slack`` and ``routing``, each
failed only on the pending row that this run removes. The skew ECO's trial on run M5's database
was stopped after its second trunk stage.
The power breakdown of the block's and the build's sign-off folders (``make power-breakdown``) was
started after the equivalence and had not ended when this record was written, so it gives no figure
here.
