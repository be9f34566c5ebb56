M4, the low-power build on the mended RTL
=========================================

Run M4 built ``rbd_lp`` from the mended RTL with the bank gate patch through the whole flow at
7.142 ns, at its pinned 6 threads, in this machine's build folder, with the tree's split at the table
macros (``RBD_TABLE_SPLIT=1``) and the leaf sizing at 0.15 ns. Its ``[frozen]`` table reads run M2's
final database of the block.

The first attempt stopped at the tree stage, whose search for a clear place beside the supply via
columns found none in the row of ``clock_free_north_tap4``::

    cts: no clear place for clock_free_north_tap4 within 100 sites
    Error: cts.tcl, 704 cts: 1 trunk cells have a pin within 1 um of a supply via column

The stage now looks in the four rows above and below for such a cell only (ba8afac)::

    cts: clock_free_north_tap4 moved 2 rows and -17.76 um to a clear place
    cts: leaf buffers sized for 0.150 ns at the clock pins: sg13g2_buf_8 218, sg13g2_buf_4 285, sg13g2_buf_2 712, sg13g2_buf_1 89; 39 with a register over 100 um away keep the builder's size
    cts: balance round 2, core_clk taps from 2.354 to 2.577 ns
    recover_power: after hold repair setup wns 0.304 ns, tns 0.000 ns, hold wns 0.100 ns, SRAM input hold 0.314 ns slow, 0.100 ns fast
    spares: pass 3, 106 groups beside design cells, farthest served cell 73.50 um from a whole group, 2 beyond 70.0 um
    trunk_route: 912 nets, 3167 pins with a via stack, 0 pins unjoined, 263 rip-ups
    route: routed block at slow, setup wns 0.4987 ns, tns 0.000 ns, hold wns 0.0912 ns
    route: routed block at fast, setup wns 2.9713 ns, tns 0.000 ns, hold wns -0.0044 ns
    eco: round1 setup wns 0.499 ns, tns 0.000 ns, hold wns 0.005 ns, SRAM input hold 0.196 ns slow, 0.035 ns fast

The project's checks on the final database::

    check_clock_tree: pass insertion 2.650 ns (limit 3.0, slow) at u_fetch/out_x\[2\]$_DFFE_PN0P_/CLK
    check_clock_tree: FAIL skew 0.666 ns (limit 0.6, slow), earliest 1.984 ns at u_request/g_word\[0\].word\[24\]$_DFF_P_/CLK, mean 2.354 ns
    check_clock_slew: pass func slow: worst 0.450 ns at clock_bank_leaf223/A, 0 pins over 0.5 ns, 0 unread
    trunk_report: 3968 segments, 13231 vias, 0 unrouted nets
    SCAN PASS: 8 chains shifted the pattern out unchanged
    FOURSTATE PASS
    check_spares: farthest decoder or readout cell u_plane_k/u_decoder/_5375_ at 416.88 342.09 is 73.50 um from whole group spare_6_4, within 75 um

Sign-off
--------

The full run, ``signoff run signoff/rbd_lp.toml --record``, read the bench of 41aa6d6 in the
build's source copy::

    PASS  size, structure, antenna, placement, grid, parasitics, electrical, equiv, corners,
          slack (39 of 39), exceptions, frozen (4 of 4), constrained, sdc, macros, routing, rtl, lvs
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 272.82 ps (at most 150), u_fetch/out_x[2]$_DFFE_PN0P_/CLK; 5 of 7591 pins over
            fail slew/shift/typ_1p20V_25C: 272.82 ps (at most 150), u_fetch/out_x[2]$_DFFE_PN0P_/CLK; 5 of 7591 pins over
    FAIL  crossings    13 of 14 items passed (u_ingress.read_binary[3] not listed)
    OPEN  bench, coverage, mutants; ERROR power, ir; FAIL gatesim (the workload run on the tile period)

With the crossing entry of ea85dc1, ``--only crossings`` passed 14 of 14, and with the source copy's
bench renewed to 9e14257, ``--only bench,coverage,mutants,gatesim,power,ir,goals --record`` passed
every check but the goal on ``bench_tile_cycles`` (635)::

    figures: bench_tile_cycles=635 bench_start_latency=6 power_mw=71.282

Sign-off's worst slacks: ``func`` setup +0.4986 ns, ``shift`` +0.613 ns, hold +0.0054 ns at the fast
corner. The power is 71.28 mW on the workload, under the build's goal of 88 mW (69.30 mW on release
1.3's RTL, run L7), static IR drop 0.15% on both rails, mutants 26 of 30 and 19 of 20 in control
logic, coverage 99.82% of lines and 99.23% of branches. ``make lp-equiv-release`` passed: sign-off's
``equiv`` proves the build's final netlist against the block's synthesized netlist of run M2 (6 of 6
items).

The full run's DRC (the kit's deck and the extra rules) passed after 5745 s, against about 28
minutes in run R8 on a less loaded machine, and the run ended::

    PASS  drc          3 of 3 items passed, 5745 s
    figures: synth_cells=34782 die_area_um2=3.2114e+06 core_area_um2=3.129e+06 cell_area_um2=9.3398e+05 wire_length_um=3.0351e+06 period_ns=7.142 setup_slack_ns=0.49863 hold_slack_ns=0.005399 timed_endpoints=46060 exceptions=10 excepted_endpoints=14180 max_delays_ns=7
    SIGNOFF FAIL rbd_lp (not signed off): 21 passed; failed: gatesim, crossings, power, ir, clocks, goals; open: bench, coverage, mutants; not applicable: rebuilt, levels, faults, record

Its failures are those that the crossing entry and the reruns above answered, and the goal on
``bench_tile_cycles``, which had no figure in that run. Its ``--record`` wrote the level's rows of
``runs/signoff.csv`` from this run's figures; ``bench_tile_cycles`` and ``power_mw`` are the reruns'
above and are not in the file.

Two misses stand in ``signoff/pending``, both at ``u_fetch/out_x[2]``, the latest sink: sign-off's
typical clock-pin slew of 272.82 ps (5 of 7,591 pins over 150 ps), and a skew of 0.666 ns between
it and the request FIFO's words, which their bank gates now clock from one strobe register each and
which come earliest. The grade's clock leaf ECO, which moves pins over 135 ps to a nearer leaf of
their own tap, is the next step for the first; it was not run on this build.

The layout was built from the RTL text of 15ba09d, as in run M2, and the source copy's bench was
renewed to 9e14257's before sign-off.

The layout picture is ``runs/m4_rbd_lp_route.png``, written by the flow from the final GDS.
