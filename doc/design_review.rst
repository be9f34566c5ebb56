Dervock-RBD design review
=========================

The plan was reviewed before any design work by working concrete cases through it. Each row below
is a case that broke the first plan, with the change that fixed it and the test that covers it.
Rows 1 to 11 come from that review. Rows 12 to 16 are cases found later, which the Dervock-RBD
interface now specifies. Rows 17 to 21 come from the review of release 1.2 (ECO 1 and the spare cells)
and from the testing of ECO 1. A test named by its bench run is a run of the self-checking top-level
testbench. A flow run is named by its stage. Every bench run of rows 1 to 16 passes on the RTL of the
commit that the README names, and the flow runs are recorded in runs/. The clock-trunk report of
row 11 passes in run R3, release 1.1. The bench runs of rows 20 and 21 are runs of ECO 1's
configuration on the patched RTL and testbench (``make eco1-function``), and they pass there. The
checks of ECO 1's database that rows 17 and 18 name pass in run R4, release 1.2. Row 19's scan
shift simulation belongs to a later change that uses a spare flop, and no such change has been made.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Plane beats interleaved round robin in a record. With plane lengths of 32, 64, 64 and 96 beats
       and 8-beat plane FIFOs, the full C FIFO paces every plane and the tile takes over 700 cycles.
       With four 64-beat planes, C and Y literal in the upper rows and M and K in the lower rows, C
       finishes near cycle 760. FIFOs deep enough for any order would need about 50 beats a plane,
       about 0.8 mm² of registers.
     - serious
     - The producer orders the beats by the sample position at which the decoders first need them,
       and a tag beat ahead of every group of 32 names each beat's plane. Requests for separate
       plane chunks were not taken, because their FIFO depth would follow the DMA's round trip,
       which the block cannot bound.
     - ``need_order`` (both tile sets, and a round-robin record that must decode correctly, only
       slower), ``workload``, ``dma_slow``
   * - 2
     - One run header decoded a cycle. Alternating 3-sample copy and repeat runs at 2:1 take 683
       cycles at two samples a cycle. A legal 2:1 tile of 503 one-sample copy runs and eight runs of
       64 takes 764 cycles at width 2 and 634 at width 4.
     - serious
     - The decoder takes up to two runs a cycle. It decodes the second header at each of its
       possible offsets in parallel and selects one, so two pointer updates never stand in series.
       The width is chosen on the throughput bench first and on cell count second.
     - ``workload`` (short and odd-length runs, both tiles of the case), synthesis run (slack of the
       pointer loop at the slow corner)
   * - 3
     - One set of settings served tiles at three pipeline stages. On a duplex job, a CMYK page at 0
       degrees followed by a K-only page at 180 degrees closed the C, M and Y gates on the last two
       tiles of the first page and read its buffered tiles reversed. An early band packet gave the
       current band's requests the next band's base.
     - serious
     - Band settings are banked with the table and change at the bank swap. A plane that is enabled
       again is cleared with its gate open, and the ungated east registers force a disabled plane's
       valid low. Row 12 replaced the original hold on page packets.
     - ``pages`` (page change under load, CMYK 0 degrees to K only at 180 degrees and back),
       ``tables`` (band change under load)
   * - 4
     - Ready stayed high during a readout because the other buffer held a complete tile. With a
       start every 896 cycles, a start 230 cycles into a readout overlapped two tiles or broke the
       fixed latency.
     - serious
     - Ready means a complete, unstarted tile in every enabled plane and no tile being delivered.
       It falls after the accepted start and rises after the last pair and the buffer swap.
     - ``screener`` (start in the first cycle ready allows, slow screener, start while ready is low)
   * - 5
     - Core reset alone at beat 37 of a 90-beat record, with three requests taken by the DMA.
       After the release, payload beat 38 was parsed as a header, and three unrequested records
       followed.
     - serious
     - A tracker in the fabric domain, reset only by the fabric reset, counts requests taken minus
       records ended and notes an open packet. After a core reset the rest of the open packet and
       those records are discarded.
     - ``core_reset`` (core reset mid-record with requests outstanding, first packet after it),
       ``resets``
   * - 6
     - Fabric reset alone while ready was high or a readout was under way. Ready dropped in the cycle
       in which the screener sampled it, and the started tile was cut or its buffer refilled.
     - serious
     - A fabric reset drops only the tiles that are not complete in every enabled plane and returns
       the fetch sequencer, parser and decoders to idle. A tile being delivered or offered is kept.
     - ``fab_reset`` (at ready high and at pair 300 of a readout), ``resets``
   * - 7
     - The plane FIFO held untagged beats, so a decoder could not find the end of its plane's bytes.
       A plane 10 beats too long misaligned every later tile. A plane ending at sample 900 hung the
       block on the last tile of a page.
     - serious
     - The parser marks each plane's last beat and checks the lengths against the tags and the
       packet's last beat. A code that ends early is a format error with zero fill, and leftover
       beats are discarded up to the mark.
     - ``format`` (plane too long, too short, too short on the last tile of a page)
   * - 8
     - At 180 degrees the banks swapped while the next table was 40 of 128 beats in, so offset 511
       was read stale. A third table overwrote the waiting one, and holding it instead would
       deadlock.
     - serious
     - A bank is marked loaded at the last beat of a complete table. The banks swap only when the
       band's last request has been queued and the other bank is loaded. A table that finds the
       other bank loaded is dropped with a packet error, so the DMA sends tables at most one band
       ahead.
     - ``tables`` (next table late at a 180-degree band switch, third table sent early)
   * - 9
     - The tie cells for about 1,900 tied macro pins and about 1,700 hold pads on the macro inputs
       were not counted, 12% of the planned size.
     - minor
     - Tied pins share tie cells up to the fanout limit of 8. Ties and pads are counted beside the
       synthesized count.
     - synthesis run and first placement run (cell counts)
   * - 10
     - At 90 and 270 degrees both ports read the same word address and returned row r twice.
     - minor
     - Port B reads the word eight addresses on, row r + 1 in the same columns.
     - ``rotations`` (90 and 270 degrees against the model)
   * - 11
     - Each channel's Metal5 branch fed both gated planes and the free-running columns, so the
       parser would stop on a page without cyan.
     - minor
     - Each channel carries three branches, one gated for each plane and one ungated to the west
       and east columns.
     - ``pages`` (monochrome page), clock tree run (clock-trunk report)
   * - 12
     - Page settings took effect while tiles of the old page had been requested but not delivered,
       so those tiles were decoded or read out with the new rotation or enables.
     - serious
     - Rotation and plane enables are banked with the band settings and travel with each request.
       A record whose settings differ from the tiles still in the block is held at its header until
       every plane and the readout are idle.
     - ``pages``
   * - 13
     - 16-bit offsets counted in bytes or beats could not reach the last tiles of a full band. A
       512-tile band at no compression takes about 2.2 MB, while 16 bits reach 64 KiB in bytes and
       512 KiB in beats.
     - serious
     - Offsets count 64-byte units from the band's base, a reach of 4 MiB, and records are aligned
       to 64 bytes.
     - ``tables`` (last tile of a 512-tile band)
   * - 14
     - A short or empty plane had no last beat to carry the mark, so its decoder never saw the end
       of its code.
     - serious
     - The parser pushes an end entry, with no data bytes, at the header for a plane of length zero
       and at the record's end for a plane whose beats stopped short.
     - ``format``
   * - 15
     - A core reset alone withdrew a request that was waiting for the DMA, so the tracker's count and
       the DMA disagreed.
     - serious
     - The request output register is reset by the fabric reset only. It holds the request until
       the DMA takes it, and the tracker counts it among the records to discard.
     - ``core_reset``
   * - 16
     - Fabric reset alone while a complete tile waits for a slow screener, four requests of the
       current band are outstanding and the next band's table is loaded. The ``fab_reset`` run
       did not set up this state, and it passed on a copy of the RTL that kept both banks through
       the reset and walked the abandoned band again at once.
     - minor
     - No RTL change, because the interface already drops the request queue and both banks and
       keeps the complete tile, and the RTL does so. The run now sets up the state and checks
       each part of the outcome, and the bench fails a request that comes before the packets that
       ask for it.
     - ``fab_reset`` (kept tile delivered before any packet, no request after the band settings
       alone, the band's requests only after its table)
   * - 17
     - A spare group of 26 tied inputs on one tie cell, and none listed in the group. The kit's
       fanout limit of 8 fails sign-off's electrical check in every group, and a later ECO that frees
       an input finds no tie cell with room, so it needs a new cell, which a metal-only change forbids.
     - serious
     - Each spare group has its own tie cells with at most seven loads each, so a freed input can
       join one of them later.
     - Sign-off ``electrical`` on ECO 1's database, and the spare report, which lists the loads of
       every spare tie cell
   * - 18
     - Adding the spares to the base flow meant that make no longer rebuilt release 1.1's database.
       Placement, clock tree and routing would all move, the base would have to be closed again from
       placement on thin margins (hold +0.045 ns at the fast corner, trunk antenna ratio 149.6 of 150),
       and ECO 1's frozen comparison would start from a database that was never signed off.
     - serious
     - Release 1.1's flow stays as it is. ECO 1 is a script on release 1.1's routed database with
       every start cell locked. It places the change's gates and the spare groups in free sites and
       keeps placement, clock tree, ports, pins and outline. Metal-only ECOs start from ECO 1's
       database.
     - ``make signoff`` (release 1.1 rebuilt with R3's stage digests, then ECO 1), sign-off
       ``frozen`` on ECO 1 against release 1.1
   * - 19
     - A spare ``sg13g2_dfrbp_1`` with its clock tied low cannot serve a later metal-only register
       change. It is not a scan flop, so it would sit outside every chain and break full scan while
       the flush test still passes.
     - serious
     - The spare flop is ``sg13g2_sdfrbpq_1``, the block's scan flop. A later ECO joins it by wires to
       a leaf clock net with fewer than eight sinks and to the nearest chain of that clock.
     - The spare report (cells of every group), the scan shift simulation of the later ECO that uses
       a spare flop
   * - 20
     - The ECO 1 patch changed the RTL, model and tests but not the interface, which still said that
       the failing samples are zero. A testbench written from the interface fails at the first
       concealed pair (a reserved header at sample 300 gives the value of sample 268 there).
     - serious
     - The Codec section of ECO 1's interface is part of the change. It gives the fill of each
       release, zero in release 1.1 and the row above from release 1.2 on. The zero fill of row 7
       holds for release 1.1 only.
     - ``conceal`` (errors in row 0, at sample 0, mid-tile, on the second sample of a pair, on both
       samples of pair 511, in two tiles in a row, reserved kinds in every plane, runs past sample
       1023, codes cut short and planes cut short by ``s_axis_tlast``, each at 0, 90, 180 and 270
       degrees, a monochrome page, and a fabric and a core reset in the middle of a fill),
       ``format`` with ECO 1's vectors, the model's concealment self-checks
       (``make eco1-model-test``)
   * - 21
     - Every bench run starts in the project's root, and the testbench read its vectors from
       ``tests/cases``. ECO 1's runs therefore read release 1.1's vectors, although ECO 1's
       configuration names the patched copy's folder. ``format`` failed on the patched RTL at its
       first concealed pair (plane M of pair 441 of tile 2 was 6666, and release 1.1's vectors expect
       0000), and a case that only ECO 1 has could not run at all.
     - serious
     - The testbench takes its vector folder from ``+vectors=``, which defaults to ``tests/cases``,
       and every run of ECO 1 names ``build/eco1/src/tests/cases``. Release 1.1's runs are unchanged.
     - Every run of ECO 1, which prints its vector folder. ``conceal`` exists only in ECO 1's
       vectors.

Checked without a fault
-----------------------

The review also recomputed these budgets and found no fault. The Dervock-RBD implementation plan,
section Sizes and margins, gives the figures.

* The outline at 52% starting utilization fits the four lanes and both columns while the cell
  area stays above its lower bound, and the channels come out at about 300 um.
* The SRAM read path leaves about 0.6 ns at the slow corner with the capture registers at the
  macro pins.
* Six cycles of start latency fit the register stages that the floorplan distances force.
* The longest clock path, from the pin under the gap to the far corner of the west column, gives an
  insertion delay inside the limit.
* The stream carries a 2:1 tile record in under 300 core cycles, about half of the tile period.

The review of release 1.2 found no fault in the fill itself. It is defined in tile coordinates, so
it gives the stated samples at every rotation. The row above is written at least 13 cycles before the
fill reads it, port B of the filling buffer belongs to the decoder alone, and a fabric reset in
mid-fill clears the read enable before the buffer is freed. The slack of the touched paths into
``stage1_above`` and the read enable was not shown either way by the review. Run R4 read it at both
corners before and after the change: the worst setup slack of the 12 registers went from 1.986 ns to
1.593 ns at the slow corner, and the worst hold slack from 0.249 ns to 0.243 ns at the fast corner.
