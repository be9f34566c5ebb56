R1, make signoff on a clean checkout of fde8f56
===============================================

Run R1 was ``make signoff`` on a clean checkout of commit fde8f56 with an empty build folder, at the
pinned 8 threads. It took 53 minutes 51 seconds from the RTL to the verdict. The checkout had no
locked limits beside it, so ``lock`` was not applicable; the ``lock`` item passes in the project's
own folder (run C1's function checks). The stages gave::

    route: routed block at slow, setup wns 0.1281 ns, tns 0.000 ns, hold wns 0.1836 ns
    route: routed block at fast, setup wns 3.1042 ns, tns 0.000 ns, hold wns 0.0186 ns
    eco: routed 0 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 17 DRC markers
    eco: wrote 5_4_eco.odb from routed after 1 min

Sign-off gave::

    FAIL  record       14 of 17 items passed, 0 s
            fail excepted_endpoints: 14864, recorded as 14870 (within 0.02)
            fail setup_slack_ns: 0.12812, recorded as -0.35673 (within 0.143)
            fail synth_cells: 40366, recorded as 41514 (within 830)
    SIGNOFF FAIL rbd (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every check of the design passed, DRC with the extra rules (1,609 s) and LVS among them. The
``record`` check failed because ``runs/signoff.csv`` still held run B8's figures, which the plane
FIFO change (fewer cells and excepted endpoints) and the closure work (setup) had moved on purpose.

The project's own checks gave::

    check_clock_tree: pass insertion 2.388 ns (limit 3.0, slow) at u_plane_y/u_buffer1/u_sram/B_CLK
    check_clock_tree: FAIL skew 0.624 ns (limit 0.6, slow), earliest 1.764 ns at u_fetch/band\[55\]$_DFFE_PN0P_/CLK, mean 2.013 ns
    check_clock_slew: pass func slow: worst 0.287 ns at clock_delay11321066/A, 0 pins over 0.5 ns, 0 unread
    trunk_report: 2918 segments off Metal4 and Metal5, 1077 under 0.4 um wide, 0 under 0.42 um from another wire
    check_tm2: pass
    SCAN PASS: 8 chains shifted the pattern out unchanged
    FOURSTATE PASS

Every view was built and read back without a failure.

The skew miss
-------------

The five latest sinks were tile SRAM clock pins, 0.28 to 0.38 ns after the registers' mean, where the
tree aims them 0.2 ns ahead. Run B8's own check had read 0.326 ns of skew, but on the platform's
extraction; R1 is the first run whose check reads the parasitics as sign-off extracts them. The clock
path of ``u_plane_y/u_buffer1/u_sram/B_CLK`` showed the cause: the pin hangs below ``clock_y_tap6``,
which received four delay stages of its own in the balance, and the pin's own chain of six stages was
computed from the same round's arrival without them. The SRAM pins were therefore delayed twice. The
clock-tree database's own estimates already read the pin at 2.501 ns against 2.186 ns for the plane's
registers. The balance now subtracts the tap's stages from each SRAM pin's chain (run C5).

.. list-table::
   :header-rows: 1

   * - Figure (R1)
     - Value
   * - Setup WNS, slow
     - +0.128 ns
   * - Hold WNS, fast
     - +0.019 ns
   * - Insertion, slow (own check, SRAM pins included)
     - 2.388 ns
   * - Skew, slow (own check, SRAM pins included)
     - 0.624 ns, over the 0.6 ns limit
   * - Power, typical, workload
     - 103.8 mW
   * - Static IR drop
     - 0.133% (1.59 mV)
   * - Synthesized cells, placed cells
     - 40,366, 49,024
