L7, the low-power build signed off
==================================

Run L7 built ``rbd_lp`` at commit 3f1d5c9 from run L5's placement (the placement stages did not
change after it) through the tree, the spare groups, the power stage, routing and the ECO stage
to its hand-off views, ran every project check of the build (``make lp-checks``), and then the
sign-off command with ``--record``, with ``start_dir`` set to R8's build of ECO 2's final database
for the ``[frozen]`` table::

    SIGNOFF PASS rbd_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures, which ``--record`` wrote to ``runs/signoff.csv`` as the level's first row::

    figures: bench_tile_cycles=525 bench_start_latency=6 synth_cells=32196 die_area_um2=3.2114e+06 core_area_um2=3.129e+06 cell_area_um2=8.8075e+05 wire_length_um=2.8556e+06 power_mw=69.304 period_ns=7.142 setup_slack_ns=0.46464 hold_slack_ns=0.038988 timed_endpoints=45118 exceptions=10 excepted_endpoints=14862 max_delays_ns=7

Setup is met with +0.4646 ns in ``func`` and +4.490 ns in ``shift`` (recovery +2.070 ns and
+1.564 ns), hold with +0.0390 ns at the fast corner in both modes. The clock pins' slew at the
typical corner is 146.03 ps at most (``u_ingress/in_data[53]``), the coverage 99.8% of lines and
99.0% of branches, and the mutants 27 of 30 and 18 of 20 in control logic. The survivors are 2, 11,
102 and 107, as on ECO 2, and 12, which the patch's edits to ``rbd_request_cdc.v`` brought into the
draw: ``u_request.dma_req_addr`` never reset. That register is the request port's address, which
the DMA reads only with ``dma_req_valid``, and ``dma_req_valid`` is low until the first request
loads it, so no bench run can see it. The locked bench leaves it a survivor, within the bars.

The run is on this machine's build folder, not on a clean checkout, and the ``[frozen]`` table
read R8's ECO 2 database rather than one that the same run rebuilt. Release 1.5's ``make signoff``
on a clean checkout, which rebuilds every level, has not run yet.

Tree and power stage
--------------------

::

    cts: leaf buffers sized for 0.150 ns at the clock pins: sg13g2_buf_8 257, sg13g2_buf_4 254, sg13g2_buf_2 583, sg13g2_buf_1 171; 65 with a register over 100 um away keep the builder's size
    cts: worst bank gate output slew 0.394 ns at u_fetch/u_band_gate_high/u_cell
    cts: balance round 2, core_clk taps from 2.122 to 2.280 ns
    cts: 255 delay buffers added to balance the tree
    cts: 741 trunk nets, 1330 leaf nets
    recover_power: 2772 SRAM inputs, 783 pads ahead of them, 219 of them from the hold repair
    recover_power: before recovery setup wns 0.335 ns, tns 0.000 ns, hold wns 0.088 ns, SRAM input hold 0.283 ns slow, 0.096 ns fast
    recover_power: after recovery setup wns 0.175 ns, tns 0.000 ns, hold wns 0.088 ns, SRAM input hold 0.283 ns slow, 0.096 ns fast
    recover_power: after setup repair setup wns 0.308 ns, tns 0.000 ns, hold wns 0.088 ns, SRAM input hold 0.283 ns slow, 0.096 ns fast
    recover_power: 695 cells resized
    recover_power: after hold repair setup wns 0.308 ns, tns 0.000 ns, hold wns 0.100 ns, SRAM input hold 0.283 ns slow, 0.104 ns fast

The SRAM input hold is the same before and after the recovery at both corners, since the pads were
held (design review, row 46).

Routing and the ECO stage
-------------------------

::

    route: global route setup wns -0.045 ns, tns -0.1 ns, hold wns 0.098 ns
    trunk_route: 741 nets, 2810 pins with a via stack, 0 pins unjoined, 384 rip-ups
    route: routed block at slow, setup wns 0.4646 ns, tns 0.000 ns, hold wns 0.1572 ns
    route: routed block at fast, setup wns 3.0995 ns, tns 0.000 ns, hold wns 0.0390 ns
    eco: routed setup wns 0.465 ns, tns 0.000 ns, hold wns 0.039 ns, SRAM input hold 0.209 ns slow, 0.057 ns fast
    eco: routed 0 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 71 DRC markers

The ECO stage had nothing to repair and wrote the routed block as it was. The 71 markers are the
router's own, which sign-off's DRC does not find, as in R8.

Project checks
--------------

::

    check_clock_tree: pass insertion 2.249 ns (limit 3.0, slow) at u_plane_m/u_fifo/entries\[357\]$_DFF_PN0_/CLK
    check_clock_tree: pass skew 0.444 ns (limit 0.6, slow), earliest 1.805 ns at u_table0/u_sram/A_CLK, mean 2.077 ns
    check_clock_slew: pass func slow: worst 0.455 ns at clock_bank_leaf222/A, 0 pins over 0.5 ns, 0 unread
    check_clock_slew: pass func fast: worst 0.218 ns at clock_free_north_tap1/A, 0 pins over 0.5 ns, 0 unread
    trunk_report: 3420 segments, 11784 vias, 0 unrouted nets
    trunk_report: 0 segments off Metal4 and Metal5, 0 under 0.4 um wide, 0 under 0.42 um from another wire
    trunk_report: pass
    SCAN PASS: 8 chains shifted the pattern out unchanged
    FOURSTATE PASS
    check_spares: farthest decoder or readout cell u_plane_k/u_decoder/_3282_ at 1417.20 171.99 is 66.39 um from whole group spare_22_2, within 75 um
    check_floorplan: pass outline:utilization: outline given, core 2500.80 x 1251.18 um, scan netlist and macros fill 49.7% of it, placement density 60%
    check_floorplan: pass chains:balance: core chain lengths 929 929 929 930 929 929 929

The shift mode gives the same tree slews as ``func``. The latest sink is a gated plane FIFO
register, so each bank gate in the place of the level above its leaves keeps the gated paths
inside the tree's balance (design review, row 43). The trunk report lists the bank gates' own nets
(``u_fetch/band_high_clock`` and the others), all on Metal4 and Metal5 at double width. The
grade's leaf ECO's measure step read the final database at the typical corner at 146.0 ps at most,
on four ingress pin registers, none over 150 ps, so the tree stage met sign-off's bar without a
leaf ECO. Both four-state runs (RTL and final netlist) passed, and the spare report and the
floorplan check passed on the final database.

Equivalence with release 1.3
----------------------------

Sign-off's ``equiv`` on L7's final netlist with ``files.synth`` set to release 1.3's synthesized
netlist (``make lp-equiv-release`` with R8's ``build/eco2/flow``) passed in 20 s with no point left
in ``points.txt``::

    ports: the same port bits as the synthesised netlist
    outputs: 131 of 131 outputs proved equal to the synthesised netlist
    registers: 7189 of 7189 registers' next states proved equal to the synthesised netlist
    clocks: 7185 of 7185 registers' clocks and edges proved equal to the synthesised netlist
    resets: 7185 of 7185 registers' resets and sets proved equal to the synthesised netlist
    macros: 2772 of 2772 macro inputs proved equal to the synthesised netlist

Power
-----

Sign-off's power on the workload at the typical corner, with ``make power-breakdown`` on both
sign-off folders (R8's ``rbd_eco2`` and L7's ``rbd_lp``):

=============================  ============  ============  ==========
Figure                         Release 1.3   ``rbd_lp``    Change
=============================  ============  ============  ==========
Total                          103.650 mW    69.304 mW     -33.1%
Internal                       83.986 mW     55.655 mW     -33.7%
Switching                      19.650 mW     13.636 mW     -30.6%
Leakage                        0.014 mW      0.013 mW
Clock network                  34.612 mW     15.454 mW     -55.4%
Registers (sequential)         39.471 mW     24.905 mW     -36.9%
Logic (combinational)          7.317 mW      6.695 mW      -8.5%
SRAM macros                    22.250 mW     22.250 mW     0
Monochrome page (K alone)      46.464 mW     27.557 mW     -40.7%
=============================  ============  ============  ==========

The clock network by tree level:

======================  ==========================  ==========================
Level                   Release 1.3 (cells, mW)     ``rbd_lp`` (cells, mW)
======================  ==========================  ==========================
Root and trunk          68, 1.333                   84, 1.879
Plane gates             4, 0.033                    4, 0.049
Bank gates              0, 0                        98, 0.253
Balance delay buffers   241, 0.914                  255, 0.981
Split buffers           8, 0.203                    22, 0.413
Tree inside the taps    153, 2.793                  105, 1.652
Level above the leaves  349, 6.794                  189, 2.674
Leaf buffers            1,458, 22.541               1,312, 7.553
Clock network           2,281, 34.612               2,069, 15.454
======================  ==========================  ==========================

The leaf level gives most of the saving: its buffers are smaller, and those below the bank gates
switch only when their registers load. The root and trunk level gains the gate taps and the gate
branch buffers. The gated banks' registers drop with their clocks (R8, then L7): each plane FIFO's
606 registers from 2.91 to 0.61 mW, the ingress words from 2.288 to 0.815 mW, the parser's beat
copies from 1.331 to 0.513 mW, the request words, the tile tags and the table banks from 0.59 to
0.73 mW each to under 0.01 mW, and the band settings, which load in 29% of the cycles, from 0.586
to 0.170 mW. The SRAM power does not change, since the macros see release 1.3's accesses.

Record L1 estimated about 78 mW from the gates alone, before the smaller leaves and the data paths.
The monochrome page is the ``pages`` run's third page, K alone at 180 degrees, tiles 10 to 15,
measured between 50.31 and 67.42 us by ``signoff/rbd_lp_mono.toml`` on L7 and
``signoff/rbd_eco2_mono.toml`` on R8's build. It is a window of a short run, not a sustained
workload, and it is a figure of the project's own, not one that sign-off judges.

The static drop is 0.11% (1.37 mV) on VDD and 0.17% (2.01 mV) on VSS, against release 1.3's 0.10%
and 0.13% on the same grid. The build draws less in all, so the worst point on VSS is local. Its
place was not analysed; the groups of leaf buffers beside the bank gates are one candidate.

The layout picture is ``runs/rbd_lp_route.png``: the bank gates' groups of leaf buffers show as
small red stars of trunk in the channels and the west column.
