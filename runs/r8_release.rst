R8, release 1.4: make signoff on a clean checkout of 1e83d1e
=============================================================

Run R8 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 1e83d1e, the bench
change of record V1, with an empty build folder and the locked limits beside the checkout. It
started at 20:18, 5 minutes into the session, and took 2 hours 36 minutes 54 seconds, with exit
status 0. Releases 1.1 to 1.3 were built at the pinned 8 threads and the grade beside them at 6.
The sign-off command, version 1.6d, gave::

    SIGNOFF PASS rbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rbd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rbd_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rbd_150: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff/pending`` is empty. Release 1.4, release 1.3 unchanged plus the 150 MHz grade, is
signed off.

The function checks
-------------------

Sign-off's function checks of the four levels, with the grade's mutant survivors beside ECO 2's::

    PASS  bench        15 of 15 items passed, 14 s          (rbd)
    PASS  coverage     3 of 3 items passed, 76 s
    PASS  gatesim      22 of 22 items passed, 231 s
    PASS  mutants      2 of 2 items passed, 420 s
    PASS  bench        16 of 16 items passed, 17 s          (rbd_eco1)
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  gatesim      24 of 24 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 380 s
    PASS  bench        16 of 16 items passed, 21 s          (rbd_eco2)
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  gatesim      24 of 24 items passed, 244 s
    PASS  mutants      2 of 2 items passed, 398 s
    PASS  bench        16 of 16 items passed, 21 s          (rbd_150)
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  gatesim      24 of 24 items passed, 472 s
    PASS  mutants      2 of 2 items passed, 706 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rbd_eco2``, 7.142 ns
     - ``rbd_150``, 6.666 ns
   * - Lines covered
     - 99.802% (1,009 of 1,011)
     - 99.802% (1,009 of 1,011)
   * - Branches covered
     - 98.975% (483 of 488)
     - 98.975% (483 of 488)
   * - Mutants caught, all
     - 93.3% (28 of 30)
     - 93.3% (28 of 30)
   * - Mutants caught, control logic
     - 90% (18 of 20)
     - 90% (18 of 20)
   * - Survivors
     - 2, 11 (all); 102, 107 (control)
     - 2, 11 (all); 102, 107 (control)
   * - Tile period, start latency
     - 525, 6
     - 525, 6

The stimulus against R7
-----------------------

``scripts/compare_bench_runs.py`` compared every bench and gate-level run log of R8 with R7's (commit
3510c22, the bench before the change): on each of the four levels the bench runs and the
gate-level runs of the synthesized and the final netlist, each from sign-off's four starts. Every
comparison passed, with every other bench line equal too::

    rbd       bench 11 runs, gatesim synth 44, final 44: pass
    rbd_eco1  bench 12 runs, gatesim synth 48, final 48: pass
    rbd_eco2  bench 12 runs, gatesim synth 48, final 48: pass
    rbd_150   bench 12 runs, gatesim synth 48, final 48: pass

The grade's screener runs, which failed in R7, are compared up to that failing edge. The bench run
and the final netlist's, from each start::

    run                                                        before                 after  resets equal figures, counts other lines
    case=screener,phase_ns=2.5,vectors=cases,period_ns=6.666   FAIL at 630934.500 ns  PASS       17 yes   not compared    equal
    run                                                        before                 after  resets equal figures, counts other lines
    case=screener,phase_ns=2.5,vectors=cases,period_ns=6.666.ones FAIL at 630934.500 ns  PASS       17 yes   not compared    equal
    case=screener,phase_ns=2.5,vectors=cases,period_ns=6.666.seed1 FAIL at 630934.500 ns  PASS       17 yes   not compared    equal
    case=screener,phase_ns=2.5,vectors=cases,period_ns=6.666.seed2 FAIL at 630934.500 ns  PASS       17 yes   not compared    equal
    case=screener,phase_ns=2.5,vectors=cases,period_ns=6.666.seed3 FAIL at 630934.500 ns  PASS       17 yes   not compared    equal
    compare_bench_runs: PASS 48 runs, the reset lines, figures and closing counts equal

Equal to R7
-----------

The stage digests of R8's build, written after the run by ``make digests`` and
``scripts/stage_digest.tcl`` and compared by ``scripts/compare_digests.py``, equal the committed
ones at every stage: release 1.1 from placement to detailed routing (``runs/r3_digests/``), ECO 1's
and ECO 2's final databases (``runs/r4_digests/``, ``runs/r5_digests/``), and the grade from
placement to the clock leaf ECO (``runs/r6_digests/``). The trunk stage's pin access indexes differ
in numbering only, as the script allows. ``--record`` wrote no changed row to
``runs/signoff.csv``. The pictures of ECO 2's and the grade's routed block equal
``runs/rbd_route.png`` and ``runs/rbd_150_route.png`` byte for byte.

Every project check passed on the four levels, among them the trunk report (ECO 2: 3,722 segments
of 807 nets; the grade: 3,635 segments of 798 nets; 0 segments off Metal4 and Metal5, under 0.4 um
wide or under 0.42 um from another wire, every pin joined), the spare report (0 nets with two
drivers on ECO 1, ECO 2 and the grade; ECO 2's 3 used spares reach the design), and the floorplan and scan check
(63 of 63 on the grade). The main figures are R7's: setup +0.4864 ns (``rbd``), +0.4499 ns (ECO
levels) and +0.1004 ns (``rbd_150``) at slow; hold +0.0455, +0.0477 and +0.0395 ns at fast;
clock-pin slew at typical 123.7 ps on ECO 2 and 94.2 ps on the grade; IR 0.134% and 0.171%; power
103.65 and 109.55 mW; DRC 0 markers and LVS clean on all four.

After R8
--------

On R8's build, ``make check-tests`` (81 seconds), ``make eco1-check-tests`` (197 seconds),
``make eco2-check-tests`` (341 seconds) and ``make g150-check-tests`` (10 seconds) passed; each
check failed on its bad inputs. ``g150-check-tests`` now holds only the floorplan case and the
grade values, since the probe and simulator fault cases left with their checks.

``.ci/run`` on a clean clone of 1e83d1e, with an empty HOME, passed in 18 minutes 20 seconds
beside this run, with the grade's coverage (26 s) and mutants (204 s) now running in it.
