R6, release 1.4: make signoff on a clean checkout of d5b7f6f
============================================================

Run R6 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit d5b7f6f, with an
empty build folder and the locked limits beside the checkout. It started at 13:02 and took
2 hours 45 minutes 51 seconds from the RTL to the last verdict, with exit status 0. It rebuilt releases 1.1 to
1.3 at the pinned 8 threads and signed each off after its own project checks, and it built the
150 MHz grade beside them at its own 6 threads, ran the grade's project checks, and signed it off
beside ECO 2 once ECO 2's final database was written. The four verdicts::

    SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rbd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rbd_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN rbd_150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
      not applicable: rebuilt, levels, faults, record

The grade's verdict is OPEN: every item that failed is one of the five rows of ``signoff/pending``,
all faults of sign-off's bench simulator at 6.666 ns (design review, row 39), and release 1.4 is
therefore not signed off. Every other check of the grade passed, among them slack, clocks,
electrical, equivalence, frozen, DRC and LVS.

Releases 1.1 to 1.3, rebuilt
----------------------------

The stage digests of R6's build, written by ``scripts/stage_digest.tcl`` after the run and compared
by ``scripts/compare_digests.py``, equal R3's at every stage of release 1.1 from placement to
detailed routing, and ECO 1's and ECO 2's final databases equal R4's and R5's in every part
(``compare_digests: pass`` three times). The routing stage of release 1.1 read the same figures as
R3 (setup +0.4864 ns at slow, hold +0.0455 ns at fast), and ``rbd``'s and ``rbd_eco1``'s sign-off
lines equal R5's.

The grade
---------

The grade's build equals runs G2 and G3 at every stage digest from placement to the clock leaf
ECO (``runs/r6_digests/`` keeps R6's), so the routed figures, the read-path table and the class
lists of records G2 and G3 hold for R6's database. Its own lines::

    floorplan: core 2500.80 x 1251.18 um, fixed at RTL freeze, 51.7% starting utilization
    spares: farthest served cell 69.65 um from a whole group
    route: global route done without overflow
    route: routed block at slow, setup wns 0.1004 ns, tns 0.000 ns, hold wns 0.1609 ns
    route: routed block at fast, setup wns 2.5405 ns, tns 0.000 ns, hold wns 0.0395 ns
    leaf_eco: 7203 clock pins, worst slew 0.1503 ns at u_parser/tile_y\[8\]$_DFFE_PN0P_/CLK, 4 over 0.135 ns
    leaf_eco: pass, worst clock-pin slew 0.0942 ns, at most 0.145 ns

Every project check of the grade passed (``make g150-checks``, ``build/g150_checks.log``)::

    check_clock_tree: pass insertion 2.160 ns (limit 3.0, slow)
    check_clock_tree: pass skew 0.393 ns (limit 0.6, slow), earliest 1.767 ns at u_table1/u_sram/A_CLK
    check_clock_slew: pass func slow: worst 0.266 ns, 0 pins over 0.5 ns
    trunk_report: pass
    check_tm2: pass
    SCAN PASS: 8 chains shifted the pattern out unchanged
    FOURSTATE PASS                              (RTL, then the final netlist)
    check_spares: pass
    g150 bench: pass ...                        (12 of 12 runs at 6.666 ns, with the probe)
    g150 gates: pass screener on the synth netlist
    g150 gates: pass screener on the final netlist

The floorplan and scan check passed 63 of 63 on the placed and on the final database, and the
hand-off views in ``build/rbd_150/back/views`` were all read back.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5, ``rbd_eco2``
     - R6, ``rbd_150``
   * - Core period, crossing and reset bound
     - 7.142 ns, 7.0 ns
     - 6.666 ns, 6.5 ns
   * - Setup slack, slow, ``func`` and ``shift``
     - +0.4499 ns, +1.963 ns
     - +0.1004 ns, +1.518 ns
   * - Hold slack, fast
     - +0.0477 ns
     - +0.0395 ns
   * - ``scr_tile_start`` into ``err_flags[3]``, slow
     - not read
     - +0.3350 ns (``grade/timing_classes.tcl`` on G3's database, sign-off's parasitics)
   * - Clock-pin slew at typical, sign-off's skew
     - 123.7 ps, 0.347 ns
     - 94.2 ps, 0.345 ns
   * - Insertion, skew with the SRAM pins (own script)
     - 2.180 ns, 0.377 ns
     - 2.160 ns, 0.393 ns
   * - Power on the workload, typical
     - 103.65 mW (clock 34.6, SRAM 22.2)
     - 109.55 mW (internal 88.9, switching 20.7, leakage 0.014; clock 36.0, SRAM 23.6)
   * - Static drop
     - 0.134%
     - 0.171% (2.05 mV)
   * - Placed cells, cell area, utilization
     - 58,217, 960,781 um2, 58.5%
     - 58,485, 962,164 um2, 58.5%
   * - Spare groups whole, farthest served cell
     - 525, 66.88 um
     - 526, 69.65 um
   * - Wire length
     - 3.133 m
     - 3.110 m
   * - DRC, LVS
     - 0, clean
     - 0, clean

After R6
--------

On R6's build, ``make eco1-check-tests``, ``make eco2-check-tests`` and ``make g150-check-tests``
passed: every case of the spare report failed with its own line, the two new ones among them, on
ECO 1's database (which ECO 2's tests also use)::

    spares case open: 'FAIL used: spare_[0-9_]*_nor2_1 is on the used list but its output reaches no port and no pin outside the unused spares (Y open)' seen
    spares case tie_touch: 'FAIL dont_touch: tie net ... in used group spare_[0-9_]* is not dont_touch' seen

and the grade's probe runs without the probe, the floorplan check on a starting utilization over
the placement density and the grade values on a bad period and bound all failed as they must::

    g150 bench case: without the probe the screener run failed as sign-off's does
    g150 gates case: without the probe the screener run failed on the synthesized netlist as sign-off's does
    g150 case: the floorplan check failed a starting utilization over the placement density
    g150 case: the grade values refused a bad period and a bound over the period

``make check-tests`` of release 1.1 was not run after R6; the scripts that it tests did not change
in this release, and ``check_floorplan.tcl``, which did, is tested by ECO 2's floorplan case above.
``--record`` wrote the grade's row to ``runs/signoff.csv``, which is committed with this record;
the other levels' rows are unchanged. ``.ci/run`` on a clean clone of 8aa790b took 18 minutes 18
seconds, beside this run.
