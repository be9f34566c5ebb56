R3, release 1.1: make signoff on a clean checkout of b55a32e
============================================================

Run R3 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit b55a32e, with an
empty build folder and the locked limits beside the checkout, at the pinned 8 threads. It started at
22:57 and took 53 minutes 43 seconds from the RTL to the verdict, with exit status 0. ``--record``
wrote the run's figures to ``runs/signoff.csv``, which is committed with this record. A second clean
checkout of b55a32e, built at the same time through ``make route``, gave the same database at every
stage (run D1).

The stages::

    cts: 367 of 2286 trunk cells had a pin within 1 um of the 68 supply via columns, 367 moved by up to 31.68 um, 0 left
    route: global route setup wns 0.005 ns, tns 0.0 ns, hold wns 0.100 ns
    trunk_route: 807 nets, 3093 pins with a via stack, 0 pins unjoined, 126 rip-ups
    trunk_route: worst Metal4 antenna ratio without the driver 149.6 (limit 150), on core_clk
    trunk: global route around the held trunk done without overflow
    trunk: global route setup wns -0.044 ns, tns -0.1 ns, hold wns -0.028 ns
    trunk_route: 2286 cells unlocked, 0 of them moved while held
    route: routed block at slow, setup wns 0.4864 ns, tns 0.000 ns, hold wns 0.2205 ns
    route: routed block at fast, setup wns 3.1148 ns, tns 0.000 ns, hold wns 0.0455 ns
    eco: routed setup wns 0.486 ns, tns 0.000 ns, hold wns 0.045 ns, SRAM input hold 0.220 ns slow, 0.045 ns fast
    eco: routed 0 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 44 DRC markers

The trunk stage's timing line reads the held trunk nets without wire parasitics (see
``t5_trunk_stage.rst``). The ECO found no miss and ran no round. Its 44 markers are
``drt::check_drc``'s own: Metal4 spacing between via enclosures of one trunk net that the net's own
0.4 um wire covers; sign-off's routing check and DRC found none.

Sign-off's verdict::

    signoff 1.6d: rbd (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        15 of 15 items passed, 16 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  crossings    14 of 14 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  parasitics   3 of 3 items passed, 80 s
    PASS  electrical   19 of 19 items passed, 82 s
    PASS  slack        39 of 39 items passed, 84 s
    PASS  corners      12 of 12 items passed, 86 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  macros       11 of 11 items passed, 136 s
    PASS  clocks       16 of 16 items passed, 158 s
    PASS  exceptions   3 of 3 items passed, 158 s
    PASS  constrained  19 of 19 items passed, 158 s
    PASS  sdc          23 of 23 items passed, 159 s
    PASS  routing      6 of 6 items passed, 213 s
    PASS  gatesim      22 of 22 items passed, 219 s
    PASS  power        4 of 4 items passed, 231 s
    PASS  rtl          6 of 6 items passed, 353 s
    PASS  ir           2 of 2 items passed, 376 s
    PASS  lvs          11 of 11 items passed, 425 s
    PASS  mutants      2 of 2 items passed, 427 s
    PASS  drc          3 of 3 items passed, 1670 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=525 bench_start_latency=6 synth_cells=40366 die_area_um2=3.2114e+06 core_area_um2=3.129e+06 cell_area_um2=8.4808e+05 wire_length_um=3.0159e+06 power_mw=103.56 period_ns=7.142 setup_slack_ns=0.48639 hold_slack_ns=0.045478 timed_endpoints=44924 exceptions=10 excepted_endpoints=14876 max_delays_ns=7
    SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote the figures instead of comparing them.

The worst paths, from sign-off's slack items::

    setup/func/slow_1p08V_125C 0.48639 ns, u_plane_m/u_decoder/read_offset[2]$_DFFE_PN0P_/Q to u_plane_m/u_fifo/head_entry[10]$_DFFE_PN0P_/D
    setup/shift/slow_1p08V_125C 4.3643 ns, fab_rst_n to ANTENNA_21/A
    hold/func/slow_1p08V_125C 0.22049 ns, u_plane_c/u_decoder/write_pair[13]$_DFFE_PN0N_/Q to u_plane_c/u_buffer1/u_sram/A_DIN[29]
    hold/func/fast_1p32V_m40C 0.045497 ns, u_parser/table_data[16]$_DFFE_PN0P_/Q to u_table1/u_sram/A_DIN[16]
    clocks slew/func/typ_1p20V_25C 123.75 ps (at most 150), u_parser/beat_data[117]$_DFFE_PN0P_/CLK; 0 of 7184 pins over
    ir drop/VSS 0.13433 % (at most 2), 1.61 mV; drop/VDD 0.101 %, 1.21 mV

The setup path starts and ends at the same registers as R2's (``r2_worst_paths.rst``), with 54 ps
more slack. The worst hold path is now into the table SRAM's data input; R2's ran into a tile SRAM
of the C plane, at 2 ps less slack.

The project's own checks, each passing::

    check_clock_tree: pass insertion 2.177 ns (limit 3.0, slow) at u_fab_clear/later\[0\]$_DFF_PN0_/CLK
    check_clock_tree: pass skew 0.376 ns (limit 0.6, slow), earliest 1.801 ns at u_fetch/band\[55\]$_DFFE_PN0P_/CLK, mean 2.040 ns
    check_clock_tree: pass insertion 0.967 ns (limit 3.0, report only, fast) at u_plane_m/u_decoder/format_error$_DFF_PN0_/CLK
    check_clock_tree: pass skew 0.157 ns (limit 0.6, report only, fast), earliest 0.810 ns at u_plane_m/u_buffer1/u_sram/A_CLK, mean 0.903 ns
    check_clock_slew: pass func slow: worst 0.305 ns at clock_delay2320976/A, 0 pins over 0.5 ns, 0 unread
    check_clock_slew: pass shift slow: worst 0.305 ns at clock_delay2320976/A, 0 pins over 0.5 ns, 0 unread
    check_clock_slew: pass func fast: worst 0.205 ns at clock_delay2320976/A, 0 pins over 0.5 ns, 0 unread
    check_clock_slew: pass shift fast: worst 0.205 ns at clock_delay2320976/A, 0 pins over 0.5 ns, 0 unread
    trunk_report: 35655 um of trunk on Metal4
    trunk_report: 45998 um of trunk on Metal5
    trunk_report: 3722 segments, 12942 vias, 0 unrouted nets
    trunk_report: 0 segments off Metal4 and Metal5, 0 under 0.4 um wide, 0 under 0.42 um from another wire
    trunk_report: 0 nets with pins not joined by their wires and vias, 0 pins apart
    trunk_report: pass
    check_tm2: pass
    SCAN PASS: 8 chains shifted the pattern out unchanged
    FOURSTATE PASS

Every view was built from the final database and read back (LEF, both netlists and the GDS in
OpenROAD and KLayout, both Liberty files and the stand-alone SDC of both modes at both corners in
OpenSTA from the views folder), and every reader passed: 231 LEF pins, 48,747 cells and 173,185 pin
connections equal to the layout's, 301 GDS pin shapes and 231 labels, 139 of 139 outputs with a
clock-to-output arc at each corner, and the four SDC files' setup and hold figures within 0.5 ps of
the project's constraints. The layout picture ``rbd_route.png`` was drawn from this run's final
GDS and trunk report.

``make check-tests`` is not part of ``make signoff``. It was run after R3 on R3's build, with commit
7238ea6, which adds the trunk-hold case: the clock-tree and clock-slew checks failed on the placed
database, the trunk report on its bad-input case (an open pin and a segment off layer), the trunk
release on a trunk cell moved while held, the TopMetal2 check on its case, and the view read-back
failed each of the 17 items that the views case breaks, all as they must (exit status 0).

Against release 1.0 (run R2)
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - Trunk segments off Metal4 and Metal5
     - 2,798 of 5,971
     - 0 of 3,722
   * - At single width, under double spacing
     - 1,023, 0
     - 0, 0
   * - Unjoined trunk pins, antenna nets
     - 0, 0
     - 0, 0
   * - Setup WNS, ``func``, slow
     - +0.4325 ns
     - +0.4864 ns
   * - Hold WNS, fast
     - +0.0431 ns
     - +0.0455 ns
   * - Hold WNS, slow
     - +0.192 ns
     - +0.220 ns
   * - Insertion, skew (own check, slow)
     - 2.132 ns, 0.385 ns
     - 2.177 ns, 0.376 ns
   * - Clock slew at every tree pin, slow
     - 0.281 ns
     - 0.305 ns
   * - Clock-pin slew, typical (sign-off)
     - 111 ps
     - 124 ps
   * - Sign-off clock skew (``clock_skew_ns``)
     - 0.353 ns
     - 0.346 ns
   * - Port-register skew, ``core_clk``, slow
     - 0.078 ns
     - 0.110 ns
   * - Slew, capacitance, fanout misses
     - 0
     - 0
   * - IR drop, VSS and VDD
     - 0.133%, 0.107%
     - 0.134%, 0.101%
   * - Power, typical, workload
     - 103.6 mW
     - 103.6 mW
   * - Cell area
     - 848,401 um2
     - 848,080 um2
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

R3 is no worse than R2 in any class of the specification; the clock slews and the port-register skew
rose and stay well inside their limits (0.5 ns, 150 ps and 0.5 ns).
