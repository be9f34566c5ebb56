Dervock-RBD runs
================

Each row is one run of the flow or of the sign-off command that decided something. Timing is at the
slow corner (1.08 V, 125 C) with the long-life derates, ideal clocks before the clock tree, in the
``func`` mode unless the row says otherwise. A record of each run follows the table in its own file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / fab (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells, area
   * - P1
     - e215538 (RTL of 90a0c5e)
     - detailed placement
     - -6.39 / +0.48
     - -2564
     - -0.42 (no repair)
     - not routed
     - not routed
     - 38,979 synthesized, 54% of 3.04 mm2

   * - P2
     - 7a5e974
     - detailed placement
     - -2.275 / +1.242
     - -269.5
     - -0.348
     - not routed
     - not routed
     - 44,714 placed, 53.9%
   * - P3
     - 7a5e974 with timing-driven placement
     - detailed placement
     - +0.151 / +1.352
     - 0
     - -0.492
     - not routed
     - not routed
     - 42,641 placed, 52.6%
   * - P4
     - P3 with plane fences
     - stopped in global placement (GPL-0307)
     -
     -
     -
     -
     -
     -
   * - P5
     - P3 with the M plane mirrored back north
     - detailed placement, rejected
     - -3.352
     - -63.5
     -
     - not routed
     - not routed
     -
   * - P7
     - P3 with the registered FIFO head
     - detailed placement
     - +0.383 / +1.268
     - 0
     - -0.509 slow, -0.204 fast (no repair)
     - not routed
     - not routed
     - 44,641 placed, 52.6% of 3.10 mm2

   * - P8
     - a10d336
     - detailed placement, chains stitched
     - +0.347 / +1.29
     - 0
     - -0.496 (no repair)
     - not routed
     - not routed
     - placed, 52.6% at start

   * - B1
     - P1 placement, first routing stage
     - global route, stopped by the timing floor
     - -0.357 (global route)
     - -2.6
     - +0.037
     - 0
     - not routed
     - 56% of 3.04 mm2
   * - B2
     - B1 with a floor of -0.5 ns
     - stopped at detailed route (DRT-0509)
     - -0.357 (global route)
     - -2.6
     - +0.037
     - 0
     - not routed
     - 56%
   * - B3
     - B2 without the router's layer flags
     - detailed route
     - -1.280 (own extraction)
     - -20.1
     - -0.002
     - 0
     - 0 router violations, 1 antenna net
     - 1,700,998 um2, 56%
   * - B4
     - B3 in the whole chain
     - stopped in the ECO (DRT-1231)
     - -1.280
     - -20.1
     - -0.002
     - 0
     - not run
     - 56%
   * - B5
     - B4 with the ECO's wider clearing
     - sign-off (FAIL)
     - -1.940 / +0.585
     - -82.19
     - +0.028
     - 0
     - 0 DRC, 6 antenna nets, LVS pass
     - 1,703,665 um2, 56%
   * - P9
     - 71367c4
     - detailed placement, chains stitched
     - +0.363 / +0.897
     - 0
     - -0.468 (no repair)
     - not routed
     - not routed
     - 63 of 63 floorplan checks
   * - B6
     - P8 placement, stages of b050110
     - sign-off (FAIL: slack, clocks, electrical; ir not judged)
     - -0.279 / fab met
     - -0.48 (3 endpoints)
     - -0.044 fast (2 endpoints)
     - 0
     - 0 (main and extra rules), LVS pass
     - 843,754 um2 of cells on 3.129 mm2
   * - B7
     - P8 placement, leaf clusters by row
     - ECO (own extraction, no sign-off)
     - +0.370
     - 0
     - -0.002
     - 0
     - not run
     -
   * - B8
     - RTL of a10d336, stages of cfe9b51 (P9 placement)
     - sign-off
     - -0.357 / fab met
     - -0.663 (12 endpoints)
     - -0.047 fast
     - 0
     - 0 (main and extra rules), LVS pass
     - 3.129 mm2 core

   * - C1
     - 2b26f24
     - function checks, and the flow's extraction on the B8 layout
     - -0.3567 (B8 layout, as sign-off)
     - -0.663
     - -0.0466 fast
     -
     -
     -
   * - C2
     - 2b26f24
     - detailed route, sign-off timing without an ECO
     - +0.127 / fab met
     - 0
     - -0.012 fast (3 endpoints)
     - 0
     - 0 router violations
     - 1,711,251 um2, 55%
   * - C3
     - C2 placement, hold margin 0.1 ns
     - detailed route, sign-off timing without an ECO
     - +0.127 / fab met
     - 0
     - +0.038 fast
     - 0
     - 0 router violations
     - 1,721,415 um2, 55%

   * - C4
     - C3 clock tree, Metal5 capacitance fitted
     - detailed route, sign-off timing without an ECO
     - +0.124 / fab met
     - 0
     - +0.023 fast
     - 0
     - 0 router violations
     - 1,720,740 um2, 55%

   * - R1
     - fde8f56, clean checkout
     - sign-off (FAIL: record; own clock check: skew)
     - +0.128 / fab met
     - 0
     - +0.019 fast
     - 0
     - 0 (main and extra rules), LVS pass
     - 851,565 um2 of cells, 55.0%

   * - C5
     - R1 placement, SRAM clock balance fixed
     - detailed route, flow's extraction
     - +0.528 / fab met
     - 0
     - +0.042 fast
     - 0
     - not run
     -
   * - C6
     - C5 clock tree, slew margin 30% at global route
     - detailed route, flow's extraction
     - +0.353 / fab met
     - 0
     - +0.021 fast
     - 0
     - not run
     -

   * - R2
     - 1c0aec2, clean checkout, release 1.0
     - sign-off (PASS; own trunk report FAIL)
     - +0.4325 / fab met
     - 0
     - +0.0431 fast
     - 0
     - 0 (main and extra rules), LVS pass
     - 848,401 um2 of cells, 54.9%

   * - T5
     - 70f9556 on R2's placement
     - sign-off (FAIL: routing, parasitics, record; own checks pass)
     - +0.4125 / fab met
     - 0
     - +0.0421 fast
     - 0
     - 0 (main and extra rules), LVS pass
     - trunk 0 of 4,443 segments off Metal4 and Metal5
   * - R3
     - b55a32e, clean checkout, release 1.1
     - sign-off (PASS; every own check pass)
     - +0.4864 / fab met
     - 0
     - +0.0455 fast
     - 0
     - 0 (main and extra rules), LVS pass
     - 848,080 um2 of cells, 54.9%; trunk 0 of 3,722 segments off Metal4 and Metal5
   * - D1
     - b55a32e, second clean checkout
     - detailed route
     - +0.4864 (routing stage's extraction)
     - 0
     - +0.0455 fast
     - 0
     - not checked
     - every stage's database equal to R3's
   * - E2
     - D1's routed block, ECO_FORCE=1
     - one ECO round, kept
     - +0.496 (ECO measure)
     - 0
     - +0.044 fast
     - 0
     - not checked
     - 83 nets routed again around the held trunk
   * - S1
     - spare groups on a copy of R3's final database
     - spare placement, not routed
     - not timed
     -
     -
     -
     - not checked
     - 526 groups, 9,468 spare cells of 112,616 um2, 58.5% with them; farthest decoder cell 66.88 um
   * - E3
     - ECO 1 (scripts of 5848098) on R3's database
     - ECO 1 sign-off (FAIL: frozen on the spare flops, since listed; record)
     - +0.4499 / fab met
     - 0
     - +0.0477 fast
     - 0
     - 0 (main and extra rules), LVS pass
     - 960,780 um2 of cells; 36 gates added, 25 removed, 4,930 nets rerouted
   * - R4
     - e7de021, clean checkout, release 1.2
     - sign-off of rbd and rbd_eco1 (PASS both; every own check pass)
     - +0.4864 (rbd), +0.4499 (rbd_eco1) / fab met
     - 0
     - +0.0455 (rbd), +0.0477 (rbd_eco1) fast
     - 0
     - 0 on both, LVS pass on both
     - release 1.1 equal to R3 at every stage digest; ECO 1 equal to E3, 9,504 cells added
   * - E4
     - ECO 2 (the scripts of cd720d1, but for the picture window) on R4's ECO 1 database
     - ECO 2 sign-off (FAIL: frozen on the new clock sink, since listed by the spare's name; record)
     - +0.4499 / fab met
     - 0
     - +0.0477 fast
     - 0
     - 0 (main and extra rules), LVS pass
     - no cell added, removed, moved or resized; 3 spares rewired, 14 nets rerouted
   * - R5
     - 6c23509, clean checkout, release 1.3
     - sign-off of rbd, rbd_eco1 and rbd_eco2 (PASS all three; every own check pass)
     - +0.4864 (rbd), +0.4499 (rbd_eco1, rbd_eco2) / fab met
     - 0
     - +0.0455 (rbd), +0.0477 (rbd_eco1, rbd_eco2) fast
     - 0
     - 0 on all three, LVS pass on all three
     - release 1.1 equal to R3 at every stage digest, ECO 1 equal to R4, ECO 2 equal to E4; no cell added by ECO 2
   * - D2
     - b1f49a7, clean clone, releases 1.1 to 1.3 rebuilt to their final databases
     - ECO 2's final database (no sign-off)
     - not read
     - not read
     - not read
     - 0
     - not read
     - every stage digest of release 1.1 equal to R3's, ECO 1's final database equal to R4's, ECO 2's to R5's
   * - G1
     - b1f49a7 but for the spare padding, grade ``rbd_150`` at 6.666 ns
     - global route (stopped: DPL-0033 on the spares' padding)
     - not read
     - not read
     - not read
     - 0
     - not routed
     - 40,311 synthesized, 51.7% at start
   * - G2
     - b1f49a7, grade ``rbd_150`` at 6.666 ns
     - grade sign-off (FAIL: clocks on typical clock-pin slew 150.3 ps, gatesim and record; bench, coverage and mutants open as tool faults)
     - +0.1004 / fab met
     - 0
     - +0.0395 fast
     - 0
     - 0 (main and extra rules), LVS pass
     - 58,485 placed with 9,468 spares, 58.5%
   * - G3
     - fbe88e2, clock leaf ECO on G2's routed grade
     - sign-off of slack, clocks, electrical, frozen, parasitics, corners (PASS)
     - +0.1004 / fab met
     - 0
     - +0.0395 fast
     - 0
     - not run again
     - 4 clock pins moved to nearer leaves, no cell added; clock-pin slew 94.2 ps at typical
   * - R6
     - d5b7f6f, clean checkout, release 1.4
     - sign-off of rbd, rbd_eco1, rbd_eco2 (PASS all three) and rbd_150 (OPEN: bench, coverage, mutants, gatesim, all tool faults); every own check pass
     - +0.4864 (rbd), +0.4499 (ECO levels), +0.1004 (rbd_150) / fab met
     - 0
     - +0.0455 (rbd), +0.0477 (ECO levels), +0.0395 (rbd_150) fast
     - 0
     - 0 on all four, LVS pass on all four
     - releases 1.1 to 1.3 equal to R3, R4 and R5 at every digest; the grade equal to G3
   * - G4
     - 3d10193, the grade's function checks and probe runs on the build of G3
     - sign-off of lock, design, bench, coverage, mutants (OPEN on the same tool fault); the fault on a case of one flip-flop; probe runs pass
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - no change to the design
   * - S2
     - d8deafa, the spare report's loop and contention rules on R6's final databases
     - spare report on ECO 1, ECO 2 and the grade (pass); ``make spares-case`` on ECO 1 (every case failed as it must)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 0 nets with two drivers on each level; ECO 2's 3 used spares reach the design
   * - R7
     - 3510c22, clean checkout, release 1.4 again after records G4 and S2
     - sign-off of rbd, rbd_eco1, rbd_eco2 (PASS all three) and rbd_150 (OPEN: bench, coverage, mutants, gatesim, all tool faults); every own check pass
     - +0.4864 (rbd), +0.4499 (ECO levels), +0.1004 (rbd_150) / fab met
     - 0
     - +0.0455 (rbd), +0.0477 (ECO levels), +0.0395 (rbd_150) fast
     - 0
     - 0 on all four, LVS pass on all four
     - every stage digest equal to R3, R4, R5 and R6

   * - V1
     - 1e83d1e, the bench without a zero delay before a reset pin, function checks in the session's build
     - sign-off of lock, design, bench on rbd, rbd_eco1, rbd_eco2 and of lock, design, bench, coverage, mutants on rbd_150 (PASS); every run's stimulus equal to R7's
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - no change to the design
   * - R8
     - 1e83d1e, clean checkout, release 1.4
     - sign-off of rbd, rbd_eco1, rbd_eco2 and rbd_150 (PASS all four); every own check pass; every bench and gate-level run's stimulus equal to R7's
     - +0.4864 (rbd), +0.4499 (ECO levels), +0.1004 (rbd_150) / fab met
     - 0
     - +0.0455 (rbd), +0.0477 (ECO levels), +0.0395 (rbd_150) fast
     - 0
     - 0 on all four, LVS pass on all four
     - every stage digest equal to R3, R4, R5 and R6
   * - L1
     - 734b982, power breakdown of R8's sign-off of ``rbd_eco2``
     - breakdown by tree level, unit, bank and macro (PASS, 103.650 mW against sign-off's 103.650 mW)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - no change to the design
   * - L2
     - c2624e5 with the leaf sizing of 18f0c27, release 1.3's RTL without the bank gates
     - global route; placement repair buffered an SRAM read data net, fixed; the first power stage sized the SRAM input pads down
     - -0.019 at global route
     - -0.0
     - +0.100 (global route)
     - 0
     - not routed
     - 51.7% start; leaves 986 buf_2, 349 buf_1, 84 buf_4, 7 buf_8
   * - L3
     - 18f0c27, the bank gates with their leaf buffers at the clusters
     - clock tree, stopped: bank gate outputs at 0.65 to 0.88 ns, balance target 2.92 ns
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 32,196 synthesized, 49.7% start; 475 delay buffers
   * - L4
     - 18f0c27 and the leaves beside their gates
     - trunk stage, failed: 1 trunk pin unjoined in a 363-sink tap by the table macros; the recovery left +0.164 ns
     - -0.061 at global route
     - -0.1
     - +0.098 (global route)
     - 0
     - not routed
     - worst bank gate output 0.394 ns; 275 delay buffers
   * - D3
     - 18f0c27 (release 1.1), 46b7764 (grade), and 8e72c34 (both), clean clones
     - stage digests of release 1.1 and the grade (pass against R3 and R6)
     - not timed
     - not timed
     - not timed
     - as R3, R6
     - as R3, R6
     - every stage digest equal
   * - L5
     - 46b7764, gate taps on their own branch buffer, setup repaired after the recovery
     - sign-off of rbd_lp (FAIL: clocks, typical clock-pin slew 167 ps at one leaf net; record, no row yet); every own check pass
     - +0.5520 / fab met
     - 0
     - +0.0397 fast
     - 0
     - 0, LVS pass
     - 68.969 mW (release 1.3 103.65 mW); equivalent to release 1.3
   * - L6
     - 3896000, register pins over 100 um from their leaf moved to a nearer leaf of the same tap
     - clock checks, stopped: skew 0.602 ns (moved pins on a shallower leaf); typical clock-pin slew 128.7 ps
     - +0.4623 / fab met
     - 0
     - +0.0418 fast
     - 0
     - not checked
     - 51 pins moved, 137 left
   * - L7
     - 3f1d5c9, far leaves keep the builder's buffer, L5's placement
     - sign-off of rbd_lp (PASS, 30 passed, ``--record``); every own check pass; equivalent to release 1.3
     - +0.4646 / fab met
     - 0
     - +0.0390 fast
     - 0
     - 0, LVS pass
     - 69.304 mW (release 1.3 103.65 mW), monochrome page 27.557 mW
   * - M1
     - 2778709 to 9e14257, the mended RTL's function runs
     - bench, coverage and mutants; release 1.3's RTL fails the new reset and tile period cases
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - tile period 688 (release 1.3) to 518 for every code but pair-copy-C, 635
   * - M2
     - 15ba09d (RTL text), sign-off at 9e14257 and ea85dc1
     - block through sign-off; four attempts (spare stage, trunk, 59.3% utilization)
     - +0.494 / fab met (flow)
     - 0
     - +0.042 fast (flow)
     - 0
     - see record
     - 53.1% start, 107.03 mW
   * - M3
     - 15ba09d (RTL text), sign-off at 9e14257
     - grade through sign-off; spare distance and a scan chain end miss
     - +0.106 / fab met (flow)
     - 0
     - +0.063 fast (flow)
     - 0
     - see record
     - 53.1% start
   * - M4
     - 15ba09d (RTL text), sign-off at 9e14257 and ea85dc1
     - low-power build through sign-off; typical clock-pin slew and skew miss
     - +0.499 / fab met (flow)
     - 0
     - +0.005 fast (flow)
     - 0
     - see record
     - 51.0% start
   * - M5
     - 7fae1ee clean (block), fb3dfa2 (grade from its tree), fabbd1c (low-power build from its trunk)
     - make signoff of release 2.0; block and grade open only on the tile period, low-power build
       misses its tree and spare targets
     - block +0.4972, grade +0.0751, low-power +0.3102 / fab met
     - 0
     - +0.0341, +0.0165, -0.0030 (fast)
     - 0
     - 0 markers on the block and the grade, 3 (M4.b) on the low-power build
     - 53.2%, 53.2%, 51.0% start; 106.60, 113.46, 73.68 mW
   * - M6
     - 2587959 to the first routing, 453a4c9 from the skew stage on (low-power build)
     - low-power build routed twice around the clock skew ECO, through sign-off; sign-off OPEN rbd_lp, open on the tile period only; every own check pass
     - +0.2954 / fab met
     - 0
     - +0.0335 (fast)
     - 0
     - 0 markers
     - 51.0% start; 74.02 mW
   * - M7
     - 805d638 clean, all three levels
     - make signoff of release 2.0 up to 805d638; each level open on the tile period only; every
       own check pass; the low-power build's power breakdown failed on the skew ECO's stages
     - block +0.4972, grade +0.0751, low-power +0.2954 / fab met
     - 0
     - +0.0341, +0.0165, +0.0335 (fast)
     - 0
     - 0 markers on every level
     - 53.2%, 53.2%, 51.0% start; 106.60, 113.46, 74.02 mW
   * - M8
     - 766d167 (decoder of up to four runs a cycle), 2 threads
     - block through detailed placement, floorplan and scan checks and scan shift pass; bench
       tile period 543 (555 at the grade's period)
     - +0.078 / +1.276
     - 0
     - -0.574 (no hold repair at placement)
     - not routed
     - not routed
     - 53,440 synthesized, 56.2% start
   * - M9
     - f42f03e clean, all three levels
     - make signoff with the decoder of four runs a cycle, stopped: the block failed sign-off's
       typical clock-pin slew (208.31 ps), the grade's leaf ECO kept a pin at 0.2278 ns, the
       low-power build's spare stage found no room for one group
     - block routed +0.088, ECO +0.285; grade routed +0.117 / fab met
     - 0
     - +0.027, +0.034 (ECO stage)
     - 0
     - not run (block's drc stopped)
     - 56.2% start on every level
   * - M10
     - b5bc790 and ba847b4 on run M9's databases
     - leaf ECO on the block and the grade, spare rounds and an ECO without buffer removal on the
       low-power build; the block's sign-off failed on one Metal2 marker alone, the grade gave
       SIGNOFF PASS, the low-power build's views failed their read-back
     - block +0.2852, grade +0.1170 (slow, views); low-power ECO +0.186
     - 0
     - +0.0269, +0.0338 (fast); low-power +0.052 (ECO stage)
     - 0
     - block 1 marker (M2.b), grade 0
     - 56.2% start; spares 67.90, 67.21, 69.56 um
   * - M11
     - e56fcab, clean checkout
     - make signoff SIGNOFF_ARGS=--record: the block and the grade each gave SIGNOFF PASS; the
       low-power build's first trunk stage left 2 pins unjoined, so it was not built
     - block +0.2852, grade +0.1170 (slow, views)
     - 0
     - +0.0269, +0.0338 (fast)
     - 0
     - 0 markers on both
     - 72,762 and 73,687 cells placed
   * - M12
     - 9baabc2, clean checkout
     - make signoff SIGNOFF_ARGS=--record with antenna diodes at the macros: the block gave SIGNOFF
       PASS and passed every project check; the grade gave SIGNOFF PASS, but the strict antenna deck
       read one gate at 200.2; the low-power build stopped at global route (setup -0.696 ns)
     - block +0.2616, grade +0.0961 (slow, sign-off)
     - 0
     - +0.0237, +0.0439 (fast)
     - 0
     - 0 markers on both; strict antenna deck 0 and 1 gate
     - 76,216 cells placed on the block, 3,407 diodes

Records:

- `P1, first placement of the full RTL <p1_first_placement.rst>`_
- `P2 to P7, setup closure at placement <p2_placement_closure.rst>`_
- `P8, a data register for each plane <p8_plane_data_copies.rst>`_
- `B1 to B5, first pass from placement to GDS <b1_first_full_pass.rst>`_
- `P9, capture and port registers at their pins <p9_registers_at_pins.rst>`_
- `B6 and B7, leaf clusters by row and a guarded ECO <b6_leaf_clusters_and_eco_guard.rst>`_
- `B6 sign-off, the first full verdict on the stitched block <b6_signoff.rst>`_
- `B8, sign-off of the frozen RTL with the P9 placement <b8_final_signoff.rst>`_
- `C1, flow timing correlated with sign-off <c1_correlation.rst>`_
- `C2 and C3, the plane clear change and the hold margin <c2_plane_clear_and_hold_margin.rst>`_
- `E1, the incremental ECO on the B8 routed block <e1_incremental_eco.rst>`_
- `C4, Metal5 capacitance fitted to the extraction <c4_metal5_capacitance.rst>`_
- `T1 to T4, the clock trunk on Metal4 and Metal5 <t1_clock_trunk.rst>`_
- `R1, make signoff on a clean checkout of fde8f56 <r1_release_candidate.rst>`_
- `C5 and C6, the SRAM clock balance and the slew margin at global route <c5_sram_clock_balance.rst>`_
- `R2, release 1.0: make signoff on a clean checkout of 1c0aec2 <r2_release.rst>`_
- `R2, worst setup and hold paths <r2_worst_paths.rst>`_
- `T5, the clock trunk as a flow stage <t5_trunk_stage.rst>`_
- `D1, repeatability of the flow <d1_repeatability.rst>`_
- `R3, release 1.1: make signoff on a clean checkout of b55a32e <r3_release.rst>`_
- `E2, an ECO round with the trunk held <e2_held_eco.rst>`_
- `S1, spare groups on release 1.1's routed block <s1_spare_groups.rst>`_
- `E3, ECO 1 on release 1.1's database <e3_eco1.rst>`_
- `R4, release 1.2: make signoff on a clean checkout of e7de021 <r4_release.rst>`_
- `X1, endpoints under exceptions between runs <x1_excepted_endpoints.rst>`_
- `E4, ECO 2 on ECO 1's database <e4_eco2.rst>`_
- `R5, release 1.3: make signoff on a clean checkout of 6c23509 <r5_release.rst>`_
- `D2, releases 1.1 to 1.3 rebuilt after the grade's constraint variables <d2_digests.rst>`_
- `G1, the 150 MHz grade stopped at global route <g1_grade_global_route.rst>`_
- `G2, the 150 MHz grade through the whole flow <g2_grade_routed.rst>`_
- `G3, the clock leaf ECO on the routed grade <g3_leaf_eco.rst>`_
- `R6, release 1.4: make signoff on a clean checkout of d5b7f6f <r6_release.rst>`_
- `G4, the grade's bench fault on a case of its own <g4_sim_fault.rst>`_
- `S2, the spare report's loop and contention rules <s2_spare_loops.rst>`_
- `R7, release 1.4 again: make signoff on a clean checkout of 3510c22 <r7_release.rst>`_
- `V1, the bench's reset without a zero delay <v1_bench_zero_delay.rst>`_
- `R8, release 1.4: make signoff on a clean checkout of 1e83d1e <r8_release.rst>`_
- `L1, release 1.3's power by tree level, unit and bank <l1_power_breakdown.rst>`_
- `L2, leaf sizing and power recovery on release 1.3's RTL <l2_leaf_sizing.rst>`_
- `L3, bank gates with their leaf buffers at the clusters <l3_gate_slew.rst>`_
- `L4, bank gate leaves beside the gate, and a trunk pin left open <l4_trunk_pin.rst>`_
- `D3, the released levels rebuilt after the low-power build's flow changes <d3_digests.rst>`_
- `L5, the low-power build through sign-off <l5_low_power_build.rst>`_
- `L6, stray register pins moved to other leaves, and the skew over its bar <l6_stray_pins.rst>`_
- `L7, the low-power build signed off <l7_low_power_signoff.rst>`_
- `M1, release 1.3's RTL mended: resets across domains, packets held through a core reset, word steps <m1_mended_rtl.rst>`_
- `M2, the block on the mended RTL through the whole flow <m2_block.rst>`_
- `M3, the 150 MHz grade on the mended RTL <m3_grade.rst>`_
- `M4, the low-power build on the mended RTL <m4_low_power.rst>`_
- `M5, release 2.0: make signoff on a clean checkout of 7fae1ee <m5_release.rst>`_
- `M6, the low-power build routed twice around a clock skew ECO <m6_low_power.rst>`_
- `M7, release 2.0 up to 805d638: make signoff of all three levels on one commit <m7_release.rst>`_
- `M8, the decoder of up to four runs a cycle <m8_decoder.rst>`_
- `M9, release 2.0 at f42f03e: make signoff with the decoder of four runs a cycle <m9_release.rst>`_
- `M10, release 2.0 with the decoder of four runs a cycle: the grade signed off <m10_release.rst>`_
- `M11, release 2.0 at e56fcab: the block and the grade signed off in one make signoff <m11_release.rst>`_
- `M12, release 2.0 at 9baabc2: antenna diodes at the macros <m12_release.rst>`_
