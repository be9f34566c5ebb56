M7, release 2.0 up to 805d638: make signoff of all three levels on one commit
==============================================================================

Run M7 was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 805d638, with an
empty build folder and the locked limits beside the checkout. It started at 04:30, a minute into
the session, and built the block, the 150 MHz grade and the low-power build side by side at their
pinned 8, 4 and 12 threads. It ended at 08:10 after 3 hours 40 minutes with status 2. Every level
was built from its sources and signed off in this one run, which no earlier run of release 2.0 did
(runs M5 and M6). The RTL is release 2.0's with the decoder of at most two runs a cycle, which record
M8 replaces.

Sign-off gave::

    SIGNOFF OPEN rbd (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN rbd_150 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN rbd_lp (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    PASS  equiv        6 of 6 items passed (low-power build against the block's synthesized netlist)

Each level is open only on ``bench_tile_cycles``: 635 core cycles on the block and the low-power
build and 649 on the grade, at the pair-copy-C code. The grade's ``crossings`` now passes 14 of 14
items. Every project check passed on each level: the clock tree and slew checks, the trunk report,
the spare report, the scan shift, the four-state simulation, the TopMetal2 spacing check and the
hand-off views' read-back.

Every figure equals the one that runs M5 and M6 gave for the same level, so the later flow commits
(the spare packing, the trunk's wire writer, the trunk stage's start database) left the block's and
the grade's results as they were. ``--record`` changed no row of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Grade
     - Low-power build
   * - ``func`` setup, slow corner
     - +0.4972 ns
     - +0.0751 ns
     - +0.2954 ns
   * - Hold, fast corner
     - +0.0341 ns
     - +0.0165 ns
     - +0.0335 ns
   * - Core clock insertion, skew
     - 2.226 ns, 0.516 ns
     - 2.167 ns, 0.421 ns
     - 2.898 ns, 0.493 ns
   * - Worst clock slew, slow corner
     - 0.325 ns
     - 0.357 ns
     - 0.463 ns
   * - Trunk segments, nets
     - 3,691, 760
     - 3,677, 754
     - 5,872, 1,601
   * - Spare groups, farthest served cell
     - 70.10 um
     - 71.83 um
     - 69.01 um
   * - Power on the workload, typical corner
     - 106.60 mW
     - 113.46 mW
     - 74.02 mW
   * - DRC
     - 0 markers (5,182 s)
     - 0 markers
     - 0 markers

The power breakdown of the block's sign-off folder passed. That of the low-power build failed::

    power_levels: no level for skew_delay2123485 (sg13g2_buf_2)
    power_levels: FAIL levels: no level fits 126 of the clock cells

The clock skew ECO names its stages ``skew_delay``, which ``scripts/power_levels.tcl`` did not
place in a level, so the check stopped as it must on a cell it cannot place, and ``make signoff``
returned its error. The script now counts them as delay stages. Run again on this run's build with
that script (``make power-breakdown POWER_SIGNOFF=build/signoff/rbd_lp``, 33 s), it passed::

    power_levels: core_clk delay       1095
    total          74.021  74.021
    power_breakdown: PASS

and ``make power-levels-case`` still fails its added buffer, as it must. The breakdown's totals:

.. list-table::
   :header-rows: 1

   * - mW
     - Block
     - Low-power build
   * - Clock network
     - 35.64
     - 19.28
   * - Registers
     - 41.84
     - 26.15
   * - Logic
     - 7.11
     - 6.58
   * - SRAM macros
     - 22.01
     - 22.01
   * - Total
     - 106.60
     - 74.02

What was not run: ``make signoff`` was not run again with the fixed script, so the single run's
status stays 2, on the breakdown alone.
