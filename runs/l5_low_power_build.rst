L5, the low-power build through sign-off
========================================

Run L5 built ``rbd_lp`` at commit 46b7764 from synthesis to its hand-off views, ran every project
check of the build (``make lp-checks``) and then the sign-off command, with ``start_dir`` set to
R8's build of ECO 2's final database for the ``[frozen]`` table. It is the first complete build of
the level. Every project check passed and sign-off passed 29 checks, but it failed on the clock
pins' slew at the typical corner::

    FAIL  clocks       14 of 16 items passed, 315 s
            fail slew/func/typ_1p20V_25C: 167.12 ps (at most 150), u_table1/read_data[15]$_DFF_PN0_/CLK; 6 of 7185 pins over
            fail slew/shift/typ_1p20V_25C: 167.12 ps (at most 150), u_table1/read_data[15]$_DFF_PN0_/CLK; 6 of 7185 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rbd_lp: run once with --record, and commit it
    figures: bench_tile_cycles=525 bench_start_latency=6 synth_cells=32196 die_area_um2=3.2114e+06 core_area_um2=3.129e+06 cell_area_um2=8.8085e+05 wire_length_um=2.8557e+06 power_mw=68.969 period_ns=7.142 setup_slack_ns=0.55204 hold_slack_ns=0.03964 timed_endpoints=45119 exceptions=10 excepted_endpoints=14864 max_delays_ns=7
    SIGNOFF FAIL rbd_lp (not signed off): 29 passed; failed: clocks, record; not applicable: rebuilt, levels, faults

The record item only asks for the level's first row in ``runs/signoff.csv``, which a run with
``--record`` writes (run L6).

Cause and fix
-------------

The six pins over the bar share one leaf net of the ungated north branch. Its ``sg13g2_buf_4``
stands south of the table macro ``u_table1`` and drives five registers beside it and
``u_table1/read_data[15]``, in the channel north of the macro, 256 um away around it. The tree
builder gave that register to the cluster, and the placement estimate, which does not see the
macro, read the net inside 0.15 ns at the slow corner, so the leaf sizing kept the buffer small.
The grade has the same kind of pin, which its clock leaf ECO moves after routing (record G3). Here
the tree stage moves it instead: under the build's leaf variable, every register pin over 100 um
from its leaf buffer joins the nearest leaf buffer of the same tap that has room and is at most
half as far (commit 3896000). The block's tree does not change.

The project's typical-corner measurement of the final database, the grade's leaf ECO's measure
step run alone, read the same::

    leaf_eco: 7203 clock pins, worst slew 0.1671 ns at u_table1/read_data\[15\]$_DFF_PN0_/CLK, 6 over 0.135 ns

Figures
-------

The tree:

    cts: leaf buffers sized for 0.150 ns at the clock pins: sg13g2_buf_8 269, sg13g2_buf_4 291, sg13g2_buf_2 595, sg13g2_buf_1 175
    cts: worst bank gate output slew 0.394 ns at u_fetch/u_band_gate_high/u_cell
    cts: balance round 2, core_clk taps from 2.138 to 2.319 ns
    cts: 272 delay buffers added to balance the tree
    cts: 758 trunk nets, 1330 leaf nets

The power stage held the SRAM input pads and left their hold as it was, and the setup repair
brought the margin back::

    recover_power: 2772 SRAM inputs, 785 pads ahead of them, 216 of them from the hold repair
    recover_power: before recovery setup wns 0.333 ns, tns 0.000 ns, hold wns 0.090 ns, SRAM input hold 0.272 ns slow, 0.092 ns fast
    recover_power: after recovery setup wns 0.170 ns, tns 0.000 ns, hold wns 0.090 ns, SRAM input hold 0.272 ns slow, 0.092 ns fast
    recover_power: after setup repair setup wns 0.302 ns, tns 0.000 ns, hold wns 0.090 ns, SRAM input hold 0.272 ns slow, 0.092 ns fast
    recover_power: 699 cells resized
    recover_power: after hold repair setup wns 0.302 ns, tns 0.000 ns, hold wns 0.100 ns, SRAM input hold 0.272 ns slow, 0.102 ns fast

Routing and the ECO stage::

    route: global route setup wns -0.041 ns, tns -0.1 ns, hold wns 0.099 ns
    trunk: global route around the held trunk done without overflow
    route: routed block at slow, setup wns 0.5520 ns, tns 0.000 ns, hold wns 0.1652 ns
    route: routed block at fast, setup wns 3.0773 ns, tns 0.000 ns, hold wns 0.0397 ns
    eco: routed 0 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 79 DRC markers

The clock checks on the final database::

    check_clock_tree: pass insertion 2.299 ns (limit 3.0, slow) at u_plane_y/u_fifo/entries\[62\]$_DFF_PN0_/CLK
    check_clock_tree: pass skew 0.482 ns (limit 0.6, slow), earliest 1.817 ns at u_request/g_word\[0\].word\[1\]$_DFF_PN0_/CLK, mean 2.104 ns
    check_clock_slew: pass func slow: worst 0.455 ns at clock_bank_leaf222/A, 0 pins over 0.5 ns, 0 unread
    check_clock_slew: pass func fast: worst 0.207 ns at clock_bank_leaf222/A, 0 pins over 0.5 ns, 0 unread

The worst tree pin is a leaf buffer's input on a bank gate's output net. The earliest and the
latest sinks are both gated registers.

Equivalence with release 1.3
----------------------------

Sign-off's ``equiv`` on L5's final netlist with ``files.synth`` set to release 1.3's synthesized
netlist (R8's ``build/eco2/flow/1_synth.v``) passed in 19 s::

    ports: the same port bits as the synthesised netlist
    outputs: 131 of 131 outputs proved equal to the synthesised netlist
    registers: 7189 of 7189 registers' next states proved equal to the synthesised netlist
    clocks: 7185 of 7185 registers' clocks and edges proved equal to the synthesised netlist
    resets: 7185 of 7185 registers' resets and sets proved equal to the synthesised netlist
    macros: 2772 of 2772 macro inputs proved equal to the synthesised netlist

``points.txt`` lists no unproved point.

Power
-----

Sign-off's power on the workload is 68.969 mW against release 1.3's 103.65 mW, 33.5% less, under
the build's goal of 88 mW. A monochrome page, measured by the ``pages`` run's third page (K alone,
tiles 10 to 15, 50.31 to 67.42 us) through ``signoff/rbd_lp_mono.toml`` and
``signoff/rbd_eco2_mono.toml``, reads 27.298 mW on L5 and 46.464 mW on R8's release 1.3. Run L6
gives the breakdown of the final build.
