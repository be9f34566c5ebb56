V1, the bench's reset without a zero delay
==========================================

Sign-off's bench simulator, Verilator 5.046, leaves a continuous assignment stale when a task writes
its input after a zero delay (record G4). The bench's ``apply_reset`` did that for every reset of
the core alone: it waited ``#(skew)`` with a skew of 0.0 ns and then called ``assert_pin(0)``. At
6.666 ns the grade's ``screener`` run failed on it at 630,934.500 ns. Commit 1e83d1e changes the
bench so that no delay statement stands where the skew is zero, and removes the stand-ins that
record G4 describes.

The change
----------

``tb/rbd_tb.sv`` against the copy that run R7 used (commit 3510c22)::

    @@ -503,17 +503,21 @@ module rbd_tb;
         $display("bench: reset %0d asserted (fabric %0d, core %0d, %0.1f ns, skew %0.1f ns) at %0.3f ns, ready %b",
                  resets_applied, reset_fabric, reset_core, reset_length_ns, reset_skew_ns, $realtime, scr_tile_ready);
         skew = (reset_fabric && reset_core) ? reset_skew_ns : 0.0;
    +    // Wait for the skew only where it is not zero. After a zero delay, the simulator leaves a
    +    // continuous assignment of the pin that the task then drives stale until a later event.
         if (reset_fabric)
           assert_pin(1);
         if (reset_core) begin
    -      #(skew);
    +      if (skew > 0.0)
    +        #(skew);
           assert_pin(0);
         end
         #(reset_length_ns - skew);
         if (reset_fabric)
           release_pin(1);
         if (reset_core) begin
    -      #(skew);
    +      if (skew > 0.0)
    +        #(skew);
           release_pin(0);
         end
         $display("bench: reset %0d released at %0.3f ns", resets_applied, $realtime);

A zero delay has no other meaning in the language than to let the other processes of the same time
step run first, so the reset pins change at the same times as before. ECO 1's bench patch applies
to the new bench unchanged, since its hunks of ``tb/rbd_tb.sv`` lie above ``apply_reset``. ECO 2's
bench patch changes only in the context of the hunk that holds the delay before the core pin's release, and in the
line numbers of the hunks below it (each 4 lines lower)::

    @@ -43,9 +43,9 @@
      
        // Delivery monitor
        bit start_pending = 0;
    -@@ -518,6 +545,13 @@
    -     if (reset_core) begin
    -       #(skew);
    +@@ -522,6 +549,13 @@
    +       if (skew > 0.0)
    +         #(skew);
            release_pin(0);
     +
     +      // Raise a start that wakes at the first edge after the release here, between two edges, because
    @@ -57,7 +57,7 @@
          end
          $display("bench: reset %0d released at %0.3f ns", resets_applied, $realtime);
        endtask
    -@@ -834,6 +868,19 @@
    +@@ -838,6 +872,19 @@
            last_tile_x = scr_tile_x;
            last_tile_y = scr_tile_y;
            ready_before = 1'b0;
    @@ -77,7 +77,7 @@
          end else begin
            if (core_up_cycles < 1000)
              core_up_cycles++;
    -@@ -841,10 +888,25 @@
    +@@ -845,10 +892,25 @@
            // Check the sticky flags
            if ((flags_seen & ~err_flags) != 8'h0)
              fail($sformatf("err_flags %h cleared a flag of %h without a core reset", err_flags, flags_seen));
    @@ -103,7 +103,7 @@
    ...

The other line-number changes of that patch are the same shift of 4 lines, at 868, 888, 922, 994,
1253 and 1345 of the bench with ECO 1's patch. The new patch is written as ``diff -U3`` of the bench
with ECO 1's patch and the bench with both patches, the way the old one was: regenerating the old
patch that way gave the committed file byte for byte. Applied after ECO 1's patch, the new patch
gives the old ECO 2 bench with the same two edits, and ``tests/gen_vectors.py`` as before.

Other delays ahead of a write to a design input
-----------------------------------------------

Every delay statement of the bench was read, with ECO 1's and ECO 2's patches applied. Neither patch
adds one. None but the two changed ones can be zero ahead of a write to a design input:

* the half periods of both clocks: the core period must lie between 1.0 and 100.0 ns, and the
  fabric period is a constant 8.0 ns;
* ``#(phase_ns)`` in ``run_fab_clock`` is zero in the ``workload`` run, which gives no phase, but
  the first write of ``fab_clk`` follows the half period after it, not the zero delay;
* ``#(reset_length_ns - skew)``: the script is refused unless the length is at least 40.0 ns and
  the skew below the length;
* ``#0.2`` before a reset, and ``#1.0`` and ``#100.0`` around the first reset, are constants;
* the watchdog's ``#(timeout_us * 1000.0)`` is followed only by the bench's failure.

The stimulus compared
---------------------

``scripts/compare_bench_runs.py`` takes two folders of sign-off's bench run logs. For each run it
compares the bench's ``reset N asserted`` and ``reset N released`` lines, the figures
(``FIGURE tile_cycles``, ``FIGURE start_latency``, which sign-off reads as ``bench_tile_cycles`` and
``bench_start_latency``) and the closing count line, and fails on any difference, on a run that is
in one folder only, on a log without a verdict and on a run that fails after. A run that failed
before is compared up to its failing time. The last column says whether every other ``bench:``
line is equal too (up to the failing time where there is one). ``make bench-compare-case`` sees it
pass a run against itself and fail three bad copies of it (``tests/cases/bench_compare/``: a release
0.7 ns later, one more request in the closing line, no verdict).

Before is run R7's build (commit 3510c22). After is sign-off's ``lock``, ``design`` and ``bench``
checks of ``rbd``, ``rbd_eco1`` and ``rbd_eco2``, and ``make g150-function`` on the grade, run in
this session on the bench and patches of 1e83d1e, before that commit removed the five pending rows.
Release 1.1, ``rbd``, at 7.142 ns (11 runs)::

    run                                                        before                 after  resets equal figures, counts other lines
    case=core_reset,phase_ns=7.0,gap_percent=5,gap_max=3,seed=9 PASS                   PASS       10 yes   equal           equal
    case=dma_slow,phase_ns=1.2,gap_percent=20,gap_max=6,seed=3 PASS                   PASS        0 yes   equal           equal
    case=fab_reset,phase_ns=3.9,gap_percent=5,gap_max=3,seed=7 PASS                   PASS       14 yes   equal           equal
    case=format,phase_ns=0.9,gap_percent=10,gap_max=4,seed=5   PASS                   PASS      102 yes   equal           equal
    case=need_order,phase_ns=3.1                               PASS                   PASS        0 yes   equal           equal
    case=pages,phase_ns=5.3,gap_percent=3,gap_max=2,seed=11    PASS                   PASS        0 yes   equal           equal
    case=resets,phase_ns=4.7                                   PASS                   PASS       16 yes   equal           equal
    case=rotations,phase_ns=1.7                                PASS                   PASS        0 yes   equal           equal
    case=screener,phase_ns=2.5                                 PASS                   PASS        0 yes   equal           equal
    case=tables,phase_ns=6.6                                   PASS                   PASS        0 yes   equal           equal
    case=workload,figures                                      PASS                   PASS        0 yes   equal           equal
    compare_bench_runs: PASS 11 runs, the reset lines, figures and closing counts equal

Release 1.2, ``rbd_eco1``, at 7.142 ns::

    run                                                        before                 after  resets equal figures, counts other lines
    case=conceal,phase_ns=2.2,gap_percent=8,gap_max=3,seed=13,vectors=cases PASS                   PASS       18 yes   equal           equal
    case=core_reset,phase_ns=7.0,gap_percent=5,gap_max=3,seed=9,vectors=cases PASS                   PASS       10 yes   equal           equal
    case=dma_slow,phase_ns=1.2,gap_percent=20,gap_max=6,seed=3,vectors=cases PASS                   PASS        0 yes   equal           equal
    case=fab_reset,phase_ns=3.9,gap_percent=5,gap_max=3,seed=7,vectors=cases PASS                   PASS       14 yes   equal           equal
    case=format,phase_ns=0.9,gap_percent=10,gap_max=4,seed=5,vectors=cases PASS                   PASS      102 yes   equal           equal
    case=need_order,phase_ns=3.1,vectors=cases                 PASS                   PASS        0 yes   equal           equal
    case=pages,phase_ns=5.3,gap_percent=3,gap_max=2,seed=11,vectors=cases PASS                   PASS        0 yes   equal           equal
    case=resets,phase_ns=4.7,vectors=cases                     PASS                   PASS       16 yes   equal           equal
    case=rotations,phase_ns=1.7,vectors=cases                  PASS                   PASS        0 yes   equal           equal
    case=screener,phase_ns=2.5,vectors=cases                   PASS                   PASS        0 yes   equal           equal
    case=tables,phase_ns=6.6,vectors=cases                     PASS                   PASS        0 yes   equal           equal
    case=workload,figures,vectors=cases                        PASS                   PASS        0 yes   equal           equal
    compare_bench_runs: PASS 12 runs, the reset lines, figures and closing counts equal

Release 1.3, ``rbd_eco2``, at 7.142 ns::

    run                                                        before                 after  resets equal figures, counts other lines
    case=conceal,phase_ns=2.2,gap_percent=8,gap_max=3,seed=13,vectors=cases PASS                   PASS       18 yes   equal           equal
    case=core_reset,phase_ns=7.0,gap_percent=5,gap_max=3,seed=9,vectors=cases PASS                   PASS       10 yes   equal           equal
    case=dma_slow,phase_ns=1.2,gap_percent=20,gap_max=6,seed=3,vectors=cases PASS                   PASS        0 yes   equal           equal
    case=fab_reset,phase_ns=3.9,gap_percent=5,gap_max=3,seed=7,vectors=cases PASS                   PASS       14 yes   equal           equal
    case=format,phase_ns=0.9,gap_percent=10,gap_max=4,seed=5,vectors=cases PASS                   PASS      102 yes   equal           equal
    case=need_order,phase_ns=3.1,vectors=cases                 PASS                   PASS        0 yes   equal           equal
    case=pages,phase_ns=5.3,gap_percent=3,gap_max=2,seed=11,vectors=cases PASS                   PASS        0 yes   equal           equal
    case=resets,phase_ns=4.7,vectors=cases                     PASS                   PASS       16 yes   equal           equal
    case=rotations,phase_ns=1.7,vectors=cases                  PASS                   PASS        0 yes   equal           equal
    case=screener,phase_ns=2.5,vectors=cases                   PASS                   PASS       32 yes   equal           equal
    case=tables,phase_ns=6.6,vectors=cases                     PASS                   PASS        0 yes   equal           equal
    case=workload,figures,vectors=cases                        PASS                   PASS        0 yes   equal           equal
    compare_bench_runs: PASS 12 runs, the reset lines, figures and closing counts equal

The grade, ``rbd_150``, at 6.666 ns. The screener run is compared up to its failing edge in R7,
through 17 reset lines (the ninth reset's assertion is the last), and every other bench line up to
that edge is equal too::

    run                                                        before                 after  resets equal figures, counts other lines
    case=conceal,phase_ns=2.2,gap_percent=8,gap_max=3,seed=13,vectors=cases,period_ns=6.666 PASS                   PASS       18 yes   equal           equal
    case=core_reset,phase_ns=7.0,gap_percent=5,gap_max=3,seed=9,vectors=cases,period_ns=6.666 PASS                   PASS       10 yes   equal           equal
    case=dma_slow,phase_ns=1.2,gap_percent=20,gap_max=6,seed=3,vectors=cases,period_ns=6.666 PASS                   PASS        0 yes   equal           equal
    case=fab_reset,phase_ns=3.9,gap_percent=5,gap_max=3,seed=7,vectors=cases,period_ns=6.666 PASS                   PASS       14 yes   equal           equal
    case=format,phase_ns=0.9,gap_percent=10,gap_max=4,seed=5,vectors=cases,period_ns=6.666 PASS                   PASS      102 yes   equal           equal
    case=need_order,phase_ns=3.1,vectors=cases,period_ns=6.666 PASS                   PASS        0 yes   equal           equal
    case=pages,phase_ns=5.3,gap_percent=3,gap_max=2,seed=11,vectors=cases,period_ns=6.666 PASS                   PASS        0 yes   equal           equal
    case=resets,phase_ns=4.7,vectors=cases,period_ns=6.666     PASS                   PASS       16 yes   equal           equal
    case=rotations,phase_ns=1.7,vectors=cases,period_ns=6.666  PASS                   PASS        0 yes   equal           equal
    case=screener,phase_ns=2.5,vectors=cases,period_ns=6.666   FAIL at 630934.500 ns  PASS       17 yes   not compared    equal
    case=tables,phase_ns=6.6,vectors=cases,period_ns=6.666     PASS                   PASS        0 yes   equal           equal
    case=workload,figures,vectors=cases,period_ns=6.666        PASS                   PASS        0 yes   equal           equal
    compare_bench_runs: PASS 12 runs, the reset lines, figures and closing counts equal

Every run's output is the same as before, but for the grade's screener run, which now passes. The
fault therefore changed no run that passed, at either period.

Sign-off's function checks, before and after
--------------------------------------------

Before, run R7 on 3510c22::

    PASS  bench        15 of 15 items passed, 13 s          (rbd)
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  gatesim      22 of 22 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 424 s
    PASS  bench        16 of 16 items passed, 17 s          (rbd_eco1)
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  gatesim      24 of 24 items passed, 281 s
    PASS  mutants      2 of 2 items passed, 386 s
    PASS  bench        16 of 16 items passed, 20 s          (rbd_eco2)
    PASS  coverage     3 of 3 items passed, 217 s
    PASS  gatesim      24 of 24 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 402 s
    OPEN  bench        15 of 16 items passed, 18 s          (rbd_150)
            fail run/case=screener,phase_ns=2.5,vectors=cases,period_ns=6.666: BENCH FAIL: s_axis_tready is high while core_rst_n is low [case screener, 630934.500 ns, core cycle 94650, fab cycle 78867]
    OPEN  coverage     1 of 2 items passed, 18 s
    OPEN  mutants      0 of 1 items passed, 79 s
    OPEN  gatesim      22 of 24 items passed, 339 s
            fail synth/case=screener,...: fails from seed1, seed2, seed3, ones: BENCH FAIL: s_axis_tready is high while core_rst_n is low [... 630934.500 ns ...]
            fail final/case=screener,...: fails from seed1, seed2, seed3, ones: BENCH FAIL: (the same)

After, in this session on the bench of 1e83d1e::

    PASS  bench        15 of 15 items passed, 14 s          (rbd)
    PASS  bench        16 of 16 items passed, 13 s          (rbd_eco1)
    PASS  bench        16 of 16 items passed, 14 s          (rbd_eco2)
    PASS  bench        16 of 16 items passed, 26 s          (rbd_150, make g150-function)
    PASS  coverage     3 of 3 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 186 s

On the grade, coverage is 99.802% of lines (1,009 of 1,011) and 98.975% of branches (483 of 488),
and 28 of 30 mutants were caught, 18 of 20 in control logic (93.3% and 90%). The survivors are
ECO 2's of run R7, by number and line: 2 and 11 (all), 102 and 107 (control), with 14 and 23 set
aside by sign-off's rule and redrawn. The uncovered lines and branches are ECO 2's, in the parser.
Each run then noted that nothing failed under the five pending rows, which 1e83d1e removed. Run
R8 then ran every check of the four levels on a clean checkout of 1e83d1e, the gate-level runs
included, and compared every bench and gate-level run with R7's (record R8).

What left the repository
------------------------

The stand-ins of record G4 went with the rows that they stood in for: the probe bench
(``grade/bench_probe.sv``) with ``make g150-bench-probe``, ``g150-bench-probe-case``,
``g150-gates-probe`` and ``g150-gates-probe-case``, and the simulator fault check
(``scripts/sim_fault.sh``, ``make g150-sim-fault``, ``g150-sim-fault-case``) with its two cases.
They are out of ``make test``, ``make g150-checks`` and ``make g150-check-tests``. Record G4 keeps
the reduced case's text and its output.
