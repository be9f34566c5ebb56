Dervock-RBD design review
=========================

The plan was reviewed before any design work by working concrete cases through it. Each row below
is a case that broke the first plan, with the change that fixed it and the test that covers it.
Rows 1 to 11 come from that review. Rows 12 to 16 are cases found later, which the Dervock-RBD
interface now specifies. Rows 17 to 21 come from the review of release 1.2 (ECO 1 and the spare cells)
and from the testing of ECO 1. Rows 22 to 26 come from the review of release 1.3 (ECO 2, the start
flag on the spare cells), rows 27 to 30 from the testing of ECO 2. Rows 31 to 36 come from the review of the 150 MHz grade, rows 37 to 39 and 41 from its building, and row 40
from the review of the spare report. Rows 42 to 46 come from the review of the low-power build,
rows 47 to 51 from its building. Rows 52 to 57 are faults of release 1.3's RTL and of its tile period
figure found after its release, and rows 58 to 65 come from the two reviews of their mends, which
changed the reset architecture and the decoder. Rows 66 to 70 come from the review of the decoder of
up to four runs a cycle with a window of four bytes, row 71 from its testing, and rows 72 to 75 from
the review of the eight-byte window that followed. Rows 54, 55, 59, 60 and 62 are races between a reset and a
clock edge, which no zero-delay simulation can show, so their fixes rest on the reasoning given in
the Dervock-RBD implementation plan, section Reset nets. A test named by its bench run
is a run of the self-checking top-level testbench. A flow run is named by its stage. Every bench run
that a row names is one of the block's 12 runs, which hold ECO 1's and ECO 2's cases too, and it
passes on the RTL of the commit that the README names. The flow runs are recorded in runs/. The
clock-trunk report of row 11 passes in run R3, release 1.1. The checks of ECO 1's database that rows
17 and 18 name pass in run R4, release 1.2. Row 19's scan shift simulation belongs to ECO 2, the
first change that uses a spare flop. The checks of ECO 2's database that rows 19, 22, 24 and 25 name
pass in run R5, release 1.3.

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
     - The spare report (cells of every group); ECO 2's scan shift simulation, with
       ``spare_8_0_sdfrbpq_0`` on chain 2 at its new length, and ``scripts/check_floorplan.tcl`` on
       ECO 2's database (run R5)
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
   * - 22
     - The draft took the spares from the group nearest the output control in the east column. The
       placement stage moves ``err_flags[3]`` and its sticky gate to the flag's pin at the south-west
       corner (2,589 to 28 um in run P9), so the set term would need a new net of about 2.6 mm
       (0.36 to 0.48 pF at the slow corner's wire figures) on a spare gate whose edge is already
       1.13 ns at 0.18 pF, over the 1.0 ns data limit, and no diode is allowed on a net that long.
       The new flop's data input would also sit one gate from the port with no room for hold padding.
     - serious
     - The spares come from the whole group nearest the sticky gate of ``err_flags[3]``, where
       ``scr_tile_start`` and ``scr_tile_ready`` already arrive. The flop is clocked from the nearest
       leaf with fewer than eight sinks.
     - ECO 2's database: sign-off ``electrical``, ``antenna`` and ``slack`` at both corners, with the
       slack at the new register and at ``err_flags[3]`` before and after
   * - 23
     - A screener that streams with ``scr_tile_start`` held high got a false start flag after every
       core reset and at power-up. In the first cycle out of reset the start is high, ready is low and
       the state that says the start was already high is clear, and the sticky flag then hides every
       real start error until the next reset.
     - serious
     - The flag is set when the start rises while ready is low. The new register ``start_low_last``
       holds the inverted start of the edge before and resets to 0, so a start that is high through a
       reset counts as already high, and the spare flop needs no inverted output.
     - ``screener`` (start held high through a core reset alone at pair 300 of a delivery, and a start
       low in the reset that is high from the first, fourth and sixth edge after ``core_rst_n``
       rises, which set no flag, no flag and the flag), the model's start flag self-checks (``make
       eco2-model-test``)
   * - 24
     - "The core domain's synchronized reset" fits both ``core_reset_n`` and ``core_side_reset_n``,
       and a fabric reset also asserts the second. On it, a fabric reset alone in mid-tile would clear
       the new register while the screener holds its start.
     - minor
     - The new register is reset by ``core_reset_n``, which the plan names.
     - ``screener`` (start held high through a fabric reset alone at pair 300, no flag and the kept
       tile delivered, and the start of row 27), sign-off ``equiv`` on ECO 2
   * - 25
     - A bound on the rerouted nets set at the count of nets whose pins change leaves nothing for the
       neighbours that the detailed router moves aside. ECO 1 rerouted 4,930 nets against 3,034 with
       changed pins.
     - minor
     - The bound adds an allowance measured on a trial run, with its reason.
     - ECO 2's database: sign-off ``frozen`` and ``goals``
   * - 26
     - The integration notes' screener section still asked for a one-cycle start pulse.
     - minor
     - The section is part of ECO 2's document patch. It allows a pulse or a held start and gives the
       flag's rule in each release.
     - ECO 2's integration notes, which ``make eco2-source`` patches
   * - 27
     - The failing case of row 24 shows nothing at the pins. A register cleared to 0 reads as a start
       that was high, which a held start gives anyway, so the held run passed on a copy of ECO 2's RTL
       that resets ``start_low_last`` with ``core_side_reset_n``. The fault shows only for a start
       that is low before a fabric reset and rises during it while ready is low, whose flag that copy
       loses.
     - minor
     - No RTL change, since the register is on ``core_reset_n``. The interface says that a start
       that rises during or after a fabric reset sets the flag. The run raises such a start in a
       fabric reset alone at pair 300, and it fails on that copy.
     - ``screener`` (start rising in a fabric reset alone at pair 300 of a delivery, flag 08)
   * - 28
     - "After a core reset the start counts as high in the cycle before" names no edge at the pins.
       The core domain leaves reset through a three-stage synchronizer, so its first edge out of
       reset is the fourth or the fifth rising edge after ``core_rst_n`` rises. A bench that counts
       from the pin expects a flag for a start that rises at the second to fourth edge, and none
       comes.
     - minor
     - The interface's Status flags section gives the edges: a start that rises at the fourth edge
       or earlier sets no flag, one that rises at the sixth or later while ready is low sets it, and
       the fifth may go either way. The bench checks bit 3 at every core edge and fails a screener
       that raises its start at the fifth edge.
     - ``screener`` (starts that rise at the first, fourth and sixth edge after a core reset)
   * - 29
     - A screener that holds its start high to stream, but raises it while ready is low (before its
       first tile, or after a pause), sets the flag once each time. The bench's own streaming
       screener did so and set the flag before its first tile.
     - minor
     - The integration notes tell you to raise the start only while ready is high, or to hold it from
       the core reset on. The bench's streaming screener raises its start with the first tile that
       it takes.
     - ``screener`` (start held high through eight tiles taken back to back, no flag, and a start
       that rises in a delivery and is held until the next tile, which sets the flag and takes that
       tile)
   * - 30
     - A thirteenth bench run for ECO 2's start cases fails sign-off's ``design`` check, which allows
       twelve runs, and ECO 1 has twelve.
     - minor
     - The start cases are epochs of the ``screener`` case, each after a core reset and with its own
       flags check. The bench checks ``err_flags`` bit 3 at every core edge against the rule, so a
       flag in one epoch cannot hide a wrong one in another.
     - ``screener`` with ECO 2's vectors, sign-off ``design`` (12 runs)

   * - 31
     - A register after the tile macro's capture stage would close the read path at 6.666 ns, the
       tightest one (6.32 of 6.466 ns), but it puts every first pair at n+7. That meets a 7-cycle
       goal, fails the bench's fixed start latency of 6, and breaks release 1.3's n+6, so the grade is
       no drop-in.
     - serious
     - The start chain keeps exactly six register stages. The read path is closed by the clock lead,
       the capture registers at the pins and the read-data load, and an RTL change for timing is
       taken only off the start chain. The grade's start-latency goal is at most 6 cycles.
     - The grade's bench, every run at 6.666 ns, and its ``bench_start_latency`` goal (6, equal for
       every tile)
   * - 32
     - Taking an early macro clock as a new lever with 0.2 ns to spare, and the read slack from the
       140 MHz estimate, counts the lead twice. Release 1.3's tree already leads the SRAM pins by
       0.2 ns, and the routed read paths lie under the estimate.
     - minor
     - The read slack is taken from R5's routed paths less 0.476 ns. A larger lead is taken only
       with skew measured again, while the SRAM pins are the earliest sinks.
     - The grade's placed and routed runs (run G2), with the read-path slack, clock-pin slew, lead
       and distance of every macro
   * - 33
     - The east ports leave 3.966 ns inside at 6.666 ns, not 4.166 ns, because of the 0.2 ns
       uncertainty. ``scr_tile_start`` has no register at its pin and runs about 2.6 mm to the start
       flag's set term in the south-west corner.
     - minor
     - The budget is stated as 3.966 ns with that path named.
     - Sign-off ``sdc`` and ``slack`` on the grade, and the slack of ``scr_tile_start`` into
       ``err_flags[3]`` in run G2
   * - 34
     - Every path within 0.48 ns of the worst would take in paths up to +0.93 ns. The paths that fail
       at 6.666 ns are those under +0.476 ns at 7.142 ns.
     - minor
     - The endpoints are taken from R5's extracted timing.
     - Run G2's record lists R5's two endpoints under +0.476 ns, both decoder-to-plane-FIFO paths
   * - 35
     - The grade cannot be selected by a setting alone. 7.142 and 7.0 are literals in the functional,
       port and crossing constraints, and every stage script and both clock checks read them by a
       fixed path, so the tree, global-route and route repairs would stay at 7.142 ns. The shift
       constraints source the same 7.0 ns bounds.
     - minor
     - ``constraints/rbd_grade.tcl`` reads the period and the bound from ``RBD_CORE_PERIOD_NS`` and
       ``RBD_MAX_DELAY_NS``, with the block's values as defaults. The grade's make targets and both
       of its sign-off modes set them.
     - Release 1.1's rebuild with R3's stage digests (run D2), the grade's sign-off ``sdc``
       (``max_delays_ns`` 6.5, period 6.666 ns), and ``make g150-check-tests``
   * - 36
     - The floorplan stage stops when the core derived from the netlist differs from the frozen one
       by over 1%. Synthesis at the tighter period and any RTL patch change the cell area, so the
       grade's floorplan could stop.
     - minor
     - With ``RBD_OUTLINE_GIVEN=1`` the stage takes the frozen outline as given and reports the
       starting utilization, and the floorplan check holds the core to the frozen outline and the
       starting utilization under the placement density.
     - The grade's floorplan stage (51.7% at start), the floorplan check on its placed and final
       databases, sign-off ``frozen`` (outline) and the die-area goal
   * - 37
     - The spare groups are packed abutting, and the global-route stage legalizes its repairs with a
       site of padding on every cell. On the grade, with the groups placed before routing, the
       placement check failed on 4,085 spare cells (DPL-0033).
     - minor
     - The spare cells take no padding in that legalization. They are placed firm, so the legalizer
       does not move them.
     - The grade's global-route stage (run G1 failed, run G2 passed)
   * - 38
     - A grade built from ECO 2's copy of the sources, beside the release chain, would share ECO 2's
       staging folder and could copy a half-patched tree.
     - minor
     - The grade makes its own patched copy of the frozen sources, with ECO 1's and ECO 2's patches
       applied in the same order, and checks it against ECO 2's.
     - ``make g150-source``
   * - 39
     - At 6.666 ns the ``screener`` run of the bench failed sign-off's ``bench`` check. The
       simulator took ``core_rst_n`` low at 630,933.767 ns but brought ``either_rst_n``, a continuous
       assignment of it, up to date only at the next ``fab_clk`` edge, 0.733 ns later, where the bench
       saw ``s_axis_tready`` still high. The bench's reset of the core alone drove the pin through a
       task after a zero delay (``#(skew)`` with a skew of 0.0 ns), and that pattern alone, on one
       flip-flop, showed the fault in Verilator and not in Icarus Verilog (run G4). Coverage and
       mutants need every run to pass, so they did not run on the grade.
     - minor
     - The bench takes no delay statement where the skew is zero, before ``assert_pin(0)`` and
       before ``release_pin(0)`` (commit 1e83d1e), and ECO 2's bench patch is refreshed in context
       and line numbers. Every bench run of the four levels gives the same reset lines, figures and
       closing counts as before, the grade's screener run up to its old failing edge (run V1). No
       other delay of the bench can be zero ahead of a write to a design input. The probe runs and
       the simulator fault check left the repository.
     - Sign-off's ``bench``, ``gatesim``, ``coverage`` and ``mutants`` on ``rbd_150`` (runs V1 and
       R8), and ``scripts/compare_bench_runs.py`` (run V1, its bad inputs in
       ``make bench-compare-case``)
   * - 40
     - The spare report passes used spares that drive only each other, since each output has a load
       on a used spare, and it does not look for a net with two drivers, which a rewire onto a
       driven net would make.
     - minor
     - The report follows each used spare through the used spares it drives and fails unless a port
       or a pin of the design is reached, and it fails every signal net with more than one driver.
     - ``make spares-case`` (cases ``loop`` and ``contention``), and the report on ECO 1's, ECO 2's
       and the grade's final databases (run S2)
   * - 41
     - From Verilator's random starts, a register behind a reset synchronizer whose last stage starts
       low is never reset, since its reset never falls, so a gate-level run from such a start fails
       at the first core edge. The project's probe runs could not take sign-off's random starts.
     - minor
     - No change to the design. Sign-off's own gate-level runs start from its random starts and
       pass, and the probe runs left the repository with the bench change of row 39.
     - Sign-off's ``gatesim`` on every level (run R8)
   * - 42
     - Each FIFO entry had one gate driving the entry's leaf buffers. An entry has 66 registers (65
       in the ingress FIFO), which take nine leaf buffers at 8 sinks each, so the gate's fanout is
       9 against the kit's limit of 8, and ``sg13g2_slgcp_1`` into about 87 fF has a 0.56 ns
       transition at the slow corner, over the 0.5 ns clock bar.
     - serious
     - Two gates per entry with the same enable, each feeding half of the entry, and one gate for
       every 64 registers or fewer in the other banks.
     - Sign-off ``electrical`` (fanout) and ``scripts/check_clock_slew.tcl`` at every tree pin,
       slow and fast, on ``rbd_lp`` (runs L5 and L7)
   * - 43
     - The gate was a stage added below the plane gate. The FIFO entries are among the latest sinks
       (2.132 ns against an earliest 1.747 ns in R2), and the gate into about 35 fF costs about
       0.38 ns derated, so skew would reach about 0.77 ns against 0.6 ns, and balancing by
       delaying the rest of the tree costs buffers that the estimate did not count.
     - serious
     - Each bank gate takes the place of the tree level above its bank's leaf buffers, at its
       registers, with its own tap, so that gated paths keep their number of stages.
     - ``scripts/check_clock_tree.tcl`` on ``rbd_lp``'s final database, with the earliest and
       latest sinks named (runs L5 and L7)
   * - 44
     - The plan's figures did not reach 88 mW: 103.65 mW less 8 and 6 mW leaves 89.65 mW before the
       gates' own power and the cycles in which entries still load, the SRAM item recovered
       nothing, since every capture register loads in every cycle, and the data-path item had no
       estimate.
     - serious
     - Four more rarely loaded banks are gated (782 registers), the SRAM item is dropped, and the
       breakdown of release 1.3's power by instance comes first.
     - Record L1, sign-off ``power`` and the goal on ``power_mw`` on ``rbd_lp`` (runs L5 and L7)
   * - 45
     - The proof of function was an assertion that a gate's enable equals the entry's write
       condition, which compares an expression with itself, and sign-off's ``equiv`` and ``rtl``
       compare the build only with its own RTL and synthesis. A patch whose entry-7 enable decodes
       entry 6's index passes all three, and only the bench could catch it.
     - serious
     - Sign-off's ``equiv`` also runs with ``files.synth`` set to release 1.3's synthesized
       netlist, which proves the build against release 1.3 register by register, with the gates
       proved as enables.
     - ``make lp-equiv-release`` on ``rbd_lp``'s final netlist (runs L5 and L7), and the locked bench at
       7.142 ns
   * - 46
     - ``repair_timing -recover_power`` sizes down cells on paths with positive slack. The SRAM input
       hold pads sit on the paths with the block's largest setup slack, and their hold is set at the
       slow corner (0.85 to 0.98 ns needed), so swapping a delay cell for a buffer removes about
       0.45 ns of hold there, while hold was repaired at the fast corner only.
     - serious
     - The pads are ``dont_touch`` during the recovery, and hold is repaired at both corners and in
       ``shift`` after it.
     - The power stage's SRAM input hold before and after the recovery (runs L2, L5 and L7), sign-off
       ``slack`` (hold) at both corners in both modes on ``rbd_lp`` (runs L5 and L7)
   * - 47
     - The placement repair buffered an SRAM read data net whose capture register global placement
       had left far from the macro, and the stage then stopped, since a read data pin must feed one
       register alone. Release 1.3's RTL had not been placed by the flow before.
     - minor
     - The read data nets are ``dont_touch`` before the placement repair. The released levels'
       stages do not change.
     - Release 1.1's and the grade's stage digests against R3's and R6's (run D3), and the
       placement stage of ``rbd_lp`` (runs L5 and L7)
   * - 48
     - With its leaf buffers at the centres of their clusters, a bank gate drove up to 0.1 pF of
       wire and pins, and its output slew reached 0.65 to 0.88 ns at the slow corner, over the clock
       bar, while the late gated taps raised the whole tree's balance target by 0.7 ns.
     - serious
     - The leaf buffers stand beside their gate and are sized for their longer leaf nets, which
       switch only when their registers load.
     - ``scripts/check_clock_slew.tcl`` on ``rbd_lp`` (runs L3 to L7)
   * - 49
     - The gate taps took two of the 8 taps that a branch driver may drive, and the ungated north
       branch then had a tap of 363 sinks around the table macros, whose trunk nets left a pin
       that the trunk stage could not join.
     - serious
     - The gate taps hang from a branch buffer of their own beside the branch's, so that every
       branch keeps its 8 register taps.
     - The trunk stage and the trunk report on ``rbd_lp`` (runs L4, L5 and L7)
   * - 50
     - ``repair_timing -recover_power`` ignores the setup margin and took the worst setup slack from
       +0.321 ns to +0.164 ns at the placement estimate.
     - minor
     - Setup is repaired back to the tree stage's margin of 0.3 ns right after the recovery, with the
       SRAM input pads still held.
     - The power stage's log and sign-off ``slack`` on ``rbd_lp`` (runs L4, L5 and L7)
   * - 51
     - The plan had the band settings loaded once a band. Release 1.3 loads them in every idle
       cycle of the fetch sequencer, 29% of the cycles on the workload, so their gates save less.
     - minor
     - None in the function: the gates keep release 1.3's load condition, which the equivalence
       with release 1.3 proves.
     - Record L1, and ``make lp-equiv-release`` (runs L5 and L7)

   * - 52
     - A table header that the DMA presents when ``core_rst_n`` falls, or that waits at the port
       because the block is full, is taken after the reset as the first packet, since the tracker
       opened a packet only on a beat that the block took. The stale table is walked with the
       reset's settings, and the first request is base 0 plus 64 times its first offset. Page or
       band settings that wait there are taken the same way.
     - serious
     - While the fabric side sees a core reset that began while it ran, a first beat that waits at
       the port opens its packet too. The interface says which packets a core reset discards and
       when the DMA may begin new ones.
     - Bench ``core_reset``, the epochs of a table header presented 0.1 ns before the reset and of
       one that waits behind a held record
   * - 53
     - A core reset cleared ``s_axis_tready`` between fabric edges. A DMA that sees the pin after
       the outside delay takes a beat that the block never counts, so a record's end is lost and
       the packets sent after the reset are dropped without a flag.
     - serious
     - ``s_axis_tready`` takes the fabric reset alone and falls through the second flop of the
       fabric side's reset, at a fabric edge. The interface gives the last edge at which a beat
       can be taken.
     - Bench ``core_reset``, with the DMA seeing ``s_axis_tready`` 4.0 ns late and a core reset
       1.5 ns before a fabric edge
   * - 54
     - A core reset cleared the request FIFO's fabric half asynchronously while the request pins'
       registers ran on, so an edge between the clears of its pointers could load a request that
       no table asked for, or a half-cleared address.
     - minor
     - The core reset reaches the fabric half at a fabric edge, no request is loaded from the
       edge before, and the words take no reset (plan, section Reset nets).
     - Bench ``core_reset``, a reset after the fifth request of a band, which passes, and the
       reasoning of the plan
   * - 55
     - A fabric reset cleared the decoders and the parser's packet state asynchronously while the
       tile buffer states, the staged settings and the error flags ran on. A tile could be kept
       without its last writes, or staged settings taken from a partly cleared packet.
     - serious
     - The fabric reset reaches the core side at a core edge, and ``fab_clear`` rises at that same
       edge.
     - Bench ``fab_reset``, a reset while the last enabled plane finishes, which passes, and the
       reasoning of the plan
   * - 56
     - A 2:1 code of 249 one-sample runs and 13 copy runs came every 688 core cycles in every
       rotation. The stream paced the one-sample runs and the copy runs took one pair a cycle, and
       the two times added, since a plane takes only eight beats ahead.
     - serious
     - The decoder writes a whole buffer word in a cycle of a repeat or copy run with at least four
       samples left at an even pair.
     - Bench ``workload``, the dense tiles in every rotation, figure ``bench_tile_cycles``
   * - 57
     - ``bench_tile_cycles`` was the mean interval over random 2:1 tiles, which cannot show the
       slowest tiles.
     - minor
     - It is the longest interval between successive starts in steady state, over random tiles and
       the slowest codes of the plan's table in every rotation.
     - Bench ``workload``
   * - 58
     - A 2:1 code of 146 one-sample runs and copy runs of 4 samples that each start one sample past
       a word allows no word step and takes about 585 cycles by the plan's model, over every row of
       its first throughput table. The bench measured 609.
     - serious
     - Word steps also start a repeat or copy run at an even pair and cross from the current run
       into the run at byte 0. Plane FIFOs of 16 entries met the code at 568 cycles but took the
       starting utilization from 52.3% to 59.3%, and were not kept. The plan's table and the
       bench's ``workload`` case hold the code.
     - Bench ``workload``, figure ``bench_tile_cycles``
   * - 59
     - The pin reaches the other side's reset flops within the 7.0 ns crossing bound, while a pointer
       that the reset clears reaches that side's synchronizer in 1 to 2 ns, so the pointer's jump
       could be used at the edge at which the side reset's last flop falls.
     - minor
     - Reads and loads are gated by the side reset's second flop, a period earlier.
     - The reasoning of the plan
   * - 60
     - A reset that clears a FIFO's write pointer and write enable through different buffers can
       pass a decode that loads a word which the other side has still to read, since the words take
       no reset.
     - minor
     - A word is claimed with a one-hot strobe register and written from a staged copy at the next
       edge, so a reset can only lower an enable.
     - The reasoning of the plan
   * - 61
     - After a fabric reset a DMA could not know whether page settings that it had sent were lost
       with the input buffer, and the interface asked only for the band again.
     - serious
     - The interface asks for the page settings again where the DMA sent them after the last record
       that it answered, and says that every tile of the band is offered again.
     - The interface, section Resets. The bench's DMA sends its page settings well before each
       fabric reset, so no bench case has them in the input buffer.
   * - 62
     - A fabric reset cleared the fabric side's ``tkeep`` error level at once, so a flag set by a beat
       just before it could be lost.
     - minor
     - The level is cleared only while a core reset is seen, through a synchronizer that no reset
       clears.
     - The reasoning of the plan
   * - 63
     - Read from the documents alone, the end of a fabric reset could look like a core reset to the
       tracker, since its two synchronizers can leave reset an edge apart, and a packet presented
       then would be discarded.
     - serious
     - None in the RTL: the tracker holds packets only for a core reset whose start it saw while it
       ran, and its record of the last view starts at "in reset". The interface says so.
     - Bench ``fab_reset``, with the DMA presenting its first packet from the first edge after each
       fabric reset
   * - 64
     - The interface stated the discard window as a time that the block does not keep, had no rule
       for overlapping resets, said the DMA was not told of a core reset while timing its packets
       from it, and did not say whether a discarded beat sets the ``tkeep`` flag.
     - minor
     - The interface gives the edges, the overlap rule, the chip's reset control as the DMA's source,
       and the flag.
     - The interface, section Resets

   * - 65
     - A 2:1 record with 512 copy runs of 2 samples in plane C and the first-quarter code in M, Y
       and K comes every 635 core cycles. C's beats come behind the other planes' heads in the order
       by need, and its 2-sample runs then take a pair a cycle.
     - serious
     - A word step takes up to four runs, the current one and the runs whose headers follow in an
       eight-byte window, so a word of 2-sample copies takes one cycle. The code comes every 518
       cycles (plan, section Decoder throughput).
     - Bench ``workload``, code pair copy C
   * - 66
     - The plan let a word step read the header at byte 0 in the last 64 samples after one sample
       of a copy run, and named no check of its length there. A copy run at 1018 to 1020 and a
       4-sample repeat at 1021 would then fill 1021 to 1023 with the repeat's value, where pair
       steps find a format error at 1021.
     - serious
     - A word step is taken only where the pair step at the word's first pair would advance, so
       the pair step's length check of that header stops it. The plan states it.
     - Bench ``format``, overlong runs at samples 1020 and 1021 in the word of sample 1020
   * - 67
     - The evidence for the walk's timing was a synthesis of the decoder alone, while the block's
       worst paths run from the plane FIFO's head entry through the byte store into the window.
       The 150 MHz grade has 5.7 ns for the loop.
     - serious
     - The block's placement with the decoder of release 2.0 meets setup at the slow corner with
       +0.08 ns, at the decoder's window registers (record M8). The grade has not been placed with
       it, and its timing is open.
     - Flow run: the block through placement (record M8)
   * - 68
     - The plan's throughput text said that a word of four bytes or fewer always takes one cycle,
       which is false where a current literal's samples are read too or in the last 64 samples, and
       its table gave the pair copy codes 256 word steps where the last 16 words take pair steps.
     - minor
     - The plan counts the bytes that a step reads, the current literal's included, states the
       near-end rule and gives 240 word steps and 32 pair steps.
     - The plan, section Decoder throughput
   * - 69
     - No code of the throughput table held a long tail of words that need more than four bytes
       behind the other planes' heads, such as two 1-sample repeats and a 6-sample copy.
     - minor
     - The table and the ``workload`` case hold the paired repeat C code. It comes every 518 cycles.
     - Bench ``workload``, code paired repeat C
   * - 70
     - The plan's row table and its Metal5 track count gave each logic channel 298.7 um, while the
       outline leaves (1,251.18 - 551.7) / 2 = 349.8 um.
     - minor
     - The plan gives 349.8 um and 832 tracks.
     - The plan, sections Floorplan and Metal5 tracks
   * - 71
     - With a window of four bytes, a word whose runs need five bytes or more takes two pair steps.
       Three planes whose 2:1 codes hold long runs of such words behind one another's bytes in the
       order by need wait on the stream in turn: the chained five-byte code came every 666 cycles,
       675 at 6.666 ns, and the held five-byte C code every 596 and 610.
     - serious
     - The window holds eight bytes, the most that four samples can need. The codes come every 543
       and 541 cycles, 552 and 555 at 6.666 ns.
     - Bench ``workload``, codes chained five-byte and held five-byte C
   * - 72
     - The 16-byte store takes a FIFO entry only in a cycle that starts with eight bytes or fewer.
       A word of six to eight bytes can then leave too few bytes for the next step while the FIFO
       holds them, and a run of eight-byte words takes two cycles a word whenever the count is not
       a multiple of eight. By a cycle model of the plan's rules, a plane of a 1-sample copy and 249
       one-sample repeats then decodes in about 319 cycles, where a store that never ran short would
       take 258.
     - minor
     - None in the RTL. Taking an entry on the count after the step would put the plane FIFO's pop
       on the walk's path. The plan states the rule, and the staggered dense codes, which place such
       runs in each plane in turn, come every 518 cycles.
     - Bench ``workload``, codes staggered dense and staggered dense even
   * - 73
     - The plan named no outcome for a reserved header that only the word step reads, such as a
       2-sample copy at a word's start followed by a reserved header, which pair steps report at the
       word's third sample.
     - serious
     - A reserved header ends the walk, and the pair steps then report the error at its own sample,
       as the plan states.
     - Bench ``format``, reserved headers at samples 42, 151, 302, 503 and 703
   * - 74
     - The plan named the chained five-byte code, which its table did not hold.
     - minor
     - The table holds it, with the held five-byte C, five-byte C and literal copy C codes.
     - Bench ``workload``
   * - 75
     - The plan's floorplan check failed a derived area more than 1% from the frozen one, which the
       mended RTL exceeds, and said so only for the grade and the low-power build.
     - minor
     - Every level takes the frozen outline as given, and the plan says so with the starting
       utilization.
     - The plan, section Outline; ``scripts/check_floorplan.tcl`` in CI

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
