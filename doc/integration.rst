Dervock-RBD integration notes
=============================

Dervock-RBD is a hardened block, one per chip, that decodes and rotates compressed CMYK bands. You
place it between the band DMA on its west side and the halftone screener on its east side. It takes
the band's tables and tile records from the DMA on a 64-bit stream, requests the tiles in
rotated-page order and delivers each plane's samples to the screener two at a time. The
Dervock-RBD interface specifies the behaviour at the pins. These notes say what the chip and the
two neighbouring units must provide, and how the hand-off views were made and checked.

The releases signed off before release 2.0 are 1.3, 1.4 and 1.5. Release 1.3 is release 1.1 with ECO 1 and ECO 2
on its final database, whose hand-off views came from ECO 2's final database (runs R5 and R8);
release 1.4 is the 150 MHz grade and release 1.5 the low-power build, both on release 1.3's RTL
(runs R8 and L7). Release 2.0 is release 1.3's RTL with the reset and decoder mends, built afresh
through the whole flow on the same outline and pins as the block, the grade and the low-power build,
and of it the block is signed off with antenna diodes at the macros (run M12); the 150 MHz grade
passed sign-off in the same run but keeps one marker of the strict antenna deck, and the low-power
build is not signed off (README). The interface and the sections Resets, What the DMA must do
and What the screener must do below describe release 2.0; release 1.3 differs at the pins in its
resets (a core reset dropped ``s_axis_tready`` at once and discarded only packets that the block had
begun to take) and in its tile period. Placement, pins, clocks, power and keep-outs below are
release 1.3's figures from run R5 unless another run is named; release 2.0's are in the README and
records M7 and M8. Release 2.0's figures from a routed layout (run M7) are those of its RTL up to
805d638, with a decoder of at most two runs a cycle. The decoder of up to four runs a cycle at
766d167 changes only the tile period at the pins; run M12, one ``make signoff`` on a clean checkout
of 9baabc2, signed off the block with it and the macro diodes (README).

Placement
---------

The block is a rectangle about twice as long west to east as it is tall, fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die (the abstract's outline)
     - 2,520.96 x 1,273.86 um
   * - Core
     - 2,500.80 x 1,251.18 um, inset 10.08 um from the west and east edges and 11.34 um from the
       south and north edges
   * - Macros
     - eight two-port and two single-port 256x32 SRAMs, 869,110 um² (run R3)

Place the block with its origin at the south-west corner and without rotation or mirroring, so that
its stream and request pins face the DMA and its plane outputs face the screener. The DMA may sit a
few hundred microns to the west, because the west budgets below leave time for the wires. The
screener abuts the east edge, with its inputs at the block's east pins. No pins lie on the north
edge.

Pins
----

Every signal pin is a 0.3 x 0.6 um rectangle that touches its edge. Positions are the pin centres
in the block's coordinates, along the edge (y on the west and east edges, x on the south edge),
and are read from the abstract of run R3, which equals run R2's. The pins of one group sit at a
pitch of 2.52 um on the west and east edges and 2.4 to 2.88 um on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Pins
     - Position (um)
     - Clock
     - External delay, in and out
     - Driver and load in the constraints
   * - West, Metal3
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 589.3 to 775.7
     - ``fab_clk``
     - 3.6 ns max, 0 min
     - ``sg13g2_buf_4``, 50 fF
   * - West, Metal3
     - ``fab_clk``, ``fab_rst_n``
     - 586.7, 584.2
     -
     -
     - ``sg13g2_buf_8``, ``sg13g2_buf_4``
   * - West, Metal3
     - ``dma_req_addr``, ``dma_req_valid``, ``dma_req_ready``
     - 498.5 to 581.7
     - ``fab_clk``
     - 3.6 ns max, 0 min
     - ``sg13g2_buf_4``, 50 fF
   * - East, Metal3
     - ``scr_c_valid``, ``scr_c_data``
     - 1,018.1 to 1,058.4
     - ``core_clk``
     - 2.5 ns max, 0 min
     - 10 fF
   * - East, Metal3
     - ``scr_m_valid``, ``scr_m_data``
     - 842.9 to 883.3
     - ``core_clk``
     - 2.5 ns max, 0 min
     - 10 fF
   * - East, Metal3
     - ``scr_tile_y``, ``scr_tile_x``, ``scr_tile_ready``, ``scr_tile_start``
     - 610.7 to 663.6
     - ``core_clk``
     - 2.5 ns max, 0 min
     - 10 fF, ``sg13g2_buf_2`` on ``scr_tile_start``
   * - East, Metal3
     - ``scr_y_valid``, ``scr_y_data``
     - 390.6 to 430.9
     - ``core_clk``
     - 2.5 ns max, 0 min
     - 10 fF
   * - East, Metal3
     - ``scr_k_valid``, ``scr_k_data``
     - 215.5 to 255.8
     - ``core_clk``
     - 2.5 ns max, 0 min
     - 10 fF
   * - South, Metal2
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``err_flags``
     - 430.1 to 495.4
     - ``core_clk`` for ``err_flags``, chain clock for scan
     - 2.5 ns for ``err_flags``, 2.5 ns for the scan ports in ``func`` and 10 ns in ``shift``
     - ``sg13g2_buf_4``, 10 fF
   * - South, Metal2
     - ``core_clk``
     - 1,638.2, under the vertical gap between the macro columns
     -
     -
     - ``sg13g2_buf_8``
   * - Inside, TopMetal1
     - ``VDD``, ``VSS``
     - see Power
     -
     -
     -

The external delays count from the mean clock arrival at the block's port registers, which the
constraints name by a reference pin. Every port has a register next to its pin. In run R3 the port
registers of each clock lay within 0.110 ns of their clock's mean arrival. The scan and functional
ports keep their budgets in the ``shift`` mode too.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
     - Mean arrival at the registers, slow / fast (run R5, ECO 2)
     - Source that you provide
   * - ``core_clk``
     - 140 MHz (7.142 ns)
     - 25 MHz
     - 1.892 ns / 0.839 ns
     - your core clock tree, the same clock as the screener's
   * - ``fab_clk``
     - 125 MHz (8.0 ns), asynchronous to ``core_clk``
     - 25 MHz
     - 0.723 ns / 0.313 ns
     - the clock of the DMA's stream interface

The two clocks have no fixed phase, and the block crosses between them only through its own
synchronizers and FIFOs. You may take them from unrelated sources. Drive each clock pin from a
buffer of about the strength of ``sg13g2_buf_8``. Inside the block, the ``core_clk`` insertion delay
was at most 2.180 ns and the skew 0.377 ns at the slow corner, both measured by the project's own
clock check on ECO 2's database (run R5; release 1.2 read the same, release 1.1 2.177 ns and
0.376 ns). Balance your side of the east and west interfaces to the mean arrivals above,
because the budgets are counted from them. Both clocks run at 25 MHz from the tester in scan shift.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low and asserted asynchronously. Each resets its own
domain at once and reaches the other domain through a three-stage synchronizer there, from the
third edge of that domain's clock after the pin falls (the fourth where it falls within a setup
time). Each is released through a three-stage synchronizer in its own domain and must stay low
for at least 40 ns. The two resets may be asserted in any cycle, alone or together, with any
overlap.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
     - What the chip must do
   * - ``core_rst_n``
     - resets the core domain completely. The fabric side can still take beats up to the third
       ``fab_clk`` edge after the fall, counts every beat, the requests that the DMA has taken and
       the records that have ended, and discards the packets that the DMA began before the core
       reset ended and the records of its requests. The chip's reset control must tell the DMA.
     - let the DMA finish its packets and answer its requests, then send the page settings, band
       settings and table again (see What the DMA must do)
   * - ``fab_rst_n``
     - abandons the current band from the core edge at which it arrives. The request queue, the
       record in progress, the banks and every incomplete tile are dropped, and a tile that is
       complete or being delivered is kept. The page settings, staged settings and error flags are
       kept.
     - reset the DMA with the fabric domain and send again every band from the one that the block
       was walking (see What the DMA must do). Every tile of that band is offered again.

While the core domain is in reset, ``scr_tile_ready``, every valid output and ``err_flags`` are
low, and ``s_axis_tready`` is low from the edge given above. While the fabric domain is in reset,
``s_axis_tready`` and ``dma_req_valid`` are low. The first beat after either reset can be taken
in the first cycle in which ``s_axis_tready`` is high.

Scan
----

The block has eight scan chains, stitched by location after global placement. In release 2.0,
chain 0 (``scan_in[0]`` to ``scan_out[0]``) holds the 757 ``fab_clk`` registers, and chains 1 to 7
hold the 6,834 ``core_clk`` registers, 976 or 977 each. No chain mixes clocks, and each
synchronizer's stages stand together in their own order, so that no chain ends on a first stage.
For shift, drive ``test_mode`` and ``scan_en`` to 1 and both clocks at 25 MHz. ``test_mode`` at 1
bypasses the reset synchronizers, so the reset pins act directly, and forces the plane clock gates
open. In function mode hold ``test_mode`` and ``scan_en`` at 0. The 526 unused spare flops are on
no chain. Each level's flow stitches its own chains by its own placement, so the order of the
registers differs between the block, the grade and the low-power build, and the chain lengths do
not. The flow's shift simulation passes a pattern through all eight chains of each level's final
netlist unchanged (``make scan-check-final``).

Plane clock gating
------------------

Each plane has its own clock gate (``u_plane_X/u_clock_gate/u_cell``, ``sg13g2_slgcp_1``), enabled
by its bit of the page settings' plane enables. The gate feeds the plane's FIFO, decoder, tile
buffers and readout. On a monochrome page only the K plane is enabled, so the clocks of the C, M
and Y planes stop at their gates while the parser, fetch sequencer and output control keep running.
You need to do nothing for this.

Power
-----

The block has one supply pair, VDD and VSS, at 1.08 V to 1.32 V. The SRAM array supply is tied to
VDD inside the block.

The supply pins are vertical TopMetal1 straps, 2.2 um wide, that run from 10.7 um to 1,263.2 um in
y (run R3's abstract). Each net has 33 such straps at a pitch of 75.6 um, and short straps beside
the vertical gap at x = 1,636.2 um (VDD) and 1,640.8 um (VSS). The first VSS strap is centred at
x = 23.68 um and the first VDD strap at x = 61.48 um, 37.8 um east of it. You must provide
horizontal TopMetal2 lines for VDD and VSS across the block, at a pitch of 75.6 um or less for each
net, with TopVia2 at every crossing with a TopMetal1 strap of the same net. The block's static drop
was analysed with VDD lines at y = 24.94 + 75.6 k um and VSS lines at y = 62.74 + 75.6 k um as its
feed points.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run R5, ECO 2)
   * - Power on the sustained workload, typical corner, all four planes enabled
     - 103.6 mW (internal 84.0, switching 19.6, leakage 0.014; of which clock 34.6 and SRAM 22.2)
   * - Workload run
     - 212,228 ns at 140 MHz and 125 MHz, 21,995 nJ
   * - Static drop, VDD
     - 0.103% (1.23 mV), estimate
   * - Static drop, VSS
     - 0.134% (1.61 mV), estimate

The drop figures are estimates, because they rest on the assumed TopMetal2 feed above. The static
drop limit is 2% per rail for the chip and block together, and their drops add. The block takes
0.25% of each rail, about twice the larger of its two measured drops, which leaves 1.75% (21.0 mV
at 1.2 V) for your grid between the supply pads and the TopVia2 crossings. If your TopMetal2 pitch
is wider than 75.6 um, the block's drop must be analysed again.

Keep 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over
50 um (the kit's TM2.bR), in power straps and rings too. Straps wider than 5 um above the block must
therefore stand at least 5 um apart.

Keep-outs
---------

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline, so over the block you
may route on TopMetal2 only. The block has no TopMetal2 of its own. Its core is inset from every
edge, and only the signal pins and the TopMetal1 straps reach into that margin, so your cells and
wires may come up to the outline. Connect to a signal pin from outside the outline on the pin's
own layer.

What the DMA must do
--------------------

* Answer the requests on ``dma_req_*`` in the order in which you take them, with one tile record
  for each.
* Store each record at the band's base plus 64 times the tile's offset, so that every record is
  aligned to 64 bytes.
* Send each band's page settings and band settings before its table. Send the table of band k + 2
  only after you have taken the last request of band k, so that a table never finds both banks in
  use.
* Keep ``s_axis_tkeep`` all ones and mark the last beat of every packet with ``s_axis_tlast``.
* Order the payload beats of each record by need. Any order decodes correctly, but only the order
  by need keeps the planes in step at full throughput.
* Deliver the first beat of each record within about three tile periods (about 13 us, estimate)
  of taking its request, or the throughput falls.
* After a core reset alone, finish the packet that you are sending or presenting, take the
  request that waits on ``dma_req_*``, if one does, and answer it with the others that you have
  taken. The block discards those packets and records. Begin no other packet until ``core_rst_n``
  has been high for five ``fab_clk`` cycles, and then send the page settings, band settings and
  table again.
* After a fabric reset, reset the DMA with the fabric domain and send again every band from the one
  that the block was walking, each with its page settings, band settings and table. The block keeps
  the staged settings, which may already be those of a later band, and drops both banks.
* Where the two resets overlap, reset the DMA with the fabric domain, and send the page settings,
  band settings and table again.

What the screener must do
-------------------------

* Start a tile by driving ``scr_tile_start`` high while ``scr_tile_ready`` is high. The tile is taken
  at the first rising edge at which both are high. You may pulse the start for one cycle or hold it
  high, and a start held high takes each tile at the edge at which it is offered.
* Raise the start only while ready is high, or hold it high from the core reset on. From release 1.3
  a start that rises while ready is low sets the start flag (``err_flags`` bit 3), even when it is
  held until ready rises and then takes the tile, and a start that stays high after its tile has been
  taken sets none. In releases 1.1 and 1.2 every cycle of a start while ready was low set the flag, so
  a start held for more than one cycle set it on every tile.
* Take the 512 sample pairs of each tile on consecutive cycles, starting six cycles after the start.
  The block cannot pause a tile once it has started. The bench measures six cycles for every tile,
  and at 766d167 a tile at most every 543 core cycles over the 2:1 codes of its workload (555 on the
  grade). That is the longest over those codes, not over every 2:1 tile: a code whose slow words
  meet the byte store's take rule (design review, row 72) behind the other planes' heads can take
  longer, and the project gives no bound over every 2:1 tile. The decoder up to 805d638 takes up to
  635 on the pair-copy-C code and 666 on the chained five-byte code (plan, section Decoder
  throughput).
* Read ``scr_tile_x`` and ``scr_tile_y`` with the first pair of each tile.
* Go on starting tiles whenever ready is high. A change of rotation or plane enables waits until
  the block has delivered every tile of the old settings.

Hand-off views
--------------

``make views`` writes every view from the final database, the layout that sign-off judges, into
the ``views`` folder of the build, and then reads each one back. For release 1.3 ``make eco2-views``
runs the same rules on ECO 2's final database, into ``build/eco2/back/views``, as ``make
eco1-views`` does for release 1.2. Each timing view is written in an
OpenROAD session that loads one corner only, because with several corners loaded a model or a
latency mixes them.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - GDS
     - ``rbd.gds``
     - the DEF of the final database, streamed by KLayout with the kit's layer map and the cells'
       and SRAMs' own layouts. Sign-off's DRC and LVS read the same file.
   * - Abstract
     - ``rbd.lef``
     - OpenROAD's abstract writer, with each layer's obstruction widened to the whole outline
   * - Netlist
     - ``rbd.v``, ``rbd_pg.v``
     - the final netlist without fill cells, with antenna diodes, and once more with supply
       connections
   * - Parasitics
     - ``rbd_slow.spef``, ``rbd_fast.spef``
     - extracted as sign-off extracts, with the kit's OpenRCX rules and sign-off's via resistances.
       The capacitance unit is 1.12 pF at the slow corner (maximum RC) and 0.88 pF at the fast
       corner (minimum RC).
   * - Liberty
     - ``rbd_slow.lib``, ``rbd_fast.lib``
     - OpenSTA's timing model of the ``func`` mode with the long-life derates and propagated
       clocks, at 1.08 V and 125 C and at 1.32 V and -40 C. The clock ports have no driving cell,
       so their arcs hold none of your driver's delay. VDD and VSS are supply pins.
   * - Constraints
     - ``rbd_func_slow.sdc``, ``rbd_func_fast.sdc``, ``rbd_shift_slow.sdc``, ``rbd_shift_fast.sdc``
     - written by OpenSTA after reading each mode's constraints at each corner. The budgets name
       the register nearest the mean clock arrival, which is a different register at each corner
       (in ECO 2's views of run R5 ``u_ingress/g_word[4].word[3]`` at slow and
       ``u_ingress/g_word[3].word[47]`` at fast on ``fab_clk``), so use the file of the corner that
       you time. Each file holds the
       clocks, uncertainties, derates, slew limits, case analysis, port delays, drivers, loads and
       exceptions, and sources nothing.
   * - Clock-trunk report
     - ``rbd_clock_trunk.rpt``
     - every segment of every trunk net of both clocks with its layer, width, spacing and verdict,
       followed by the summary

The GDS holds an ``sg13g2_antennanp`` diode of its own at every macro input pin and at every cell
input that a macro output drives (plan, section Antenna diodes at the macros), since the router's
antenna check sees neither the metal nor the gates inside the SRAMs. Beside sign-off's antenna
check, the project runs a strict copy of the kit's antenna deck on each level's GDS, with the SRAMs'
own metal and gates and a diode or driver counted only from the metal that joins it
(``make antenna-strict``); its result for each level is in the README. A chip-level antenna check
that reads the block as a black box sees none of this.

The read-back reads each view once in the tool that a chip team would use and compares it with the
ports of the final database. It fails where a view can't be read or disagrees.

.. list-table::
   :header-rows: 1

   * - Reader
     - What is compared
     - Result on ECO 2's views of run R5
   * - OpenROAD, the kit's technology LEF and ``rbd.lef``
     - outline, every pin's name, direction, use, layer and rectangle, the specification's edge
       of every signal pin, obstructions over the outline on Metal1 to TopMetal1, nothing on
       TopMetal2
     - 231 pins equal, obstructions cover the outline on all six layers
   * - OpenROAD, the kit's LEFs and each netlist
     - ports and directions, every cell and its master, the net on every signal pin, and in
       ``rbd_pg.v`` every supply pin on VDD or VSS
     - 229 and 231 ports, 58,227 cells and 190,566 pin connections equal the layout's (133,852
       fill cells left out)
   * - KLayout, ``rbd.gds``
     - one top cell, the outline, every pin shape and its label, no TopMetal2 shape in any cell,
       a layout for every placed cell
     - 301 pin shapes and 231 labels equal, no TopMetal2
   * - KLayout, ``rbd.lef``
     - every pin shape, obstructions over the outline, nothing on TopMetal2
     - equal
   * - OpenSTA, both Liberty files
     - pins and directions, supply pins, a clock-to-output arc on every output, every fast
       clock-to-output table faster than its slow one
     - 229 pins at each corner, 139 of 139 outputs timed, 278 tables faster at fast
   * - OpenSTA, from the views folder alone: ``rbd.v``, the SPEF and each SDC
     - no line that reaches outside the views, every driver on a net annotated in full, no
       warning on reading, check_setup and the setup and hold WNS and TNS equal to those of the
       project's constraints within 0.5 ps
     - all four files equal, for example setup +0.4499 ns and hold +0.2300 ns in ``func`` at slow,
       hold +0.0477 ns at fast, as sign-off read; the 6,835 open outputs of the spare cells have no
       net and are left out
   * - Clock-trunk report
     - the header, one row for each segment in the summary, the summary and the verdict
     - 3,722 segments of 807 nets, verdict pass

``check_setup`` reports the same lines for the views as for the project's constraints. The reset
inputs have no input delay, because a maximum delay bounds them instead, the first stages of two
synchronizers (``u_fab_clear`` and ``u_tracker/u_core_reset_sync``) are unconstrained endpoints, and
the clock pins of the 525 unused spare flops are unclocked, because they are tied low.

Spare cells and metal-only changes
----------------------------------

From release 1.2 on the block carries 526 groups of spare cells, added by ECO 1 on a grid over the
west column, both logic channels and the east column. The implementation plan (section Sizes and
margins, Spare cell grid) lists a group's cells and derives the grid. A group ``spare_<column>_<row>``
holds cells such as ``spare_21_5_nand2_0`` and ``spare_21_5_sdfrbpq_0`` and tie nets such as
``spare_21_5_low_0`` and ``spare_21_5_high_0``. Every input is tied, every output is open, and the
cells are FIRM and ``dont_touch``, as are their tie nets. ``make spares-check
SPARE_DATABASE=...`` lists the groups by region, the loads of every spare tie cell and the farthest
decoder or readout cell from a whole group, and fails if a spare that is not on the list of used
spares sits on a clock net or a chain.
In release 1.3 ECO 2 uses ``spare_8_0_inv_0``, ``spare_8_0_and2_0`` and ``spare_8_0_sdfrbpq_0`` at
the south-west corner, so 525 groups are whole. The farthest decoder or readout cell is still
66.88 um from a whole group.

A later change that must keep the base layers starts from ECO 1's final database, or from a later
metal-only ECO's, and rewires spares only. ECO 2 (``eco/eco2_rewire.tcl``) is the worked example.
To use a spare gate:

1. Take the whole group nearest the logic that changes. ``make spares-check`` lists every group
   and marks the ones with a used spare.
2. Lift ``dont_touch`` from the cells that you rewire and from the tie nets that they leave. The
   database refuses to change their pins otherwise.
3. Hold the clock trunk and start an incremental global route (``global_route
   -start_incremental``) before you move a pin, so that the router sees every change. Do not make
   a net again instead, as ECO 1's routing stage does for new cells, because that disconnects the
   group's unused spares from their shared tie nets, and they are ``dont_touch``.
4. Move the gate's inputs from the tie nets to their signal nets and connect its output to its
   loads. Destroy the wires of every net whose pins changed, the tie nets included, because an old
   tie wire still reaches a pin that now belongs to another net. An input that stays tied stays on
   its tie cell, and no tie cell drives more than seven inputs.
5. End the incremental route, route in detail and release the trunk. A diode would be a new cell,
   so clear an antenna violation in the route or take another spare.
6. Set ``dont_touch`` again on each tie net that still has loads, because it still ties the
   group's other spares, and list each used spare with its function, one a line. ``make
   spares-check SPARE_USED=<list>`` then reports them, and judges the 75 um distance rule with the
   whole groups only.
7. Compare with the start by ``[frozen]`` with ``base_layers`` kept.

A spare flop (``sg13g2_sdfrbpq_1``, the block's scan flop) takes a register change:

1. Connect ``CLK`` to the nearest leaf net of the register's clock that has no clock gate above it,
   if the register is not gated, and fewer than eight sinks, so that the leaf stays within the
   fanout limit. Connect ``RESET_B`` to a net of the domain's own reset that has fewer than eight
   loads, reached from the reset through buffers only. For a core register that a fabric reset
   must leave alone this is ``core_reset_n``, never ``core_side_reset_n``.
2. Join it to a chain of the same clock between two adjacent registers: ``SCD`` on the net that fed
   the register after it, ``SCE`` on that register's scan enable net, and its ``Q`` to that
   register's ``SCD``. Choose the pair that gives the shortest new scan wires.
3. The chain grows by one. The shift simulation reads each chain's length from the chain report,
   so write the report again with the new length and pass it as ``SCAN_REPORT``. With the old
   length the simulation fails on that chain, which ``make eco2-check-tests`` shows.
4. Check the tree again with ``scripts/check_clock_tree.tcl`` and ``scripts/check_clock_slew.tcl``,
   because the leaf net gains a sink. Sign-off's ``[frozen]`` ``clock_tree`` counts the flop as a
   new sink, so list it under ``except`` with its reason. ``scripts/check_floorplan.tcl`` counts a
   clocked spare flop as a scan register on its chain and an unclocked one as unused.

The 150 MHz grade
-----------------

The block also comes in a 150 MHz grade, ``rbd_150``, for a faster engine of the same family. It is
release 2.0's RTL, the block's sources, built through the whole flow at a core period of 6.666 ns,
and it drops into the same place on the chip. Its hand-off views come from the grade's final
database, in ``build/rbd_150/back/views``, with the same files, names and read-back as the block's
(``make g150-views``). Release 1.4, the grade on release 1.3's RTL, is built at commit 47ddb64.

What stays as in the block:

* the outline, the pins and their order, which sign-off's ``[frozen]`` table holds to the block's
  final database, and the supply straps and the keep-outs;
* the function at the pins and the start latency of six cycles (the first pair at n+6). The tile
  period at 2:1 is counted in core cycles as the block's, and the stream brings fewer bytes a core
  cycle at 6.666 ns: at 766d167 the longest interval over the codes of the bench's workload is 555
  core cycles, against the block's 543 (README, targets table);
* the fabric clock at 125 MHz, the port budgets (3.6 ns outside on the west ports, 2.5 ns on the
  east and south ports), the long-life derates and uncertainty, and every timing exception;
* the eight scan chains on their ports, shift at 25 MHz, and the reset and test-mode rules. The
  chains are stitched by the grade's own placement (section Scan).

What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Block (run M5)
     - 150 MHz grade (run M5)
   * - Core clock
     - 7.142 ns
     - 6.666 ns
   * - Bound on crossings and on the asynchronous reset inputs (``set_max_delay``)
     - 7.0 ns
     - 6.5 ns, in both modes
   * - Worst setup slack, ``func``, slow corner
     - +0.4972 ns
     - +0.0751 ns
   * - Worst hold slack, fast corner
     - +0.0341 ns
     - +0.0165 ns
   * - Power on the workload, typical corner
     - 106.60 mW (clock 35.64, SRAM 22.01)
     - 113.46 mW
   * - Static drop with the TopMetal2 feed above, estimate
     - 0.128% (VSS), 0.103% (VDD)
     - 0.144% (VSS), 0.149% (VDD)
   * - Core clock insertion and skew, slow corner
     - 2.226 ns, 0.516 ns
     - 2.167 ns, 0.421 ns

Time the grade with its own views and constraints (``rbd_func_slow.sdc`` and the others of its
views folder), never with the block's, because the period and the bounds differ. The SDC files
of the block's repository take the grade's values from ``RBD_CORE_PERIOD_NS=6.666`` and
``RBD_MAX_DELAY_NS=6.5`` in the environment and the block's without them. The grade carries its own
526 spare groups, placed by its flow before routing by release 1.2's rules, so a metal-only change
on the grade starts from the grade's final database, as the section above describes for release
1.3. The sign-off command judges the grade as its own level, ``rbd_150``. In runs M5 and M7 the grade met
every target but the tile period, which is listed as open (section Open items).

The low-power build
-------------------

The low-power build ``rbd_lp`` is release 2.0's RTL with clock gates on its rarely loaded register
banks, which its patch adds, for a chip that must keep the block's heat down. It drops into the
same place as the block: the outline, the pins and their order are the block's, which sign-off's
``[frozen]`` table holds to the block's final database, and so are the supply straps and the
keep-outs. Its hand-off views come from the build's final database, in ``build/rbd_lp/back/views``,
with the same files, names and read-back as the block's (``make lp-views``). Release 1.5, the
build on release 1.3's RTL, is built at commit 47ddb64.

What stays as in the block:

* the function at the pins, cycle for cycle. ``make lp-equiv-release`` runs sign-off's ``equiv`` on
  the build's final netlist against the block's synthesized netlist, and it passed 6 of 6 items in
  runs M6 and M7;
* the start latency of six cycles and the tile period at 2:1, the block's at every code of the
  bench's workload (635 on the pair-copy-C code in run M7, 543 at most over the workload's codes at
  766d167);
* both clocks, the port budgets, the long-life derates and uncertainty, and every timing exception,
  from the block's own constraint files;
* the eight scan chains on their ports, shift at 25 MHz with every bank gate open through
  ``test_mode``, and the reset and test-mode rules. The chains are stitched by the build's own
  placement (section Scan).

What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Block (runs M5 and M7)
     - Low-power build (runs M6 and M7)
   * - Power on the workload, typical corner
     - 106.60 mW (clock 35.64, registers 41.84, logic 7.11, SRAM 22.01)
     - 74.02 mW
   * - Clock gates
     - 4 plane gates
     - 4 plane gates and 98 bank gates (``sg13g2_slgcp_1``)
   * - Worst setup slack, ``func``, slow corner
     - +0.4972 ns
     - +0.2954 ns
   * - Worst hold slack, fast corner
     - +0.0341 ns
     - +0.0335 ns
   * - Core clock insertion and skew, slow corner
     - 2.226 ns, 0.516 ns
     - 2.898 ns, 0.493 ns
   * - Static drop with the TopMetal2 feed above, estimate
     - 0.128% (VSS), 0.103% (VDD)
     - 0.166% (VSS), 0.110% (VDD)

The power of a monochrome page (K alone, the bench's ``pages`` run) was measured only on release
1.3's RTL, in run L7: 27.56 mW for the low-power build against 46.46 mW for release 1.3.

The build is not signed off. In runs M6 and M7 it passed every check of the sign-off command and
the project but the tile period of one 2:1 code, 635 core cycles against the specification's 600,
the block's (section Open items).

The bank gates are latch-based clock gates inside the block. Each gate's enable is timed against
its clock by the gate cell's own setup and hold checks, in both modes at both corners, and sign-off
met them in run M6. The chip does not time them again: the
Liberty models abstract the block from its ports, and their clock arcs and latencies include the
gated paths. Time the build with its own views, never with the block's, since the clock tree and
the cells differ. The build's static drop stays inside the block's share of 0.25% of each rail
(section Power). With ``test_mode`` high every bank gate is open, so a capture cycle in test loads
every gated register, as the plane gates' registers already do. The build carries its own 526
spare groups, placed by its flow by release 1.2's rules, so a metal-only change on the build starts
from its own final database. The sign-off command judges the build as its own level, ``rbd_lp``.

Open items
----------

Releases 1.4 and 1.5 are the last signed-off releases. Run L7 signed off release 1.5, the
low-power build on release 1.3's RTL, with ``SIGNOFF PASS``. In run R8 the sign-off command gave
``SIGNOFF PASS`` on all four of its levels: ``rbd`` for release 1.1, ``rbd_eco1`` for ECO 1,
``rbd_eco2`` for ECO 2 and ``rbd_150`` for the 150 MHz grade, and every project check passed on
each, among them the clock-trunk report on ECO 2's and the grade's databases: every segment on
Metal4 and Metal5 at 0.4 um, none under 0.42 um from another wire, and every pin joined.

Release 2.0's block is signed off in run M12, one ``make signoff`` on a clean checkout of 9baabc2:
``SIGNOFF PASS rbd: 29 passed``, with every project check passed, the strict antenna deck among
them, and the tile period at 543 core cycles. The 150 MHz grade gave ``SIGNOFF PASS rbd_150: 30
passed`` with the tile period at 555, but the strict antenna deck reads one gate of its GDS at 200.2
against 200 (README, ``signoff/pending``). The low-power build was not laid out, so use release
1.5's views for a low-power build until it is signed off, and note that release 1.5 has the reset
faults that release 2.0 mends (design review, rows 52 to 56).
