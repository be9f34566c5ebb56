R7, release 1.4 again: make signoff on a clean checkout of 3510c22
==================================================================

Run R7 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 3510c22, with an
empty build folder and the locked limits beside the checkout, after the changes of records G4
and S2 (the simulator fault case, the probe runs started as sign-off starts them, and the spare
report's loop and contention rules). It started at 16:42, 28 minutes into the session, and took
2 hours 41 minutes 59 seconds, with exit status 0. Releases 1.1 to 1.3 were built at the pinned 8
threads and the grade beside them at 6, as in R6. The sign-off command, version 1.6d, gave::

    SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rbd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rbd_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN rbd_150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

The grade's open items are the five rows of ``signoff/pending``, all on the simulator fault of
record G4, which sign-off's bench run showed again on the same edge::

    OPEN  bench        15 of 16 items passed, 18 s
            fail run/case=screener,phase_ns=2.5,vectors=cases,period_ns=6.666: BENCH FAIL: s_axis_tready is high while core_rst_n is low [case screener, 630934.500 ns, core cycle 94650, fab cycle 78867]
    OPEN  gatesim      22 of 24 items passed, 339 s

Release 1.4 is therefore still not signed off, and release 1.3 stays the release.

Equal to R6
-----------

The stage digests of R7's build, written by ``make digests`` after the run and compared by
``scripts/compare_digests.py``, equal the committed ones at every stage: release 1.1 from
placement to detailed routing (``runs/r3_digests/``), ECO 1's and ECO 2's final databases
(``runs/r4_digests/``, ``runs/r5_digests/``), and the grade from placement to the clock leaf ECO
(``runs/r6_digests/``)::

    compare_digests: pass
    compare_digests: pass
    compare_digests: pass
    compare_digests: pass

``--record`` wrote the same figures to ``runs/signoff.csv`` as R6 for all four levels, and every
figure of R6's record holds for R7 (grade: setup +0.1004 ns at slow, hold +0.0395 ns at fast,
power 109.55 mW with the clock at 36.0 and the SRAMs at 23.6, IR 0.171%, clock-pin slew 94.2 ps at
typical, DRC 0 and LVS clean).

Project checks
--------------

Every project check passed on the four levels (exit status 0). The spare report, with the rules
of record S2, read on each level that carries spares::

    check_spares: 0 of 51961 signal nets have more than one driver        (ECO 1)
    check_spares: 3 of 3 connected used spares reach a port or a pin of the design   (ECO 2)
    check_spares: 0 of 51964 signal nets have more than one driver        (ECO 2)
    check_spares: 0 of 52242 signal nets have more than one driver        (the grade)
    check_spares: pass                                                     (each)

The grade's project checks (``make g150-checks``, ``build/g150_checks.log``) gave the lines of
R6's record, and the probe runs now as record G4 describes::

    g150 bench: pass ...                        (12 of 12 runs at 6.666 ns, with the probe)
    g150 gates: pass screener on the synth netlist from the zeros start
    g150 gates: pass screener on the synth netlist from the ones start
    g150 gates: pass screener on the final netlist from the zeros start
    g150 gates: pass screener on the final netlist from the ones start

After R7
--------

On R7's build, ``make check-tests`` of release 1.1 (74 seconds), which R6 had not run, ``make
eco1-check-tests`` (173 seconds), ``make eco2-check-tests`` (306 seconds) and ``make
g150-check-tests`` (78 seconds) passed. The spare report's two new cases failed with their own
lines on ECO 1's database and on ECO 2's start database::

    spares case loop: 'FAIL used: spare_[0-9_]*_nand2_1 is on the used list but its output reaches only used spares that reach no port and no pin of the design (spare_[0-9_]*_inv_1)' seen
    spares case contention: 'FAIL contention: net [^ ]* has 2 drivers: ' seen

and the grade's cases as before, with the simulator fault check on its bad input::

    g150 bench case: without the probe the screener run failed as sign-off's does
    g150 gates case: without the probe the screener run failed on the synthesized netlist as sign-off's does
    g150 sim fault case: without the zero delay the check failed, as Verilator then clears the flip-flop
    g150 case: the floorplan check failed a starting utilization over the placement density
    g150 case: the grade values refused a bad period and a bound over the period

``.ci/run`` on a clean clone of 0582032 passed in 19 minutes 36 seconds, beside this run.
``--record`` wrote no changed row to ``runs/signoff.csv``.
