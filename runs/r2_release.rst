R2, release 1.0: make signoff on a clean checkout of 1c0aec2
============================================================

Run R2 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 1c0aec2, with an
empty build folder and the locked limits beside the checkout, at the pinned 8 threads. It took
58 minutes 5 seconds from the RTL to the verdict. ``--record`` wrote the run's figures to
``runs/signoff.csv``, which is committed with this record.

The stages::

    route: global route setup wns -0.053 ns, tns -0.3 ns, hold wns 0.087 ns
    route: routed block at slow, setup wns 0.4325 ns, tns 0.000 ns, hold wns 0.1923 ns
    route: routed block at fast, setup wns 3.0780 ns, tns 0.000 ns, hold wns 0.0431 ns
    eco: routed 0 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 16 DRC markers

The ECO found no miss and ran no round. Its 16 markers are ``drt::check_drc``'s own, including the
false markers at its tiles' edges that sign-off leaves out; sign-off's routing check found none.

Sign-off's verdict::

    PASS  drc          3 of 3 items passed, 1646 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_tile_cycles=525 bench_start_latency=6 synth_cells=40366 die_area_um2=3.2114e+06 core_area_um2=3.129e+06 cell_area_um2=8.484e+05 wire_length_um=3.0316e+06 power_mw=103.55 period_ns=7.142 setup_slack_ns=0.4325 hold_slack_ns=0.043081 timed_endpoints=44918 exceptions=10 excepted_endpoints=14864 max_delays_ns=7

The project's own checks::

    check_clock_tree: pass insertion 2.132 ns (limit 3.0, slow) at u_plane_y/u_fifo/entries\[476\]$_DFFE_PN0P_/CLK
    check_clock_tree: pass skew 0.385 ns (limit 0.6, slow), earliest 1.747 ns at u_fetch/band\[55\]$_DFFE_PN0P_/CLK, mean 2.007 ns
    check_clock_slew: pass func slow: worst 0.281 ns at clock_delay2320976/A, 0 pins over 0.5 ns, 0 unread
    check_clock_slew: pass shift fast: worst 0.189 ns at clock_delay2320976/A, 0 pins over 0.5 ns, 0 unread
    trunk_report: 2798 segments off Metal4 and Metal5, 1023 under 0.4 um wide, 0 under 0.42 um from another wire
    trunk_report: 0 nets with pins not joined by their wires and vias, 0 pins apart
    trunk_report: FAIL
    check_tm2: pass
    SCAN PASS: 8 chains shifted the pattern out unchanged
    FOURSTATE PASS

Every view was built from the final database and read back (LEF, netlists and GDS in OpenROAD and
KLayout, Liberty and the stand-alone SDC in OpenSTA from the views folder), with no failure. The
read-back's timing of the views equalled sign-off's: setup +0.4325 ns at slow and hold +0.0431 ns at
fast in ``func``. ``make signoff`` ended with an error because the trunk report failed, as it must.

The worst paths are in `the R2 path excerpts <r2_worst_paths.rst>`_. The worst setup path is the M
plane decoder's byte-pointer loop into the FIFO head copy, and the worst hold path is a decoder
write address into a tile SRAM's ``A_ADDR`` at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - B8
     - R1
     - R2
   * - Setup WNS, slow
     - -0.357 ns
     - +0.128 ns
     - +0.4325 ns
   * - Hold WNS, fast
     - -0.047 ns
     - +0.019 ns
     - +0.0431 ns
   * - Pins over a slew, capacitance or fanout limit
     - 44
     - 0
     - 0
   * - Insertion, skew (own check, slow)
     - 1.977 ns, 0.326 ns (platform extraction)
     - 2.388 ns, 0.624 ns
     - 2.132 ns, 0.385 ns
   * - Clock-pin slew, typical
     - met
     - 103 ps
     - 111 ps
   * - Trunk segments off Metal4 and Metal5
     - 2,547 of 5,662
     - 2,918 of 6,118
     - 2,798 of 5,971
   * - Power, typical, workload
     - 102.7 mW
     - 103.8 mW
     - 103.6 mW
   * - Static IR drop, worse rail
     - met
     - 0.133%
     - 0.133% (1.59 mV)
   * - Sign-off verdict
     - FAIL
     - FAIL (record)
     - PASS

Not checked in R2: density (DRC notes that it was not checked), glitch power (left out by the power
check), and the clock-trunk rule, which the sign-off command does not judge and the project's
report fails.
