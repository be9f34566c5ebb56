M8, the decoder of up to four runs a cycle
==========================================

The bench's pair copy C code came every 635 core cycles on release 2.0's decoder up to commit
805d638, over the specification's 600 (design review, row 65). Plane C's 2-sample copy runs put two
runs in every word, and a word step took at most the current run and one more, so C decoded them a
pair a cycle after waiting for the first-quarter heads of M, Y and K on the stream. Run M8 replaced
the word step with a walk of up to four runs a cycle, tried it at RTL and through the block's
placement, and had the plan reviewed twice. No level was routed with it (section What was not run).

Four runs from a window of four bytes
-------------------------------------

The first version walked up to four runs in the decoder's four window bytes. The bench then gave 518
cycles on every code it held. Codes written for the new step showed what was left: a word whose runs
need five bytes or more still took two pair steps, and three planes whose codes hold long runs of
such words behind one another's bytes in the order by need waited on the stream in turn::

    four-byte window:  held-five-byte-C 596, chained-five-byte 666 core cycles   (675 at 6.666 ns)
    805d638 decoder:   pair-copy-C 635, literal-copy-C 588, held-five-byte-C 596, chained-five-byte 666

The review of this version (design review, rows 66 to 70) found that the plan's word step did not
say that an overlong header at byte 0 near the tile's end stops it, that the timing evidence came
from a synthesis of the decoder alone, and that the table lacked the slowest codes.

Eight-byte window
-----------------

Four samples need at most eight bytes (four 1-sample literals), so the window was widened to eight
bytes and the store's rotated view to 16. Every word before sample 960 can then take one step. The second
review (rows 72 to 75) found no 2:1 code over 600 cycles with a cycle model of the plan's rules,
whose worst code decoded in 464 cycles (480 at 6.666 ns). It found that the store's take rule, which
reads the count at the start of the cycle, can hold runs of seven- or eight-byte words to two
cycles a word, and that the plan gave no outcome for a reserved header that only a word step reads.
The RTL already ends the walk there. Both are now in the plan and in the bench's ``format`` run and
``workload`` codes.

``bench_tile_cycles`` by code, ``signoff run --only design,bench`` on the RTL of 766d167::

    block 7.142 ns: random 518, first-quarter 518, short-copy 518, offset-copy 518, pair-copy 518,
                    offset-pair-copy 518, pair-copy-C 518, five-byte-C 518, literal-copy-C 518,
                    held-five-byte-C 541, chained-five-byte 543, paired-repeat-C 518,
                    staggered-dense 518, staggered-dense-even 518
    grade 6.666 ns: the same, but held-five-byte-C 555 and chained-five-byte 552

The decode-paced tiles at the end of the ``need_order`` run came 295.9 cycles after their record's
first beat against a bound of 320 (copy-literal-C) and 281.1 to 289.0 against 304 (the walk tiles),
and the same at 6.666 ns. A copy of the RTL with ``g_walk[6].is_literal`` forced to 0, the survivor
of the first function checks, failed the run::

    BENCH FAIL: decode_cycles: copy-literal-C tile 26 took 534.9 core cycles from its record's first beat to its offer, over the bound of 320 (word-step time 272 and 48)

Five other walk wires forced in the same way each failed a walk tile at about 320 cycles.
``make function`` at 766d167 then gave::

    PASS  bench        16 of 16 items passed
    PASS  coverage     99.829 % of lines, 98.925 % of branches
    PASS  mutants      90 % (at least 85), 27 of 30 caught; 100 % (at least 70), 20 of 20 caught
            survivors 2, 9, 10 (plan, section Mutant survivors)

.. list-table::
   :header-rows: 1

   * - Figure
     - Decoder of 805d638
     - Four runs, four-byte window
     - Four runs, eight-byte window
   * - ``bench_tile_cycles``, block
     - 666 (chained five-byte)
     - 666 (chained five-byte)
     - 543 (chained five-byte)
   * - ``bench_tile_cycles``, grade
     - 649 on pair copy C; the five-byte codes not run
     - 675 (chained five-byte)
     - 555 (held five-byte C)
   * - Decoder area in synthesis, um² each
     - 48,400 to 48,700
     - 52,700 to 54,000
     - 71,600 to 73,000
   * - Block in synthesis, um² and cells
     - 1,554,108 and 42,785
     - 1,571,796 and 44,941
     - 1,647,765 and 53,440
   * - Starting utilization on the frozen outline
     - 53.2%
     - 53.8%
     - 56.2%

Registering the length compares of the bytes ahead beside the window, to take them off the walk's
path, added 9,000 um² a decoder and gave +0.10 ns at placement, against +0.118 ns without it, so it
was not kept. Checking in each entry that the bytes up to its end are held, in place of one compare
after the chain, was kept; its placement gave +0.08 ns, within the spread of these runs.

Placement
---------

The first placement of the walk stopped in the global placement stage::

    Error: global_place.tcl, 157 global_place: u_plane_c/u_buffer0/u_sram/A_DOUT[15] does not feed one register D pin alone

The timing-driven placement keeps its repairs, and it had buffered that read data net, which the
stage marked dont-touch only after the placement. The stage now marks the read data nets before it.

The block was built through detailed placement with the eight-byte window (``make flow-ci`` at 2
threads, which also passed its 63 floorplan and scan checks and the scan shift). The worst core-clock
paths end at the decoders' window registers, with ideal clocks at the slow corner::

    u_plane_m/u_decoder/window[7]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.57    6.49    0.08 (MET)
    u_plane_m/u_decoder/window[23]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.56    6.47    0.09 (MET)
    Design area 1796680 um^2 57% utilization.

The flow's own report names the worst path from ``u_plane_m/u_decoder/byte_count[3]`` to
``window[7]`` at +0.078 ns, with the fabric clock at +1.276 ns. The path runs from the window bytes
and the byte count through the walk's chain and the byte count's fan-out into the
window shift. The grade's placement of run M5, with the decoder of at most two runs a cycle, had its
worst path on the same registers at +0.17 ns at 6.666 ns, so this decoder's loop is about 0.5 ns
longer at placement.

What was not run
----------------

No level was routed, extracted or signed off with this decoder. The grade and the low-power build
were not placed with it, so the grade's timing at 6.666 ns, where the loop has 5.7 ns, is open.
The placements above ran at 2 threads, not at the flow's pinned 8, so their figures are not the
release run's. The bench's figures come from sign-off's own bench check; gate-level runs, power and
the flow's later stages were not run.
