L1, release 1.3's power by tree level, unit and bank
====================================================

The low-power build starts from a breakdown of release 1.3's signed-off power. Commit 734b982
adds the project's own breakdown: ``scripts/power_levels.tcl`` walks ``core_clk`` and ``fab_clk``
in the final database and gives every clock cell its tree level, and
``scripts/power_breakdown.py`` shares out sign-off's ``power/instances.tsv`` by level, unit, bank
and macro, measures each register's load rate from sign-off's activity, and fails unless the
instances add up to sign-off's ``power_mw`` within 0.5%. Every figure below is from R8's sign-off
of ``rbd_eco2`` (typical corner, sustained workload, all four planes enabled), read by
``make power-breakdown`` at commit 734b982 with ``POWER_SIGNOFF`` set to that sign-off folder::

    power_levels: core_clk has 2100 clock cells and 6522 sinks
    power_levels: fab_clk has 181 clock cells and 681 sinks
    power_levels: wrote 2281 clock cells to build/power/rbd_eco2/levels.tsv
    power_breakdown: 192079 power rows, 197630 activity pins, 2281 clock cells, 58227 netlist instances
    power_breakdown: sum 103.650 mW, sign-off power_mw 103.650 mW, difference +0.000%
    power_breakdown: PASS

The groups agree with sign-off's own to the last digit shown:

=============  ==========  ===========
Group          Breakdown   Sign-off
=============  ==========  ===========
Total          103.650 mW  103.650 mW
Internal       83.986 mW   83.986 mW
Switching      19.650 mW   19.650 mW
Leakage        0.014 mW    0.014 mW
Clock network  34.612 mW   34.612 mW
Registers      39.471 mW   39.471 mW
Logic          7.317 mW    7.318 mW
SRAM macros    22.250 mW   22.250 mW
=============  ==========  ===========

The 0.0002 mW between the two logic figures is the 2,897 tie cells, which the breakdown counts
with the fill and antenna cells.

Clock network by tree level (R8)
--------------------------------

The level script takes the roots, trunk buffers, matched and branch buffers and taps, the plane
gates and the delay and split buffers by the names that the tree stage gives them. Every other
clock gate is a bank gate. A leaf buffer is a tree builder's buffer (``clkbuf_*``) whose output net
feeds register or macro clock pins and no clock cell. The level above the leaves is every other
tree builder's buffer whose output net feeds at least one leaf buffer, and five of these also drive
one sink each. The remaining tree builder's buffers are the tree inside the taps. Any other clock
cell stops the script.

======================  =====  =========  ========  =========  =========  =========
Level                   Cells  core_clk   fab_clk   Internal   Switching  Total
======================  =====  =========  ========  =========  =========  =========
Root and trunk          68     1.198 mW   0.135 mW  0.776 mW   0.557 mW   1.333 mW
Plane gates             4      0.033 mW   0         0.017 mW   0.016 mW   0.033 mW
Bank gates              0      0          0         0          0          0
Balance delay buffers   241    0.914 mW   0         0.649 mW   0.265 mW   0.914 mW
Split buffers           8      0          0.203 mW  0.076 mW   0.127 mW   0.203 mW
Tree inside the taps    153    2.636 mW   0.157 mW  1.577 mW   1.216 mW   2.793 mW
Level above the leaves  349    6.418 mW   0.376 mW  3.579 mW   3.215 mW   6.794 mW
Leaf buffers            1,458  20.764 mW  1.777 mW  14.790 mW  7.750 mW   22.541 mW
Clock network           2,281  31.964 mW  2.648 mW  21.464 mW  13.146 mW  34.612 mW
======================  =====  =========  ========  =========  =========  =========

The leaf level takes 65% of the clock network. It has 1,458 ``sg13g2_buf_8`` cells for 7,180 sinks,
4.9 sinks a buffer on average (574 buffers drive 4 sinks, 492 drive 5, and only 80 drive 8), not the
plan's about 900 at 8 sinks. A core leaf buffer draws 10.24 uW internal and 5.37 uW switching, so
each sink carries about 3.2 uW of leaf power. On the core clock the measured internal power per
cell is 2.69 uW for ``sg13g2_buf_2`` (the 241 delay buffers), 10.24 uW for ``sg13g2_buf_8`` and
21.01 uW for ``sg13g2_buf_16``, about 1.3 uW for each unit of drive.

Registers and logic by unit (R8)
--------------------------------

The four planes are added up in one row for each of their units, and the breakdown's output gives
each plane. Registers include the 526 spare flip-flops, of which 525 have no clock.

=============================  =========  ===========  ===========  ========
Unit                           Registers  Register mW  Logic cells  Logic mW
=============================  =========  ===========  ===========  ========
``u_plane_*/u_fifo``           2,424      11.640       9,615        0.845
``u_plane_*/u_decoder``        1,284      7.684        11,600       2.195
``u_parser``                   870        5.014        3,881        0.965
``u_ingress``                  707        3.480        2,506        0.622
``u_fetch``                    637        3.718        3,308        0.004
``u_plane_*/u_buffer0``        256        1.644        327          0.576
``u_plane_*/u_readout``        220        1.605        1,938        0.501
``u_plane_*/u_buffer1``        256        1.570        257          0.323
``u_out``                      211        1.356        658          0.035
``u_plane_*``, own cells       40         0.219        2,367        1.101
``u_request``                  190        1.028        701          0.001
``u_table0`` and ``u_table1``  64         0.366        107          0.000
Top level                      0          0            1,597        0.149
Resets and ``u_tracker``       25         0.139        71           0.001
Spares                         526        0.006        6,312        0.001
All                            7,710      39.471       45,245       7.317
=============================  =========  ===========  ===========  ========

A clocked ``sg13g2_sdfrbpq_1`` draws 5.39 uW internal on the core clock and 4.61 uW on the fabric
clock on average. The plane FIFO entry registers, whose Q changes in 0.63% of the cycles, draw
4.72 uW each, so most of a register's internal power comes with its clock. The logic draws only
1.959 mW internal and 5.353 mW switching.

Banks and their load rates (R8)
-------------------------------

The load rate of a register is the fraction of its clock's cycles in which it loads. For each
``$_DFFE_`` register the breakdown evaluates the logic in front of its D pin, up to four cells
deep, from the kit's Liberty functions, and finds the net whose value makes D equal Q. Where no
other input can make D equal Q once that net changes, the net is the hold select and its duty in
sign-off's activity is the load rate (method "select"). This is exact as long as the net changes
only at its clock's edges, and the duties agree with the write pointers' toggle rates to four
digits::

    set "::so::activity(core_clk)" {2.80029e+08 0.499992}
    set "::so::activity(u_plane_c.u_fifo.write_index\[0\]\$_DFFE_PN0P_.Q)" {1.4475e+07 0.426579}
    set "::so::activity(fab_clk)" {2.5e+08 0.499991}
    set "::so::activity(u_ingress.write_binary\[0\]\$_DFF_PN0_.Q)" {6.0124e+07 0.481294}

Each plane FIFO takes 14.475 million pushes a second, 10.34% of the core cycles, so an entry of 8
loads in 1.292% of them, the hold select's duty. The ingress FIFO takes a beat in 48.10% of the
fabric cycles, so an entry loads in 6.01%, and the request FIFO's write pointer gives 0.040% an
entry. Where another input can also hold the register, the net's duty is an upper bound ("forcing
net"), and two nets that hold it together give the sum of their duties as a bound ("forcing
pair"). A ``$_DFF_`` register loads in every cycle.

Every register of the plan's banks is measured by its hold select, which is exact. The write
pointers of ``u_plane_c``'s FIFO, the ingress FIFO and the request FIFO give the same rates.

==========================  =========  =========  ================  ===============  ======================
Bank                        Registers  Load rate  Internal power    Net saving if    Measured by
                                                  and leaf share    gated
==========================  =========  =========  ================  ===============  ======================
``u_plane_c/u_fifo`` words  528        1.29%      4.273 mW          4.087 mW         select, write pointer
``u_plane_m/u_fifo`` words  528        1.29%      4.089 mW          3.904 mW         select
``u_plane_y/u_fifo`` words  528        1.29%      4.264 mW          4.078 mW         select
``u_plane_k/u_fifo`` words  528        1.29%      4.262 mW          4.076 mW         select
``u_ingress/g_word``        520        6.01%      3.632 mW          3.282 mW         select, write pointer
``u_parser/beat_data``      256        10.34%     2.124 mW          1.872 mW         select
``u_request/g_word``        128        0.04%      1.073 mW          1.040 mW         select, write pointer
``u_fetch/tag_entry``       104        0.04%      0.895 mW          0.862 mW         select
``u_fetch/bank0``           98         0.01%      0.843 mW          0.826 mW         select
``u_fetch/bank1``           98         0.01%      0.850 mW          0.833 mW         select
``u_fetch/band``            98         29.34%     0.854 mW          0.587 mW         select
==========================  =========  =========  ================  ===============  ======================

The band settings are not loaded once a band. Their register loads in every cycle in which the
sequencer is idle (``state == IDLE`` in ``rbd_fetch_seq``), which is 29% of the cycles, although
its value changes once a band. Since a gated register must load in exactly the cycles in which it
loaded before, its gates would open in 29% of the cycles.

These further groups of 16 or more registers load in under a quarter of their cycles. All are
measured by their hold selects, which is exact, except ``u_parser/remaining``, whose rate is
bounded by forcing pairs:

===================================  =========  ================  ===================
Group                                Registers  Load rate         Net saving if gated
===================================  =========  ================  ===================
``u_plane_*/u_fifo/head_entry``      4 x 66     10.77%            1.878 mW
``u_out/coord_entry``                80         0.04%             0.691 mW
``u_parser/spare_data``              64         5.99%             0.467 mW
``u_parser/lengths``                 36         0.16%             0.299 mW
``u_fetch/req_addr``                 32         0.16%             0.274 mW
``u_parser/table_data``              32         0.08%             0.270 mW
``u_parser/load_base``               32         0.03%             0.267 mW
``u_request/dma_req_addr``           32         0.18%             0.236 mW
``u_fetch/offset``                   16         0.16%             0.124 mW
``u_parser/remaining``               36         2.30% to 10.50%   0.261 mW less gates
===================================  =========  ================  ===================

Every other group of 16 or more ``$_DFFE_`` registers loads in 42% of its cycles or more (the
decoders' byte stores from 55% to 82%, their windows from 71% to 86%, the readout pair data in
every cycle), and the full tables in the breakdown's output give each one. Of the 7,185 clocked
registers, 16 are left unmeasured ("no hold net found"), all in the rest of ``u_parser``, the
decoders and the readouts.

SRAM macros (R8)
----------------

The eight tile-buffer macros (``RM_IHPSG13_2P_256x32_c2_bm_bist``) draw 2.770 to 2.792 mW each,
22.250 mW together, nearly all of it internal. The two table macros draw 0.22 and 0.28 uW on
the workload. These figures rest on the kit's typical SRAM Liberty that sign-off's power reads, so
they are estimates of the macros.

Recovery items ranked by R8's breakdown
---------------------------------------

For gated registers the saving is the sum over the bank's registers of (1 - load rate) times the
register's internal power and its share of the clock cell that drives it (that cell's power
divided by its loads), less the gates' own power. Each gate is counted at the mean power of the
four plane gates, 8.21 uW, which see the clock in every cycle as a bank gate will. The gates are
the plan's, two for each FIFO entry and one for each 64 registers or fewer of the other banks, so
80 and 18. The leaf item takes the leaf buffers' internal power that stays with the ungated sinks
(7.810 mW, shared out by sinks) and scales it by drive at the measured 1.3 uW a unit. The data-path
item counts the logic's internal power above drive 1 (0.348 mW, scaled by drive in the same way)
and the 143 ``sg13g2_sdfrbpq_2`` registers at the internal power of ``sg13g2_sdfrbpq_1``
(0.16 mW).

====  ==================================  ===================  ===========  ==============
Item  Recovery                            R8's breakdown       Plan         After the item
====  ==================================  ===================  ===========  ==============
1     Gating of the FIFO entries          19.43 mW             about 14 mW  84.22 mW
2     Gating of the other four banks      6.02 mW              about 4 mW   78.20 mW
3     Smaller leaf level                  3.9 mW at buf_4,     no estimate  74.3 mW
                                          5.8 mW at buf_2
4     Data-path power recovery            about 0.5 mW         no estimate  73.8 mW
====  ==================================  ===================  ===========  ==============

Item 1 is 20.52 mW of clock power in the 2,632 entry registers and their leaf share, less
0.44 mW for the cycles in which they still load and 0.66 mW for 80 gates. Item 2 is 6.64 mW less
0.47 mW and 0.15 mW for 18 gates. The plan counted about 5.3 uW a register for its clock pin and
its share of the leaf level, and took about 1 mW off both items for the cycles in which the
registers still load. The breakdown gives 7.7 to 8.1 uW for a plane FIFO entry register (4.72 uW
internal and 3.02 to 3.37 uW of leaf share), 7.0 uW for an ingress entry at 125 MHz and 8.6 to
8.7 uW for the fetch sequencer's settings, because the leaf buffers drive 4.9 sinks each and not
8. The loaded cycles cost 0.91 mW, as the plan estimated. The plan's about 86 mW before the data
paths is 78.2 mW by the breakdown, which leaves 9.8 mW to the 88 mW target on the two gating items
alone. Under the plan's rule for further banks, the further groups above without
``u_parser/remaining`` would save 4.5 mW more, of which item 3 already counts about 0.6 mW of the
same leaf power.

Item 3 assumes that a leaf buffer of ``sg13g2_buf_4`` or ``sg13g2_buf_2`` meets the slew bars at
its sinks, and no run has shown that. R8 has no ``sg13g2_buf_4`` on the clock, so its internal
power is taken as half of ``sg13g2_buf_8``'s. Item 4 is small because the logic draws only 7.3 mW,
and its switching part (5.35 mW) falls only with the smaller input pins of cells sized down, which
this table cannot separate from the wires.

What the breakdown does not cover
---------------------------------

- A register's internal power is taken as clock power. The part due to its own data changes
  stays after gating. On the gated banks Q changes in 0.63% (plane FIFO entries) to 5.1% (parser
  beat copies) of the cycles, so the savings are high by that part, which was not measured.
- The hold multiplexers that go with the gates (part of each plane FIFO's 0.2 mW of logic) and the
  extra D activity of each entry, which then follows the write data on every push, are not
  counted. The above-leaf buffers that the bank gates replace (20.0 uW each on average on the core
  clock) are not credited either.
- The leaf shares assume that the rebuilt tree clusters the gated and the ungated registers as
  densely as R8 does. Today 322 of the 1,458 leaf buffers drive registers of both kinds.
- No build with bank gates exists yet, so the level script has not yet classified a bank gate on
  a database. The breakdown's rate for registers below a bank gate (the gate's enable duty) was
  run only on the committed good case.
- ``make power-breakdown-case`` runs in ``make test`` on committed inputs. ``make
  power-levels-case``, which adds a buffer that fits no level to a final database and needs the
  level script to fail on it, needs a routed database, so it runs outside CI. Its run on R8's
  database of ``rbd_eco2`` failed as required::

    power_levels: no level for power_levels_case_buffer (sg13g2_buf_8)
    power_levels: FAIL levels: no level fits 1 of the clock cells
