Dervock-RBD implementation plan
===============================

Dervock-RBD (level and top module ``rbd``) is one flat hardened block in IHP SG13G2. It contains the
kit's standard cells and ten kit SRAMs: eight two-port tile buffers
(``RM_IHPSG13_2P_256x32_c2_bm_bist``) and two single-port table memories
(``RM_IHPSG13_1P_256x32_c2_bm_bist``). It sits between the band DMA on the west and the halftone
screener on the east. What you see at the ports is specified in the Dervock-RBD interface. This plan
specifies how the block is built: its units and clocks, the floorplan, the clock tree and power
grid, and the sizes and margins that follow from them.

Synthesis is hierarchical, so every cell keeps the instance path of its unit. The floorplan,
placement and clock scripts find cells, macros and pins by query on those paths and on the macro
master names. There is no lower hardened partition.

Units
-----

The instance paths below are fixed. ``X`` stands for ``c``, ``m``, ``y`` or ``k``. The synchronizer
wrapper ``rbd_sync`` (three stages unless stated) is instantiated inside the crossing and reset
units.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Place
   * - ``u_fab_reset``
     - ``rbd_reset_sync``
     - ``fab_clk``
     - west column, at ``fab_rst_n``
   * - ``u_fab_side_reset``
     - ``rbd_reset_sync``
     - ``fab_clk``
     - west column
   * - ``u_core_reset``
     - ``rbd_reset_sync``
     - ``core_clk``
     - west column, south end
   * - ``u_core_side_reset``
     - ``rbd_reset_sync``
     - ``core_clk``
     - west column, south end
   * - ``u_ingress``
     - ``rbd_ingress_cdc``
     - ``fab_clk`` write, ``core_clk`` read
     - west column, at the stream pins
   * - ``u_tracker``
     - ``rbd_fab_tracker``
     - ``fab_clk``
     - west column, at the stream pins
   * - ``u_request``
     - ``rbd_request_cdc``
     - ``core_clk`` write, ``fab_clk`` read
     - west column, at the request pins
   * - ``u_parser``
     - ``rbd_parser``
     - ``core_clk``
     - west column, centre
   * - ``u_table0``, ``u_table1``
     - ``rbd_table_ram`` (macro ``u_tableN/u_sram``)
     - ``core_clk``
     - west column, north end
   * - ``u_fetch``
     - ``rbd_fetch_seq``
     - ``core_clk``
     - west column, centre
   * - ``u_plane_X``
     - ``rbd_plane``
     - gated ``core_clk``
     - the plane's lane
   * - ``u_plane_X/u_clock_gate``
     - ``rbd_clock_gate`` (cell ``u_cell``, ``sg13g2_slgcp_1``)
     - ``core_clk``
     - at the vertical gap, on the channel centre line
   * - ``u_plane_X/u_fifo``
     - ``rbd_plane_fifo``
     - gated
     - west end of the plane's channel half
   * - ``u_plane_X/u_decoder``
     - ``rbd_decoder``
     - gated
     - west end of the plane's channel half
   * - ``u_plane_X/u_buffer0``, ``u_plane_X/u_buffer1``
     - ``rbd_tile_ram`` (macro ``.../u_sram``)
     - gated
     - ``u_buffer0`` west of the gap, ``u_buffer1`` east of it
   * - ``u_plane_X/u_readout``
     - ``rbd_readout``
     - gated
     - east end of the plane's channel half
   * - ``u_out``
     - ``rbd_out_ctrl``
     - ``core_clk``, not gated
     - east column, except its ``err_flags`` registers

The ``err_flags`` registers belong to ``u_out`` but are placed at their pins on the south edge,
under the west column, because every port has its register next to its pin. The error pulses reach
them from the planes and the parser in one cycle. The ``fab_clear`` register sits in the west column
next to ``u_core_side_reset``.

Reset nets
~~~~~~~~~~

Each ``rbd_reset_sync`` has three flops. Its own domain's pin clears all three at once, and a second
input passes the stages as data. For the two side resets that input is the other domain's pin, so a
reset of one domain reaches the other at a clock edge of that domain, three edges after the pin
falls (four where the pin falls within the first flop's setup window), and leaves it three edges
after the pin rises. ``test_mode`` bypasses the flops.

.. list-table::
   :header-rows: 1

   * - Net
     - Made by
     - Asserted by
     - Resets
   * - ``core_reset_n``
     - ``u_core_reset`` from ``core_rst_n``
     - core reset, at once
     - page settings in force and staged, error flags, ``u_out``, tile buffer states and readouts,
       coordinate queue, ``fab_clear``
   * - ``core_side_reset_n``
     - ``u_core_side_reset`` from ``core_rst_n`` and ``fab_rst_n``
     - core reset at once, fabric reset at a core edge
     - core halves of both FIFOs, parser packet state, fetch sequencer and banks, tag queue, plane
       FIFOs and decoders
   * - ``fab_clear``
     - register on ``core_clk`` fed from the stage before ``core_side_reset_n``
     - fabric reset, at the core edge at which ``core_side_reset_n`` falls
     - drops the tiles that are not kept, truncates the coordinate queue
   * - ``fab_reset_n``
     - ``u_fab_reset`` from ``fab_rst_n``
     - fabric reset, at once
     - ``u_tracker``, the stream pin registers, ``s_axis_tready``, the ``dma_req_`` output registers
   * - ``fab_side_reset_n``
     - ``u_fab_side_reset`` from ``fab_rst_n`` and ``core_rst_n``
     - fabric reset at once, core reset at a fabric edge
     - fabric halves of both FIFOs, the fabric-side ``tkeep`` error flag

A reset therefore changes nothing in the other domain between its clock edges. Registers that the
other domain's reset leaves running (the stream pin registers, ``s_axis_tready``, the tracker and
the ``dma_req_`` registers on the fabric side, and every register on ``core_reset_n`` on the core
side) see the cleared logic from the edge at which the side reset falls, like any register output.
The recovery check on the side reset nets bounds their delay, and with it the delay of the clear,
to less than one period.

Four rules keep the FIFOs whole across a reset of one side:

* The reset pin clears the half in its own domain at once, and that half's Gray pointer jumps to
  zero. The other half takes the other side's pointer through three flops, and its side reset's
  flops take the pin, whose path the crossing bound holds under one period of either clock. So
  that half cannot use the jump before the edge at which its side reset's second flop falls. From
  that edge it reads (ingress) or loads (request) nothing, because the read or load is gated by
  that flop, and at the next edge its side reset clears its pointers and pointer synchronizer.
* ``s_axis_tready`` takes the fabric reset alone. A core reset drops it through the same second
  flop, at the edge at which the fabric half is cleared, so no beat is taken into a cleared half,
  and every beat that the DMA sees taken reaches the tracker.
* The FIFO words take no reset. A word that the other side is reading or loading when the reset
  arrives keeps its value, and a word is only read behind its pointer.
* A word is claimed at one edge, with a one-hot strobe register and a staged copy of its beat or
  request, and written from them at the next edge. A reset can only clear a strobe, so a decode of
  pointer bits that a reset clears through different buffers cannot load a word that the other
  side has still to read. The pointer moves at the claim, a period before the write. The other side
  uses a pointer three of its edges after it arrives at the earliest, at least 20 ns even at the
  150 MHz grade's 6.666 ns, and the word reaches it within one period and the crossing bound, so
  the word is written first.

The ``tkeep`` error level on the fabric side is cleared only by the core reset, through a
three-stage synchronizer on ``fab_clk`` (``u_core_reset_seen``) that no reset clears, so that a
fabric reset cannot clear a flag that the core side has still to sample.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``core_clk``
     - south edge, under the vertical gap
     - 7.142 ns (140 MHz)
     - 40 ns
     - parser, tables, fetch sequencer, planes, east interface
   * - ``fab_clk``
     - west edge, centre
     - 8.0 ns (125 MHz), asynchronous to ``core_clk``
     - 40 ns
     - west port registers, the FIFO sides that face the west, the tracker

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Plane clock gates
   * - ``func``
     - 0
     - 0
     - both at speed, asynchronous
     - enabled by the plane enables
   * - ``shift``
     - 1
     - 1
     - both at 25 MHz from the tester
     - forced open through their test enable

Each mode has its own SDC. The only crossings are the two FIFOs, the reset and ``fab_clear``
synchronizers, ``core_in_reset`` in the tracker and the ``tkeep`` error level. Every crossing path
is bounded by a maximum delay of 7.0 ns and excluded from hold, with the reason written above the
command. The asynchronous reset inputs get the same bound.

There are eight scan chains. Chain 0 holds the ``fab_clk`` registers (about 700, estimate) and
chains 1 to 7 hold the ``core_clk`` registers, balanced at about 800 each (estimate). No chain mixes
clocks, and no chain ends on the first stage of a synchronizer. The stitch finds a first stage by
its input, which is a register of the other clock, a reset pin, or a tie in a reset synchronizer
that its own reset pin clears, and keeps the later stages of its module right behind it.

Long-life set-up
----------------

Every SDC builds this set-up from the installed kit when the flow runs. Where the kit's own value is
tighter, the kit's value is kept.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - Late cell derate
     - 1.12 (5% OCV and 7% aging), SRAMs included
   * - Early cell derate
     - 0.95 (OCV only, no aging credit for hold)
   * - Net derates
     - 1.05 late, 0.95 early
   * - Uncertainty
     - 0.2 ns setup, 50 ps hold
   * - Maximum transition
     - 1.0 ns on data nets, 0.5 ns on clock paths (``set_max_transition -clock_path``)
   * - Clock trunks
     - every clock net from the root down to the nets that feed the leaf buffers, on Metal4 and
       Metal5 only, with a non-default rule of double width (0.4 um) and double spacing (0.42 um)
   * - Corners
     - slow 1.08 V 125 C for setup and hold, fast 1.32 V -40 C for hold

The kit's fast SRAM models are characterized at -55 C, not -40 C. The fast corner uses them as they
are. The SRAM input hold is bound by the slow corner anyway (see `SRAM input hold`_).

The leaf nets (a leaf buffer to its sinks, at most 8 sinks) use ordinary routing. A trunk net
reaches its buffer pins through stacked vias only. The project's clock-trunk report lists every wire
segment of every trunk net with its layer and width, and fails on a segment outside Metal4 and
Metal5 or narrower than double width. It also reads the slew at every pin of both clock trees at
each corner and mode and fails where one is over the clock limit.

Floorplan
---------

The block is a rectangle about twice as long west to east as it is tall. The data enters at the
west, is decoded along four plane lanes and leaves at the east, so every logic channel runs west to
east with the data.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width (estimate)
     - Contents
   * - West column
     - the rest of the width, at least 550 um (905.1 um at the frozen outline)
     - stream and request registers at the west pins, both FIFOs, tracker, parser, fetch sequencer,
       reset units, both table macros
   * - Plane lanes
     - 1,445.66 um (two tile macros of 702.83 um and the 40 um gap)
     - four macro rows and two logic channels
   * - East column
     - 150 um
     - ``u_out`` (output registers, tile start, ready and coordinates)

From north to south the lanes are stacked as follows. Each plane's row holds its ``u_buffer0`` west
of the gap and its ``u_buffer1`` east of it. Rows are mirrored in pairs, so every macro's pin edge
faces its own plane's logic.

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - Height (estimate)
     - Orientation
     - Pin edge faces
   * - C macros, against the north edge
     - 136.97 um
     - N
     - south, the north channel
   * - North channel (C logic above the centre line, M logic below)
     - 349.8 um
     -
     -
   * - M macros
     - 136.97 um
     - FS
     - north, the north channel
   * - Y macros, back to back with the M macros across one row of 3.78 um kept free of cells
     - 136.97 um
     - N
     - south, the south channel
   * - South channel (Y logic above the centre line, K logic below)
     - 349.8 um
     -
     -
   * - K macros, against the south edge
     - 136.97 um
     - FS
     - north, the south channel

The gaps of all four rows line up into one vertical channel of 40 um, which carries the clock trunk
and the few signals that pass between the two channels. Each plane's FIFO and decoder sit at the
west end of its half of the channel, near the parser, and its readout at the east end, near
``u_out``. The signal pins of both macro types lie along one long edge only, spread over its whole
length, and the capture registers of each macro sit on that edge at its ``DOUT`` pins.

The two table macros sit in the north part of the west column, centred in its width. ``u_table0``
stands against the north edge (N, pins facing south) and ``u_table1`` faces it across a channel of
100 um (FS, pins facing north), where the fetch sequencer reads them and the parser writes them. The
column below them stays free for the stream and request logic at the west pins and for the parser's
beat bus to the two channels.

Every macro has a placement keep-out of 10 um on each side. The gap is kept free of cells where it
passes the macro rows, so that it stays a routing channel, and so is the row between the M and Y
macros. The floorplan script places the macros by their instance paths. The placer keeps each unit
near its macros and pins by the netlist's own connections (see Channels below).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position
     - Layer
   * - West
     - ``s_axis_*``, ``dma_req_*``, ``fab_clk``, ``fab_rst_n`` (111 pins)
     - centre of the edge, stream north of ``fab_clk`` and requests south of it, at a pitch of
       2.52 um
     - Metal3
   * - East
     - ``scr_c_*`` and ``scr_m_*``
     - in the north channel, each plane in its own half
     - Metal3
   * - East
     - ``scr_tile_start``, ``scr_tile_ready``, ``scr_tile_x``, ``scr_tile_y``
     - between the two channels
     - Metal3
   * - East
     - ``scr_y_*`` and ``scr_k_*``
     - in the south channel, each plane in its own half
     - Metal3
   * - South
     - ``core_clk``
     - under the vertical gap
     - Metal2
   * - South
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``err_flags``
       (27 pins)
     - under the west column, where no macro blocks the entry
     - Metal2

Clock tree
----------

The ``core_clk`` pin sits under the gap, and its wire runs north through the gap past the K macros
to the root buffer, at the first place where cells may stand. A Metal4 trunk runs on north up the
gap to the centre line of the south channel and on to the centre line of the north channel, with a
trunk buffer at each. At each channel's crossing with the gap sit the two clock gates of that
channel's planes and the driver of one ungated branch. Three Metal5 branches therefore run west and
east along each channel's centre line.

.. list-table::
   :header-rows: 1

   * - Branch
     - Driven by
     - Feeds
   * - Gated, one for each plane
     - ``u_plane_X/u_clock_gate/u_cell``
     - the plane's FIFO, decoder, both tile macros, capture registers and readout
   * - Ungated, one for each channel
     - a buffer matched to the gate's delay
     - the west and east columns, which must keep running on a monochrome page

The branches sit at mid-row heights, between the power rails, where the power via stacks do not
interrupt them. Each branch drives at most 8 taps, and the tree stage splits a branch's sinks at
the back-to-back M and Y rows and at the top of ``u_table1`` in the west column, before it halves
the widest clusters. A tap with sinks both below
``u_table1`` and in the channel between the table macros had a level buffer below the macro and
leaf buffers in the channel, which the trunk could not reach around the macro. The leaf level
clusters at most 8 sinks to a buffer. Where the tree builder joins levels into one net of more than
8 loads, the stage splits that net's loads onto buffers of 8 at most in x order, each buffer at
its group's first load. Where such a group would be over 300 um wide, the same number of groups is
cut at the widest gaps of the loads' x order instead, each buffer again at its group's first load.
On the low-power build with the decoder of four runs a cycle (run M10), the first rule hung
``clock_branch_free_north``'s nine loads, from x = 204 to 2,499 um, on a group of 8 whose buffer
stood at its west end, and its far tap read 0.646 ns at the slow corner, over the 0.5 ns limit.
With the cut, the build's groups run from x = 208 to 895 um and from 2,396 to 2,495 um. A first
version put each cut group's buffer at the centre of its loads; the west one then stood under
``u_table1``, and the trunk stage left two pins unjoined in the channel between the table macros
(run M11). On the block and the grade every such group is at most 150 um wide, so the cut never
applies there. Clock latency and skew are
counted over every sink of ``core_clk``, SRAM clock pins included. The ``fab_clk`` tree is local to
the west column and follows the same trunk rules.

The trunk is drawn by a flow stage of its own, between global routing with its repairs and detailed
routing (``flow/trunk.tcl``), not by the stock routers, which put the short trunk nets on Metal2 and
Metal3 (runs T1 and T2). Each trunk pin gets a via stack straight up to a 0.4 um Metal4 pad, and each
net a tree of 0.4 um Metal4 (upright) and Metal5 (level) pieces on the routing tracks, 0.42 um from
every other shape. The trunk is then held as special nets with obstructions 0.21 um wider, and the
cells on it are locked, while the signals are routed globally again, their antennas repaired and
routed in detail; the routing and ECO stages then draw it back as regular wires at the trunk rule.
Two placement rules serve it:

* The clock-tree stage moves each trunk cell with a pin within 1 um of a supply via column (the
  via stacks under each TopMetal1 strap, every 37.8 um) by whole sites to the nearest clear place,
  and the global-route stage keeps the trunk cells in place while it legalizes its repairs. Both
  unjoined pins of run T4 lay on such cells.
* The trunk router keeps every group of Metal4 that touches gates but not the driver's output
  under an antenna ratio of 150 (the kit's cumulative limit is 200), counting the smallest trunk
  gate (``sg13g2_buf_2``, 0.2132 um2) for each load. Two branch nets of run T4 broke the limit
  that way.

Power grid
----------

The grid has three layers. VDD and VSS rails on Metal1 follow the standard-cell rows. Vertical
TopMetal1 straps, 2.2 um wide, run the full height of the block at a pitch of 75.6 um for each net,
the first VSS strap 13.6 um from the core's west edge and each VDD strap 37.8 um east of its VSS
strap. They are the block's supply pins, 33 of each net across the frozen outline. In the logic areas the
rails connect straight up to TopMetal1 through via stacks at every crossing, so Metal5 in the
channels stays free for signals and the clock branches. Over every macro, horizontal Metal5 straps
cross the macro's Metal4 supply pins and are connected to them and to every TopMetal1 strap above.

The Metal5 straps over a macro are 1.0 um wide, in VDD and VSS pairs 3.0 um apart, at a pitch of 27
um that starts 3 um from the macro's lower edge. A tile macro gets five pairs. The ``VDD!`` pins
cover only the interface band along the pin edge (47 um of a tile macro, 39 um of a table macro) and
the ``VDDARRAY!`` pins the array band beyond it, while the ``VSS!`` pins run the full height. At
this pitch at least one VDD strap crosses each band in either orientation. The grid script connects
``VDD!`` and ``VDDARRAY!`` to VDD and ``VSS!`` to VSS, which the platform's stock connections do
not.

TopMetal2 stays with the chip. The static drop is analysed with the chip's TopMetal2 lines as the
feed points, assumed horizontal at a pitch of 75.6 um for each net, crossing every TopMetal1 strap.

Sizes and margins
-----------------

The outline and channel figures below come from the frozen netlist (runs P8 and later). The other
figures are estimates made before the first run, except where a run is named with them.

Outline
~~~~~~~

The macros take 8 x 702.83 x 136.97 + 2 x 416.64 x 118.78 = 869,110 um². The frozen netlist has
757,686 um² of standard cells after scan replacement (41,514 cells from synthesis). At 52% starting
utilization the core area is (757,686 + 869,110) / 0.52 = 3.128 mm². At 2:1 and rounded up to
whole rows of 3.78 um and sites of 0.48 um this gives a core of 2,500.80 x 1,251.18 um (3.129 mm²,
52.0%). With margins of 10.08 um west and east and 11.34 um north and south, the die is 2,520.96 x
1,273.86 um (3.211 mm²). The outline stays fixed whatever the derived size.

Every level takes the frozen outline as given (``RBD_OUTLINE_GIVEN=1``). The floorplan reports the
size that the netlist would derive and the starting utilization, and the floorplan check holds the
core to the frozen outline and the starting utilization under the placement density. Release 1.3's
RTL started at 51.8%. Release 2.0's mended RTL with the decoder of four runs a cycle starts at
56.2% (section Decoder throughput).

The lanes and columns need at least 550 + 1,445.66 + 150 = 2,146 um of width. The width left over
goes to the west column, which comes out at 2,500.80 - 1,445.66 - 150 = 905.1 um.

Channels
~~~~~~~~

The four macro rows and the free row between the M and Y macros take 4 x 136.97 + 3.78 = 551.7 um of
the height. The two channels share the rest, (1,251.18 - 551.7) / 2 = 349.8 um each. The placement
of run P8 fills 53% of the core after design repair and scan stitching. Placement keeps each plane
in its half of a channel only through the netlist's own pull: each plane has its own beat register,
so that no bus is shared between the planes (run P8). Placement regions were tried and the placer
could not converge with them (runs P4 and P5).

Metal5 tracks
~~~~~~~~~~~~~

Over the macros Metal1 to Metal4 are blocked, so Metal5 is the only signal layer there. The
platform's own track grid misses the cells' grid, so the floorplan makes tracks at 0.42 um in y on
every horizontal layer. That gives 136.97 / 0.42 = 326 Metal5 tracks over a macro row and 349.8 /
0.42 = 832 in a channel. Metal5 density must stay between 35% and 60% in every window of 200 um.

.. list-table::
   :header-rows: 1

   * - Use of Metal5
     - Over one macro row
     - In one channel
   * - Power straps, 1.0 um wide with 0.24 um spacing, 4 tracks each
     - 10 straps, 40 tracks
     - none
   * - Clock trunk
     - none (the trunk crosses the rows on Metal4 in the gap)
     - 3 branches at double width and spacing, 3 tracks each, 9 tracks
   * - Long west-to-east signals
     - parser to ``u_out``, about 40, if the router takes them over the M and Y rows
     - about 190 for each plane, shared with Metal3
   * - Total against the offer
     - at most 80 of the 195 tracks that the 60% density allows
     - the via stacks interrupt about 22% of the tracks every 75.6 um, which leaves about 555
       continuous tracks on Metal5 and as many on Metal3 for about 380 long wires

The long wires of a plane are its decoder's port A bus and port B read data to and from
``u_buffer1``, its readout's addresses to ``u_buffer0`` and the read data back, about 190 in all,
each up to 1,450 um long. No buffer can be placed over a macro, so a signal that crosses a whole
macro row (1,446 um of Metal5, about 990 ohm and 124 fF with the platform's wire parasitics) needs a
driver of at least ``sg13g2_buf_8`` to stay well under the 1.0 ns data transition limit. The Metal5
budget does not bind. The first global route replaces these counts with its congestion report.

Power and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~

The block power is estimated from the kit's Liberty at the slow corner. Sign-off run B6 measured
103.2 mW at the typical corner on the workload run's activity (clock 34.4 mW, SRAMs 22.3 mW) and a
static drop of 0.27% (3.23 mV) with the feed points assumed below.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power (estimate)
   * - Clock
     - 6,300 registers x (0.023 pJ for the flop's clock pin + 0.015 pJ for its share of the tree) x
       140 MHz
     - 34 mW
   * - Logic
     - 23,500 cells and 6,300 register outputs toggling at 15% of cycles, about 0.01 pJ and 0.02 pJ
       a toggle
     - 8 mW
   * - Tile buffers
     - 30.4 pJ an access x 3.5 accesses a cycle a plane (decoder write, row above on every second
       cycle, two readout reads at 90 degrees) x 4 planes x 140 MHz
     - 60 mW
   * - Tables and leakage
     - a few accesses for each tile, leakage in the nanowatts per cell
     - under 1 mW
   * - Block
     -
     - about 100 mW, 94 mA at 1.08 V

The grid is sized for the local peaks, not the mean. The cells' 42 mW, taken as 45 mW, come from 0.5
mm² of cell area, 83 mA/mm² where the placement is dense. The busiest tile macro (two reads a cycle
at 90 degrees) draws 8.5 mW, 7.9 mA, spread over its width. The resistances are the technology
LEF's: Metal1 0.135, Metal5 0.103, TopMetal1 0.021 ohm per square, 20 ohm per cut of Via1 to Via4, 4
ohm per TopVia1 cut and 2.2 ohm per TopVia2 cut. The limit is 2% of 1.08 V, 21.6 mV per rail.

.. list-table::
   :header-rows: 1

   * - Path, worst point between straps and feed points
     - Arithmetic
     - Drop (estimate)
   * - Metal1 rail, 0.44 um wide, 0.307 ohm/um, each rail serving 7.56 um of rows
     - 0.63 uA/um x 0.307 ohm/um x 75.6² / 8
     - 0.14 mV
   * - Via stack, Metal1 to TopMetal1, about 22 ohm
     - 48 uA x 22 ohm
     - 1.05 mV
   * - TopMetal1 strap between feed points 75.6 um apart
     - 6.3 uA/um x 0.0095 ohm/um x 75.6² / 8
     - 0.04 mV
   * - TopVia2 at the feed point, one cut
     - 0.48 mA x 2.2 ohm
     - 1.05 mV
   * - Logic area total
     -
     - 2.3 mV, 0.21%
   * - Metal5 strap over the busiest macro, 0.103 ohm/um, one VDD strap carrying the whole band
     - 11.2 uA/um x 0.103 ohm/um x 75.6² / 8
     - 0.82 mV
   * - TopVia1 at each strap crossing, two cuts
     - 0.85 mA x 2 ohm
     - 1.70 mV
   * - Via4 onto the macro's supply pins, about 8 cuts a pin
     - 0.25 mA x 2.5 ohm
     - 0.62 mV
   * - TopMetal1 and TopVia2 above the macro
     - as in the logic area
     - 1.07 mV
   * - Macro area total
     -
     - 4.2 mV, 0.39%

The worst drop is about a fifth of the limit. It grows roughly in proportion to the TopMetal1 pitch,
so the limit alone would allow a much wider pitch. The pitch stays at 75.6 um so that each strap
pair lines up with one cell of the chip's feed mesh, and so that the power estimate can be wrong by
a large factor without a grid change. Wider or more Metal5 straps over the macros would lower the
largest term, the TopVia1 cuts, at the cost of Metal5 tracks, which the drop does not need.
TopMetal1 at 2.2 um holds one TopVia2 cut with its 0.5 um enclosure (1.9 um) under a TopMetal2 line
of the same width. The currents stay far below the LEF's current-density limits (the Metal1 rail
carries 0.05 mA/um against 1 mA/um, a stack cut 12 uA against 0.4 mA). Static IR analysis on the
routed block replaces these figures.

SRAM read path
~~~~~~~~~~~~~~

The macro's read data goes straight into capture registers at its pins, with no logic between.

.. list-table::
   :header-rows: 1

   * - Item
     - Tile buffer
     - Table
   * - Clock to output, slow corner, 0.19 ns clock transition, 5 fF load (Liberty)
     - 5.33 ns
     - 5.20 ns
   * - Derated by 1.12
     - 5.97 ns
     - 5.82 ns
   * - Capture flop setup (``sg13g2_sdfrbp_1``, slow corner)
     - 0.29 ns
     - 0.29 ns
   * - Derate on the clock path that the macro and its registers do not share, about 0.3 ns
     - 0.05 ns
     - 0.05 ns
   * - Available, 7.142 - 0.2
     - 6.942 ns
     - 6.942 ns
   * - Slack (estimate)
     - 0.63 ns
     - 0.78 ns

A clock transition at the macro pin near the 0.5 ns limit raises the clock to output to 5.42 ns and
costs 0.1 ns of this slack, so each macro clock pin gets its own leaf buffer. Timing on the placed
design replaces the slack.

SRAM input hold
~~~~~~~~~~~~~~~

At the slow corner the macros need 0.85 ns (address) to 0.98 ns (data and bit mask) of hold at 0.1
ns transitions, up to 1.38 ns at 0.6 ns. The fast corner needs only 0.28 to 0.36 ns. A scan flop's
clock to output is 0.28 ns at the slow corner with the early derate. With no intended skew, each
input path therefore needs 0.98 + 0.05 - 0.28 = 0.75 ns of extra delay, 0.79 ns before the early
derate. Delay cells scale by about 0.44 from slow to fast, so the pads give 0.35 ns at the fast
corner, which covers its need. The slow corner sets the pads.

The macros have about 770 driven inputs (85 on each tile macro, port A data, mask, address and
enables and port B address and enables, and 43 on each table macro). One ``sg13g2_dlygate4sd3_1``
gives 0.54 to 0.66 ns at the slow corner, so each input takes about two delay cells, about 1,500
pads of 15 um² to 16 um² (about 0.024 mm²). Pins that share a net (the bit mask) share pads. The
pads add about 0.89 ns to the late path, which the stage easily absorbs. Scheduling the macro clock
pins early by the 0.2 ns that the skew budget leaves would save only a quarter of the pad delay, so
the flow pads first and uses early clock pins only if padding fails.

About 1,990 macro pins are tied (``A_DLY``, ``B_DLY``, the BIST inputs, the unused port B data and
mask, the table mask), and they share about 250 tie cells at a fanout of 8. The first placement
replaces both counts.

Antenna diodes at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's antenna check (``check_antennas``) counts neither the metal nor the gates inside a
macro. The kit's SRAM LEFs give each input up to 41% of the kit's cumulative ratio of 200 in its own
wire (``ANTENNAPARTIALMETALAREA`` over ``ANTENNAGATEAREA``: 14.73 um² of Metal2 over 0.20085 um² at
``B_ADDR[4]`` of the tile macro), so a net that the router's check passes can break the ratio in the
GDS, and a new route moves such faults from net to net. The kit's own deck misses most of them,
since it counts a driver or diode from Metal1 up as soon as any metal of the net joins it, and then
allows a ratio of 20,000.

Every macro input pin therefore gets an ``sg13g2_antennanp`` of its own, and so does every cell
input that a macro output drives (``flow/diodes.tcl``). The global-route stage adds them after its
repairs, so that no hold pad or repair buffer stands between a pin and its diode:

* a macro pin's diode takes the nearest free site in the rows in front of the pin, from the first
  row outside the 10 um halo outwards, clear of the trunk cells, the spare cells, the driven cells
  and a site beside each; it is set ``FIRM``, so that the legalizer moves other cells off it;
* a driven cell's diode takes the nearest free site in the cell's row or the four rows on either
  side, and a cell that the legalizer then moves out of reach gets another diode at a free site
  beside it;
* each pin is matched to a diode of its own on its net, the closest pairs first, within 40 um of a
  macro pin (the halo and the read data registers that stand in front of the pins) and 25 um of a
  driven cell's pin, so that the net can join a diode within a short wire of the pin, wherever the
  rest of it is routed. The strict deck below judges the routed result.

The later stages keep the rule. A pin that a repair moves to a new net first takes a spare diode
within reach, one that no pin of its old net is matched to; only a pin left without one gets a new
diode at a free site. The ECO stage does so after its repairs, the clock leaf ECO moves a macro
clock pin's diode along with the pin, and the low-power build's clock skew ECO gives a diode to each
macro clock pin that a delay stage moves to a new net. ``make diode-check`` reads a final database
and fails on any pin without a diode of its own within reach (``scripts/check_diodes.tcl``); ``make
diode-case`` removes the diode of ``u_plane_y/u_buffer0/u_sram`` ``B_ADDR[4]`` and sees the check
fail on that pin.

The routing and ECO stages run their first antenna repair round after detailed routing whether or
not ``check_antennas`` reads a violation, and later rounds only on violations. ``repair_antennas``
adds diodes only on nets over a ratio, whatever its margin of 20%, so a net just under the router's
ratio keeps none, and the router's ratios run a little under the strict deck's: on the block built
at 8b2dfec it read 198.8 on Metal2 at the input of the delay cell ``hold29453`` (net
``table_data[6]``), where the deck read 202.7, and on the grade of run M12 it read 199.53 on Metal3
at ``u_parser/place21537/A`` (net ``u_parser/net21546``), where the deck read 200.2. Diodes on the
nets near the router's ratio, other than those at the macros, are not yet added by any stage.

``make antenna-strict`` runs a strict copy of the kit's antenna deck on a level's GDS, with the
metal and the gates inside the macros: it counts a diode or a driver only from the metal that joins
it and holds every gate to the ratio of 200. The copy is written from the kit's deck into the build
folder at run time, and each of its three changes must take. ``scripts/check_antenna_report.py``
reads its report, gives each marker's gate, rule and cumulative ratio, and fails on any marker, a
missing report or a report without the deck's rules. ``make antenna-case`` runs both on a gate of
0.2 um² on a 50 um² Metal1 plate, which must fail at a ratio of 250.4, and on the same gate with a
diode joined by Metal1, which must pass.

Start latency
~~~~~~~~~~~~~

A start taken at edge n brings the first sample pair to the screener at edge n + 6, one cycle inside
the limit of 7. Each stage is one register to the next, and the floorplan sets the wire lengths.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Longest wire into it (estimate)
     - Path delay, slow corner derated (estimate)
   * - n
     - ``u_out`` start register at the east pin (``scr_tile_start`` and ready)
     - 20 um from the pin
     - 0.5 ns
   * - n + 1
     - readout address registers, east end of each channel half
     - 700 um from ``u_out``
     - 1.0 ns
   * - n + 2
     - tile macro clocked, address at its pins
     - 1,100 um to the address pins of ``u_buffer0``, with hold pads
     - 2.0 ns
   * - n + 3
     - capture registers at the macro's ``DOUT`` pins
     - none
     - 6.3 ns (see `SRAM read path`_)
   * - n + 4
     - readout select register (``pair_data``, ``pair_valid``)
     - 1,400 um from the west end of ``u_buffer0``, then byte and buffer selection
     - 2.5 ns
   * - n + 5
     - ``u_out`` east output registers
     - 350 um
     - 1.0 ns
   * - n + 6
     - the screener samples the pins
     -
     - 2.5 ns of the screener's budget

Every stage except the macro read fits in less than 40% of the 6.942 ns that a stage may use. The
latency is the same at every rotation because every rotation uses the same stages. The first
placement's timing replaces the delays.

Decoder throughput
~~~~~~~~~~~~~~~~~~

A decoder emits one sample pair a cycle (a pair step), or a whole buffer word of four samples in a
cycle at an even pair (a word step). A pair step takes up to two runs, and decodes the second header
at each of the window bytes where it can start.

A word step takes up to four samples of the current run and then the runs whose headers follow in
the window, until the word holds four samples. It can read repeat, copy and literal runs. The bytes
that it reads are the current literal run's samples, each new header, a repeat's value and a new
literal's samples, at most eight for four samples (four 1-sample literals), so every word fits the
decoder's eight-byte window. The bytes must be held in the decoder's byte store, which holds only
the plane's code for the tile, up to its end. A reserved header ends the walk. A word step is also
taken only where the pair step at the word's first pair would advance, so a reserved or overlong
header that the pair step reads stops it too. In either case the decoder takes pair steps, which
find the format error at its own sample. In the last 64 samples, where a run can be overlong, a word
step reads no header but one at byte 0, and only after at most one sample of a repeat or copy run,
which is the header that the pair step checks. In every other case the decoder takes a pair step.
The fill after a format error is written in pair steps.

A word step consumes each header that it reads and the bytes of its samples. The last run that it
reads becomes the current run with the samples that did not fit, and a repeat keeps its value in the
run register. In row 0 a copy run's lanes are zeros. The write port takes the word unmasked.

A word therefore takes one cycle before sample 960 whenever its bytes are held, and a decoder whose
bytes are all held takes 240 word steps and at most 32 pair steps, 272 cycles, for a tile. A window
of four bytes would leave words of five bytes or more (for example two 1-sample repeats and a
2-sample copy) to two pair steps. A plane whose 2:1 code holds many of them behind the other planes'
bytes then keeps the others waiting on the stream in turn, and the chained five-byte code of the
table takes 666 cycles with such a decoder (record M8).

The window shifts by up to eight bytes a cycle. The 16-byte store takes a plane FIFO entry of eight
bytes in a cycle that starts with eight or fewer bytes held, a rule that reads registers alone, so
that the plane FIFO's pop stays off the walk's path. A word of six to eight bytes can therefore
leave the store with too few bytes for the next step while the FIFO holds them, and the next step
then waits a cycle or falls back to pair steps. A run of eight-byte words takes two cycles a word
whenever the store's count is not a multiple of eight, which is pair speed. The staggered dense code
of the table places such runs in the four planes in turn.

The walk must close in one cycle with the byte-pointer update. It is decoded in parallel. For each
of the eight window bytes and each count of samples already in the word (0 to 3), an entry decodes
that byte as a header, and selects the entry of the header that follows its run, or ends the word.
The chain is at most four such selections, one for each run, each steered by a header's own kind and
length, so no position or length is added in series. The entries carry the end of the step as a
one-hot byte count from 0 to 8, the byte of the last header and the samples that it gave, and for
each lane the byte of its sample or a mark for the row above. The next run's length is then one
subtraction from the last header's length. Each entry that ends the word also checks that the byte
count covers the bytes up to its end, so the step needs no compare after the chain.

A copy run reads the word above in the decoder's first pipeline stage and writes in its fourth, and
the row above is 16 pairs back, at least 8 cycles even in word steps, so a read never meets a write
still in the pipeline. At the slow corner the loop has 6.942 - 0.45 (clock to output) - 0.3 (setup)
= 6.2 ns, and 5.7 ns at the 150 MHz grade's period.

The requirements accept a decode width of 2 to 4 samples a cycle after trial synthesis. In the
block's synthesis each decoder takes 71,600 to 73,000 um² against 48,400 to 48,700 um² for the
decoder of at most two runs a cycle, and the block 1,647,765 um² against 1,554,108 um² (6.0% more,
macros included). Synthesis gives 53,440 cells against 42,785, and the starting utilization on the
frozen outline is 56.2% against 53.2%.

The readout takes 512 cycles and ready returns about 8 cycles after the last pair, so the screener
can restart every 520 cycles. The steady-state period is the larger of the decoder's tile time and
these 520 cycles.

The stream carries 64 bits at 125 MHz, 1,000 MB/s. A tile record at 2:1 is 1 header, 256 payload and
8 tag beats, 265 beats or 2,120 ns, which is 297 core cycles. The ingress FIFO's eight words return
to the stream after about 64 to 72 ns through both synchronizers, so the stream runs at about 92% of
its rate when it is never idle, about 6.6 bytes a core cycle for the four planes or 321 cycles a
record (estimate). A plane takes up to 8 beats of its next record ahead of its decoder (the plane
FIFO), and the records' beats come in order of need by sample position, so every plane's decoder
waits for the bytes that all four planes need up to its position.

The slowest 2:1 codes are therefore those in which one plane's bytes come behind the other planes'
heads on the stream. M, Y and K can need all of their 511 or 512 bytes in the first quarter of the
tile, about 250 samples, which the stream delivers in about 250 core cycles. Plane C then has about
774 samples left, which take about 194 cycles in word steps. A plane whose code needs its bytes late
can also hold another plane behind it, since a plane takes at most eight beats ahead of its decoder.

.. list-table::
   :header-rows: 1

   * - Code of each plane, 2:1
     - Tile time (estimate, before about 20 cycles of start, end and ready)
     - ``bench_tile_cycles``, block and grade
   * - 249 one-sample runs (498 bytes), then 13 copy runs of up to 64 samples (first quarter)
     - the stream, about 300 cycles for the heads of all four planes, then word steps
     - 518, the readout's period; 518
   * - 102 one-sample runs (204 bytes), then 308 copy runs of up to 3 samples (short copy)
     - about 90 cycles for the head, then word steps, about 240 cycles
     - 518; 518
   * - 146 one-sample runs (292 bytes), one copy run of 5 samples, 218 copy runs of 4 samples
       that start at samples 151, 155 and on to 1019, and one of 1 sample (offset copy)
     - about 143 cycles for the head, then word steps, with pair steps in the last 64 samples,
       about 237 cycles
     - 518; 518
   * - random runs of the ``workload`` case
     - the stream, about 321 cycles
     - 518; 518
   * - 512 copy runs of 2 samples in every plane (pair copy)
     - 240 word steps and 32 pair steps, 272 cycles, behind the stream's 321
     - 518; 518
   * - a copy run of 1 sample, 510 of 2 and one of 3 in every plane (offset pair copy)
     - 240 word steps of three runs and 32 pair steps, behind the stream's 321
     - 518; 518
   * - 512 copy runs of 2 samples in plane C, the first-quarter code in M, Y and K (pair copy C)
     - C waits for the other planes' heads on the stream, then takes 178 word steps and 32 pair
       steps: about 250 + 210 cycles
     - 518; 518
   * - plane C: 12 copy runs to sample 624, then 100 words of two 1-sample repeats and a 2-sample
       copy (5 bytes a word); the first-quarter code in M, Y and K (five-byte C)
     - C runs to sample 260 on its first beat while the heads stream, about 230 cycles, then
       word steps: about 420 cycles
     - 518; 518
   * - plane C: 8 copy runs to sample 352, then 168 words of a 1-sample literal and a 3-sample copy;
       the first-quarter code in M, Y and K (literal copy C)
     - about 250 cycles for the heads, then word steps: about 440 cycles
     - 518; 518
   * - plane C: two 1-sample repeats and four long copies in its first beat, so that its second beat
       is needed at sample 258, then 96 five-byte words up to sample 960 and 16 words that each read
       a header at byte 1; the first-quarter code in M, Y and K (held five-byte C)
     - C waits at sample 4 for about 230 cycles, then 240 word steps and 32 pair steps: about
       510 cycles
     - 541; 555
   * - K: the first-quarter code; C held as above, then 99 words of 5 or 6 bytes up to sample 652;
       M: 50 one-sample runs and copies, then 77 five-byte words from sample 652; Y: 244 one-sample
       runs, then copies to its last beat, needed at sample 1016 (chained five-byte)
     - each plane waits in turn for beats that come behind another plane's: about 520 cycles
     - 543; 552
   * - M, Y and K: the first-quarter code; C: copies of 64, 64, 64 and 56 samples, then 80 groups of
       two 1-sample repeats and a 6-sample copy, 18 groups of two 1-sample repeats and a 2-sample
       copy, and 17 copy runs in the last 64 samples (paired repeat C)
     - about 250 cycles for the heads, then word steps: about 450 cycles
     - 518; 518
   * - plane p (C, M, Y, K for p = 0 to 3): 4p copy runs of 64 samples, a 1-sample copy, 223
       one-sample repeats, then copy runs to sample 1023, 460 bytes a plane (staggered dense)
     - each plane's repeats come in its own quarter, as words of eight bytes that the store's take
       rule can hold to two cycles a word: about 490 cycles for the slowest plane
     - 518; 518
   * - the same without the 1-sample copy, 224 repeats and 461 bytes (staggered dense even)
     - about 410 cycles
     - 518; 518

The ``workload`` case holds every code of the table in every rotation, and ``bench_tile_cycles`` is
the longest interval between successive starts in steady state over those codes, every tile of a
rotation but its first, with the screener starting each tile at the edge at which it is offered and
the DMA taking each request 2 to 12 fabric cycles after it is loaded. The grade's figures come from
the same bench at 6.666 ns, where the stream brings fewer bytes each core cycle. The decoder of
release 2.0 up to commit 805d638, which took at most the current run and one more in a word step,
gives 635 cycles on the pair copy C code, 588 on literal copy C and 666 on chained five-byte (record
M8).

The figure bounds the table's codes, not every 2:1 tile. A code whose slow words leave the byte
count short under the store's take rule (design review, row 72), behind the other planes' heads on
the stream, can take longer than any row of the table; no run has searched for the longest 2:1
tile.

Clock tree budget
~~~~~~~~~~~~~~~~~

The longest clock path runs from the pin under the gap (x = 696 + 702.83 + 20 = 1,419 um) up the
trunk to the north channel's centre line (863 um), west along the ungated branch to the west edge
(1,419 um) and north to the corner (286 um), 2,570 um in all. The path has about seven cell stages
(root buffer, two trunk buffers, the gate or its matched buffer, a branch repeater and two levels
above the sinks) of about 0.3 ns each at the slow corner, plus 0.15 ns of double-width wire. That is
2.25 ns, 2.5 ns with the late derate, against the 3.0 ns limit. A tree level more on the longest
path (about 0.34 ns) would still fit.

Skew is read as the spread of the derated latencies over every sink, so the late derate scales it by
1.12 and 0.6 ns of skew allows 0.54 ns of spread in the tree itself. The sinks nearest the root (K
logic beside the gap) pass the same number of levels with over 2,000 um less wire, and clock tree
synthesis adds delay there to match. It aims at 0.35 ns of spread, which leaves about 0.2 ns for
early macro clock pins. Trunk segments of up to 700 um on double-width Metal5 (0.34 ohm/um, about
0.11 fF/um) add under 10 ps each and keep the clock transition near 0.2 ns, well under 0.5 ns. The
clock tree run replaces these figures.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, so the SDC adds the mean
insertion delay to each external delay. Every port has its register next to its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - External delay
     - Left inside the block
     - Inside path (estimate)
   * - West inputs (``s_axis_*``, ``dma_req_ready``)
     - 8.0 ns
     - 3.6 ns
     - 8.0 - 3.6 - 0.2 = 4.2 ns
     - 0.3 ns, pin to register
   * - West outputs (``s_axis_tready``, ``dma_req_*``), 50 fF load
     - 8.0 ns
     - 3.6 ns
     - 4.2 ns
     - 0.8 ns, register and pin driver
   * - East input (``scr_tile_start``)
     - 7.142 ns
     - 2.5 ns
     - 7.142 - 2.5 - 0.2 = 4.44 ns
     - 0.5 ns, through the ready gate
   * - East outputs and ``err_flags``, 10 fF load
     - 7.142 ns
     - 2.5 ns
     - 4.44 ns
     - 0.6 ns

With a minimum external delay of 0, an input meets hold only if its inside path exceeds the hold
time plus the amount by which its register's clock arrives after the mean. The hold repair pads the
few inputs where it does not.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset pin stays low until every synchronized copy of it has reached its target, so that both
domains see the reset while it is still asserted. The slowest copy is ``fab_side_reset_n``, whose
flops sample ``core_rst_n`` on ``fab_clk``. The first flop takes the level at the first edge, or at
the second where the pin falls within its setup window, and the third flop falls two edges later,
at most 4 x 8.0 = 32 ns after the pin. One period of margin gives 40 ns, the length that the
interface specification sets for both resets. On ``core_clk`` the same 40 ns spans 5.6 periods,
more than the 4 that ``core_side_reset_n`` and ``fab_clear`` need. The tracker's view of the core
reset is the last flop of ``fab_side_reset_n``, so it needs no time of its own.

Spare cell grid
~~~~~~~~~~~~~~~

Every level carries groups of spare cells, so that later changes can be made on the metal layers
alone. ``spares_place`` in ``eco/spares.tcl`` places them after the clock tree, where filler cells
stand. Each grid point takes the cheapest whole group within 100 um, and a point with no room within
100 um, in a crowded corner of the west column, looks twice as far, which the stage reports. Where
the packing passes still leave a decoder or readout cell beyond 75 um, the group at the grid point
nearest each cell beyond 70 um is packed at its point as if only the trunk cells and the other
groups stood there, and detailed placement moves the design cells aside, with the trunk cells held
(``spares_make_room``). A packed group can leave cells that its grid place served, so this step runs
in up to three rounds; each gives the cells still beyond 70 um to their nearest grid points as well
and packs every point given cells so far again. A packing pass after the first that leaves a grid
point without room within 200 um is dropped, and the best earlier pass stands. No level has needed
either rule but the low-power build. You read the result with ``make spares-check
SPARE_DATABASE=...``, which runs ``scripts/check_spares.tcl``. The figures below come from run S1 on
a copy of release 1.1's final database.

.. list-table::
   :header-rows: 1

   * - Cells of one group
     - Count
     - Width (um)
     - Inputs, tied
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 16.80
     - 5 (``CLK``, ``RESET_B``, ``D``, ``SCD``, ``SCE``), low
   * - ``sg13g2_mux2_1``
     - 1
     - 4.80
     - 3, low
   * - ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - 1 each
     - 3.84
     - 2 and 1, low
   * - ``sg13g2_and2_1``, ``sg13g2_a21oi_1``
     - 1 each
     - 2.40
     - 2 and 3, high
   * - ``sg13g2_or2_1``
     - 1
     - 2.40
     - 2, low
   * - ``sg13g2_nand2_1``
     - 2
     - 1.92
     - 4, high
   * - ``sg13g2_nor2_1``
     - 2
     - 1.92
     - 4, low
   * - ``sg13g2_inv_1``
     - 2
     - 1.44
     - 2, low
   * - ``sg13g2_tielo``
     - 3
     - 1.92
     - drive 7, 6 and 6 inputs
   * - ``sg13g2_tiehi``
     - 2
     - 1.92
     - drive 5 and 4 inputs
   * - Group
     - 18
     - 56.64 (214.1 um²)
     - 28

Every output is left open. The flop has its clock and reset tied low, so it is held in reset, off
the clock tree and out of the scan chains. Each group has both tie polarities, and no tie cell drives
more than seven inputs, so a freed input can join one within the kit's fanout limit of 8. A group is
named ``spare_<column>_<row>`` after its grid point, counted from the south-west corner, and its
cells and tie nets carry that name (``spare_21_5_sdfrbpq_0``, ``spare_21_5_low_0``). The cells are
FIRM, and the cells and tie nets are ``dont_touch``. A later change must lift that mark from the
cells and nets that it takes, because the database refuses to connect them otherwise.

Groups stand only in the logic regions. They keep out of every macro and its 10 um keep-out, out
of the gap column over the macro rows and out of the free row between the M and Y macros. They also
keep 2.4 um (five sites) from every cell on a trunk net of either clock, and out of the rows above
and below it. A trunk pin's via stack has Metal2 and Metal3 pads that reach 0.36 um past the pin,
into the next row where the pin lies at the cell's edge, and the trunk keeps 0.42 um from other
metal, so this clearance keeps the spare cells and their tie wires off that metal. A group also
keeps one free site from the design's cells, as the placer's padding does, unless that puts one of
its cells more than 25 um from its grid point.

A decoder or readout cell (any standard cell under ``u_plane_*/u_decoder/`` or
``u_plane_*/u_readout/``) must have a whole group within 75 um. The distance to a group is the
largest straight-line distance from the cell's centre to the centre of a cell of the group. The flop
needs an unbroken run of fillers 16.8 um long, and the rest of the group stands within 24 um of the
flop's centre in the eight rows nearest its grid point. A group therefore fits a box of 48 x 30.24
um, and a group centred on its grid point has every cell within ½√(48² + 30.24²) = 28.37 um of
the point. Each cell of a decoder or readout is then served by the group of its nearest grid point
if half the diagonal of a grid cell is at most 75 - 28.37 = 46.63 um.

The logic channels start 627.48 um apart (10 um above the K and the M rows), so a row pitch of
627.48 / 9 = 69.72 um puts five grid rows in each channel at the same heights, 25.44 um inside its
keep-outs. The column pitch then follows from ½√(px² + 69.72²) ≤ 46.63 um as px ≤ 61.94 um, and
61.92 um (129 sites) is taken. The columns are centred on the core's width, 12.0 um from each edge,
and the rows continue at the same pitch over the full height of the west and east columns.

.. list-table::
   :header-rows: 1

   * - Figure (run S1)
     - Value
   * - Grid
     - 41 columns x 18 rows, 738 points, 212 of them in keep-outs
   * - Groups
     - 526: west column 241, north channel 116, south channel 115, east column 54
   * - Spare cells
     - 9,468 cells, 112,616 um²
   * - The design's own cells, fillers and antenna diodes aside
     - 48,654 cells, 847,628 um² (the synthesized size is 41,514 cells, 757,686 um²)
   * - Core utilization, macros included
     - 54.9% without the spares, 58.5% with them
   * - Farthest decoder or readout cell from a whole group
     - 66.88 um (``u_plane_y/u_decoder/_3637_``)
   * - Groups more than 25 um from their grid point
     - 110, the farthest cell 73.15 um from its point
   * - Groups placed without the free site
     - 130, with 445 cells that abut a cell of the design

Along the pin edges of the tile macros the capture registers and hold pads leave no run of fillers
long enough for the flop near some grid points, so those groups stand off their points and the
bound above does not hold there by itself. The placement therefore measures every decoder and
readout cell after packing. Where one is more than 70 um from a whole group, it packs again, up to
three times, with the grid points nearest such cells first, each placed to serve them. In run S1
the first packing already met 70 um. The spare cells are not part of the synthesized size, and the
report states them beside the design's own cells.

RTL freeze
----------

The RTL is frozen at the RTL of commit a10d336. The outline above was derived from that netlist at
52% starting utilization and is fixed in the flow settings. It still has to join the specification's
locked limits. After freeze an RTL change needs a reason from a report, a review or a failing test,
and the floorplan stops on a netlist whose derived size differs from the frozen one.

ECO 1
-----

Release 1.1 is the frozen design. Its RTL, constraints and flow stay as they are, so that ``make``
still builds run R3's database, and every later change is an ECO on that database. ECO 1 is the
first. It changes the codec's answer to a format error and sows the spare groups, and it is signed
off as its own level, ``rbd_eco1`` (``signoff/rbd_eco1.toml``), under limits equal to the block's.
Release 1.2 is ECO 1's final database, and its hand-off views come from it.

The change
~~~~~~~~~~

Release 1.1 fills a plane from a format error to sample 1023 with zeros, which prints a white hole
of up to 32 x 32 samples. From ECO 1 on, each of those samples repeats the sample 32 positions
before it, as in a copy run, and row 0 reads zeros (the interface, section Codec). In the decoder
every sample of the fill becomes a from-above sample unless it lies in row 0, so only the
``stage1_above`` bits and the above-read enable of each decoder change. The patches in
``eco/eco1/`` change the RTL, the interface, the model, the generator and the testbench, and
``make eco1-source`` applies them to a copy in ``build/eco1/src``. ECO 1's vectors stand in
``tests/cases/eco1/`` (the ``format`` case again and the new ``conceal`` case).

Functional patch
~~~~~~~~~~~~~~~~

No tool computes the patch, so ``eco/functional_patch.py`` derives it from the patched RTL:

1. ``make eco1-synth`` synthesizes the patched copy with the frozen flow's synthesis.
2. The script simulates release 1.1's final netlist and the patched synthesis on 32,768 patterns,
   with every register and macro output and every input port free (``test_mode`` and ``scan_en``
   low), and compares the input of every register and macro and every output. Exactly 12 inputs
   differ: ``D`` of ``stage1_above[0]``, ``stage1_above[1]`` and ``read_enable`` in each decoder.
3. From each changed input it walks back through the patched netlist until it meets a net whose
   value on every pattern equals a net of release 1.1, and copies the gates in between. Of equal
   nets it takes the one nearest the changed register that has room for one more load under the
   kit's fanout limit of 8, or inverts an equal complement. Release 1.1 carries the plane clear to
   each decoder through several buffers, and the nearest copy keeps the new wires short.
4. It simulates the patched inputs again and stops unless they equal the patched synthesis on every
   pattern. Sign-off proves the result against the synthesized patched RTL (``equiv``).

The ECO stage then reads release 1.1's final database, locks every start cell, creates the copied
gates (``eco1_<plane>_<n>``), moves the 12 inputs to them and removes the gates that no longer
drive anything, back to nets that still have loads. Each new gate goes to the nearest run of fill
with a free site on each side, near the mean of the cells that it joins. The spare groups follow
(Spare cell grid above), and fill goes back into the gaps. The routing stage makes every net whose
pins changed again, routes the changed nets incrementally with the clock trunk held as the routing
stage of release 1.1 holds it, repairs antennas with diodes placed beside the failing pins, and
releases the trunk, which checks that no trunk cell moved.

Budget
~~~~~~

Each decoder has three changed inputs, and the fill needs at most a few gates on each, so the plan
allows 12 copied gates and 12 removed gates a decoder. Antenna repair of the rerouted nets may add
up to 20 diodes. The spare groups add 526 x 18 = 9,468 cells. Start cells neither move nor change
size. The nets whose pins change are the copied gates' outputs and inputs and the nets that lose a
removed gate, at most 48 x 4 + 48 x 4 = 384, the 2,630 tie nets of the spare groups and the nets of
the diodes, 3,034 in all. The detailed router also moves start nets whose wires stand where a new
cell needs pin access. Run E3 moved 2,199 of them, 4.2 a spare group, and the plan allows twice
that, 8 a group or 4,208 in all. These bounds are ECO 1's goals in its sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Figure of sign-off's ``frozen``
     - Plan's bound
     - Run E3
   * - ``cells_added``
     - 9,468 + 48 + 20 = 9,536
     - 9,504 (36 gates and 9,468 spare cells; the check leaves the diode out, as it leaves out fill)
   * - ``cells_removed``
     - 48
     - 25
   * - ``cells_moved``, ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - 3,034 + 4,208 = 7,242
     - 4,930

Before the change the slack at the 12 changed registers was read at both corners on release 1.1's
database, and after it on ECO 1's (``make eco1-slack``, ``eco/eco1_slack.tcl``, extracted as
sign-off extracts). In run E3 the worst setup slack of the 12 fell from 1.986 ns to 1.593 ns at the
slow corner and the worst hold slack from 0.249 ns to 0.243 ns at the fast corner, so no touched
path comes near its limit.

ECO 2
-----

ECO 2 is the first change made on the metal layers alone. It starts from ECO 1's final database
(release 1.2), keeps every cell of it where it is, fill included, and rewires three spare cells of
one group. It is signed off as its own level, ``rbd_eco2`` (``signoff/rbd_eco2.toml``), under
limits equal to the block's. Release 1.3 is ECO 2's final database, and its hand-off views come
from it. ``make signoff`` builds and signs off ``rbd``, ``rbd_eco1`` and ``rbd_eco2`` in that
order, each after its own checks.

The change
~~~~~~~~~~

Release 1.2 sets the start flag (``err_flags`` bit 3) in every cycle in which ``scr_tile_start`` is
high while ``scr_tile_ready`` is low, so a screener that holds the start high to stream tiles sets
it on every tile. From ECO 2 on the flag is set only where the start rises while ready is low (the
interface, sections Tile output and Status flags). Start-taking and the start latency do not
change. The output control gains one register, ``start_low_last``, which holds ``!scr_tile_start``
of the cycle before and is reset to 0 by ``core_reset_n``, and the set term becomes
``scr_tile_start & !scr_tile_ready & start_low_last``. The reset value of 0 makes a start that is
high through a core reset count as high in the cycle before, and a fabric reset, which reaches the
core side through ``core_side_reset_n``, leaves the register alone. The patches in ``eco/eco2/``
change the RTL, the interface, the integration notes' screener section, the model, the generator
and the testbench, and ``make eco2-source`` applies them after ECO 1's to a copy in
``build/eco2/src``. The changed ``screener`` case stands in ``tests/cases/eco2/``.

Rewiring
~~~~~~~~

In release 1.2 the flag's next state is one ``sg13g2_a21o_1`` (``(A1 & A2) | B1``), with
``B1`` on the flag's own output, ``A2`` on ``scr_tile_start`` and ``A1`` on the inverted ready. The
placement rule that puts each status register at its pin moved the register and this gate to the
south-west corner, and both inputs reach them there through the east-to-west buffers. The ECO
stage, ``eco/eco2_rewire.tcl``, finds these objects by query and then:

1. takes the whole spare group nearest the sticky gate (``spare_8_0``, 35.2 um away in run E4);
2. drives the group's ``sg13g2_inv_1`` from the start net and the group's ``sg13g2_sdfrbpq_1``
   from the inverter, so that the flop holds ``start_low_last``;
3. forms ``scr_tile_start & start_low_last`` in the group's ``sg13g2_and2_1`` and moves the sticky
   gate's start input to it;
4. joins the flop's ``CLK`` to the nearest leaf of the ungated core clock with fewer than eight
   sinks, and its ``RESET_B`` to the nearest net of ``core_reset_n``'s buffer tree with fewer than
   eight loads, never past a gate, so that ``core_side_reset_n`` cannot reach it;
5. stitches the flop between the pair of adjacent ``core_clk`` chain registers that gives the
   shortest new scan wires, with ``SCE`` on the scan enable net of the register after it, and
   writes the chain report again with that chain one register longer.

The pins move inside an incremental global route with the clock trunk held as ECO 1's routing
stage holds it, so the router sees each changed pin. The wires of every net whose pins change are
destroyed and routed again, the tie nets that the spares leave included, because an old tie wire
would still reach a pin that now belongs to another net. ``dont_touch`` is lifted from the three
used spares and from the five tie nets that they leave, and set again on each of those tie nets that
still has loads, since it still ties the group's other spares. No cell is added, so an antenna
violation stops the stage, and it has to be cleared by the route or by another spare. The stage
fails if any cell differs in master, place or orientation from ECO 1's database, and it lists the
used spares by name and function for the spare report.

Budget
~~~~~~

The nets whose pins change are the start net, the three new nets, the clock leaf, the reset net,
the scan enable net, the chain net that the flop now loads, and the group's five tie nets, 13 in all.
The detailed router also moves a neighbouring net aside where a new wire needs its track, as ECO
1's routing moved 2,199 start nets for its 9,468 new cells. In run E4 sign-off's ``frozen`` counted
14 rerouted nets, the 13 and one neighbour. The plan allows up to 8 neighbours for each changed net,
104 in all, so ECO 2's goal is at most 117 rerouted nets. No cell may be added, removed, moved or resized. These bounds are ECO 2's
goals in its sign-off configuration.

Before and after the change the slack at the flag register, the new register and the two chain
neighbours (``make eco2-slack``, ``eco/eco2_slack.tcl``) is read in both modes at both corners,
extracted as sign-off extracts. In run E4 the register before the new flop in its chain is the flag
register itself, and the register after it is ``err_flags[2]``.

.. list-table::
   :header-rows: 1

   * - Register (run E4), mode
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``err_flags[3]``, func
     - 3.034 before, 3.047 after
     - 1.342 before, 1.336 after
   * - ``start_low_last`` (``spare_8_0_sdfrbpq_0``), func
     - untimed before, 4.625 after
     - untimed before, 0.687 after
   * - ``err_flags[2]``, func
     - 4.689 before, 4.625 after
     - 0.688 before, 0.706 after
   * - ``err_flags[3]``, shift
     - 3.012 before, 3.018 after
     - 0.186 before, 0.186 after
   * - ``start_low_last``, shift
     - untimed before, 4.597 after
     - untimed before, 0.205 after
   * - ``err_flags[2]``, shift
     - 4.651 before, 4.591 after
     - 0.190 before, 0.188 after

The block's worst slack did not move: setup +0.4499 ns at slow and hold +0.0477 ns at fast in the
functional mode, before and after.

ECO 2's targets stand as goals in its configuration. In run R5 they read:

.. list-table::
   :header-rows: 1

   * - ECO 2 target
     - Bound
     - Run R5
     - Tool
   * - Cells added, removed, moved or resized
     - 0
     - 0
     - signoff ``frozen``, ``goals``
   * - Nets routed again
     - 117 (13 with changed pins and 8 neighbours for each)
     - 14
     - signoff ``frozen``, ``goals``
   * - Ports, pins, pin order, outline, placement, base layers, TopMetal1 and TopMetal2
     - unchanged
     - unchanged
     - signoff ``frozen``
   * - Clock tree
     - unchanged but the new sink
     - the spare flop ``spare_8_0_sdfrbpq_0`` on a free leaf, nothing else
     - signoff ``frozen``
   * - Slack at the flag register, the new register and its chain neighbours, both modes
     - at least 0
     - setup at least 3.018 ns at slow, hold at least 0.186 ns at fast
     - ``eco/eco2_slack.tcl``
   * - A whole spare group within 75 um of every decoder and readout cell
     - 75 um
     - 66.88 um, with 525 whole groups
     - ``scripts/check_spares.tcl``
   * - At most seven loads on a spare tie cell
     - 7
     - 7
     - ``scripts/check_spares.tcl``

Release 1.4: the 150 MHz grade
------------------------------

The grade ``rbd_150`` is release 2.0's RTL, the block's sources, built through the whole flow for
a 6.666 ns core clock, as a drop-in for a faster engine of the same family. Its function, port
timing, start latency, outline, pins and pin order are the block's. ``make signoff`` builds it from
this tree's sources and signs it off as its own level (``signoff/rbd_150.toml``) beside the block.
Release 1.4, the grade on release 1.3's RTL that run R8 signed off, builds with releases 1.1 to 1.3
at commit 47ddb64 (section Building and checking).

Source and constraints
~~~~~~~~~~~~~~~~~~~~~~

``make g150-source`` copies the block's sources to ``build/rbd_150/src`` and applies any patch in
``grade/patches/``. It makes its own copy, so that it can run beside the block. No patch stands
there: the grade's RTL is the block's.

The constraints are the block's. ``constraints/rbd_grade.tcl`` gives the two values that the grade
changes, the core period (``RBD_CORE_PERIOD_NS``, default 7.142 ns) and the bound on crossings and
asynchronous inputs (``RBD_MAX_DELAY_NS``, default 7.0 ns), and it refuses a value that is not a
time or a bound that is not below the period. The functional and shift constraints source it, and
the port and crossing files use the bound. The grade's make targets set both values for every
stage, check and view, and both of its sign-off modes set them as mode variables, so the shift
mode's bounds are 6.5 ns too. The derates, uncertainty, transition limits, port delays and every
exception are the block's. ``make g150-constraints`` writes both sets of constraints as the timer
reads them on the grade's final database and lists the difference.

Flow
~~~~

The grade runs the block's stage scripts at its own pinned count of 4 threads, so that it can run
beside the block at 8 and the low-power build at 12. Synthesis maps for 6,666 ps
(``ABC_PERIOD_PS``). The floorplan stage takes the frozen outline as given (``RBD_OUTLINE_GIVEN=1``)
and reports the starting utilization, since the cell area need not match the frozen netlist's, and
the floorplan check then holds the core to the frozen outline and the starting utilization under the
placement density. Macros, pins, the power grid and the clock structure with its trunk on Metal4 and
Metal5 are the block's, and no macro or pin moved.

The grade carries spare groups by release 1.2's rules. A stage of its own after the clock tree
(``flow/spares.tcl``) fills the rows, sows the groups with ``spares_place`` and takes the fill out
again, and global routing starts from its database (``GLOBAL_ROUTE_START``). The groups are placed
firm, and their cells take no padding when the global-route stage legalizes its repairs, because a
group's cells abut by its own rule.

Budget
~~~~~~

At 6.666 ns the budget is 6.466 ns after the uncertainty. The tile macro's read path sets it: the
macro's clock to output is about 5.97 ns derated at the slow corner, and with the capture register's
setup and the derate on the unshared clock path it needs about 6.32 ns. The clock-tree stage leads
the SRAM clock pins by 0.2 ns over the register leaves, as on the block, and each macro keeps a
leaf of its own, so the read paths start about 0.15 to 0.2 ns above zero. Release 1.3's routed
block had two endpoints under +0.476 ns at 7.142 ns, the paths that would fail at 6.666 ns on the
same layout, both from the M decoder's read offset into the plane FIFO's head entry. The east ports
keep 2.5 ns outside and leave 3.966 ns inside.

In run G2, on release 1.3's RTL, the placed grade's worst paths were the fetch sequencer's tag into
the parser's beat data (+0.17 ns with ideal clocks), the decoder's read offset into the plane FIFO
(+0.22 ns) and the tile macros' read paths (+0.23 ns). After the tree and the repairs at 6.666 ns,
the read paths were the only class under +0.26 ns, and the routed grade met setup with +0.100 ns
(the K plane's second tile buffer) and hold with +0.040 ns. No RTL change and no larger SRAM lead
was needed, and the start chain keeps its six register stages.

In run M5, on release 2.0's RTL, the grade's final database met setup with +0.0751 ns in ``func``
at the slow corner and +1.347 ns in ``shift``, and hold with +0.0165 ns at the fast corner. The
core clock's insertion is 2.167 ns and its skew 0.421 ns, and the workload draws 113.46 mW at the
typical corner. Its tile period at the pair-copy-C 2:1 code, 649 core cycles against the
specification's 600, is listed as open in ``signoff/pending`` with the block's 635. Sign-off's
``crossings`` failed in that run only on a row of ``signoff/pending`` that nothing failed, and that
row is no longer listed.

Bench
~~~~~

The grade runs every run of the block's bench with ``+period_ns=6.666``. Until commit 1e83d1e the
``screener`` run failed there in sign-off's simulator, not in the design: the bench took
``core_rst_n`` low through a task after a zero delay (``#(skew)``, 0.0 ns for a reset of the core
alone), and Verilator 5.046 then brought ``either_rst_n``, a continuous assignment of
``core_rst_n & fab_rst_n``, up to date only at the next ``fab_clk`` edge, 0.733 ns later (runs R6,
G4). At 7.142 ns a core edge falls in between and hides it. The bench now takes no delay statement
where the skew is zero, which changes no stimulus: every run of the four levels gives the same
reset lines, figures and closing counts as before (run V1). The grade's bench, gate-level runs,
coverage and mutants then run in sign-off like every other level's.

The grade's coverage and mutant figures at 6.666 ns equal the block's at 7.142 ns in run M5: 99.81%
of lines and 99.23% of branches, 27 of 30 mutants and 18 of 20 in control logic, with the same
survivors.

Release 1.5: the low-power build
--------------------------------

The low-power build ``rbd_lp`` is release 2.0's RTL with clock gates on its rarely loaded register
banks, which its patch adds, built through the whole flow at the block's 7.142 ns. It is a drop-in:
its function, port timing, six-cycle start latency, outline, pins and pin order are the block's, and
only its power differs. Its own target is sign-off's power on the sustained workload at the typical
corner, at most 88 mW, 15% below release 1.3's 103.65 mW. ``make signoff`` builds it from this
tree's sources and signs it off as its own level (``signoff/rbd_lp.toml``) beside the block.
Release 1.5, the build on release 1.3's RTL that run L7 signed off, builds with releases 1.1 to 1.4
at commit 47ddb64 (section Building and checking).

Source
~~~~~~

``make lp-source`` copies the block's sources to ``build/rbd_lp/src`` and applies
``lowpower/patches/10_bank_gates.patch``. The patch gives each bank below one
or two clock gates through ``rbd_clock_gate``, enabled by the bank's load condition exactly as
the block computes it, with ``test_mode`` as the test enable, as the plane gates have it. A gated
register loads in exactly the cycles in which it loaded before, and its hold multiplexer is gone.
A gate feeds at most 64 registers, so that it drives at most 8 leaf buffers of 8 registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Bank
     - Registers
     - Gates
     - Enable
   * - Plane FIFO entries (``u_plane_*/u_fifo``)
     - 4 x 8 x 66
     - 64 (33 each)
     - ``do_push && write_index == i``
   * - Ingress FIFO words (``u_ingress/g_word``)
     - 8 x 65
     - 16 (33 and 32)
     - ``write && write_binary[2:0] == entry``, on ``fab_clk``
   * - Table-bank settings (``u_fetch`` ``bank0``, ``bank1``)
     - 2 x 98
     - 4 (49 each)
     - ``bank_load`` and the bank's select
   * - Band settings (``u_fetch`` ``band``)
     - 98
     - 2 (49 each)
     - ``state == IDLE``
   * - Parser beat copies (``u_parser/beat_data``)
     - 4 x 64
     - 4 (64 each)
     - ``beat_load && plane_select[p]``
   * - Request FIFO words (``u_request/g_word``)
     - 4 x 32
     - 4 (32 each)
     - ``push && write_binary[1:0] == entry``
   * - Tile-tag FIFO words (``u_fetch/g_tag``)
     - 4 x 26
     - 4 (26 each)
     - ``push && tag_write == entry``

The crossing declarations and every synchronizer stay as they are. Record L1 gives each bank's load
rate on the workload, from 0.01% for the table banks to 29% for the band settings, and lists the
smaller banks that load in under a quarter of their cycles. No further bank is gated.

Flow
~~~~

The build runs the block's stage scripts at its own pinned 12 threads. Synthesis maps for the
block's period. The floorplan stage takes the frozen outline as given (``RBD_OUTLINE_GIVEN=1``),
since the gates remove about 8,000 hold multiplexer cells, and reports the starting utilization.
Macros, pins, the power grid and the trunk structure are the block's. The build carries spare
groups by release 1.2's rules. The crowded plane M decoder of run M5 left two cells 75.73 um from a
whole group, so the spare stage packs groups among the design cells there (section Spare cell grid).
The ECO stage runs up to two rounds on this build, since one round left one hold miss of 3 ps in run
M5, and its setup repair removes no buffer, since a removal stopped the incremental global route
with GRT-0703 in run M10.

The clock-tree stage gives every bank gate the place of the tree level above its leaf buffers. A
gate stands at the centre of its registers and drives leaf buffers of at most 8 registers each,
which stand beside it, so that the weak gate cell drives only their inputs. Up to 8 gates share a
gate tap, and each branch's gate taps hang from a branch buffer of their own beside the branch's,
so the gated registers see the branch, a tap, the gate and a leaf buffer, and every other register
sees the branch, a tap, the builder's levels and a leaf buffer. The balance groups a gate tap's
registers by their gate and delays each gate that comes early, ahead of its clock pin, up to the
latest register tap. The nets above the leaf buffers, the gates' own included, are trunk nets on
Metal4 and Metal5 at double width and spacing.

The balance works on placement estimates. On the routed tree of run M5 these had read each group
of sinks 0.03 to 0.57 ns late, by a different amount in each branch, so the routed arrivals spread
from 2.196 to 3.057 ns. The largest error is on long trunk nets with many loads, such as the free
north branch's split net, whose estimated 0.53 pF was 0.31 pF once routed at the trunk's double
spacing, and whose slower edge then slows the delay chain below it too.

The build is therefore routed twice. The first routing, in ``build/rbd_lp/first``, runs the stages
from the clock tree to detailed routing as the block does. A clock skew ECO
(``flow/skew_eco.tcl``) then measures that routed tree as sign-off extracts it, at the slow corner,
and groups the sinks by the pin that shifts them alone: an SRAM clock pin, a bank gate's clock pin
or a register tap's input. It picks the 0.5 ns window, ending at 2.9 ns at the latest, into which
the fewest delay stages bring every group, and shifts each group outside it by whole stages of the
median chain stage's delay (0.124 ns on run M5's tree).

* A late group loses buffers of the delay chain ahead of its pin. The chain's first buffer stays, so
  that the shared net above it keeps its pins.
* An early SRAM pin takes new stages of ``sg13g2_buf_2`` at the pin.
* An early gate or tap takes a stage of its own leaf buffer's cell on each leaf net below it, so
  that its clock pins keep their slew.

The stage makes these changes on the first global-route database and legalizes only the new cells
and the leaf buffers that now drive them, with their trunk pins 1 um clear of the supply via columns
and 2.4 um and a row from every spare cell, as the spare rules ask of trunk cells. The trunk and
routing stages then run again from it in ``build/rbd_lp/back``, so that the trunk router draws the
changed trunk nets with all the others. The window leaves 0.1 ns of each limit to the second
routing, the timing ECO and the leaf ECO. Routing the tree once more costs the build a second trunk
and routing stage. In run M6 the first routing read 3.045 ns of insertion and 0.858 ns of skew, the
stage shifted 18 groups (9 chain buffers out, 126 stages in), and the second routing read 2.901 ns
and 0.492 ns (record M6).

The stage was first written as an ECO on the routed database. The detailed router then drew the
changed trunk nets on Metal2 and Metal3 at single width, against the trunk's rules, and the trunk
router, on a routed database, could not join every pin, so the stage runs before the second routing
instead.

The trunk's wires bridge every jog between neighbouring Metal4 columns with a piece of Metal4, since
the two columns' wire ends otherwise stand 0.08 um apart, a Metal4 notch for the kit's deck (M4.b).
Run M5's low-power build had three such jogs, on delay nets ahead of two bank gates, and the block
and the grade none.

Every leaf buffer of the build is sized down to the smallest of ``sg13g2_buf_1`` to
``sg13g2_buf_8`` that keeps its clock pins at 0.15 ns at the slow corner's placement estimate
(``RBD_LEAF_SLEW_NS``; the block keeps the builder's ``sg13g2_buf_8``). The typical corner's
transition is 0.65 of the slow corner's for every buffer of the kit at these loads, and routed leaf
wires read about 1.4 times the estimate, so this comes to about 0.14 ns at the typical corner once
routed, under sign-off's 0.15 ns at the register clock pins, with 0.5 ns at every tree pin left far
apart.

A power stage after the spare groups (``lowpower/recover_power.tcl``) sizes down cells on paths
with setup slack (``repair_timing -recover_power``) and then repairs setup back to the tree stage's
margin of 0.3 ns at the placement estimate, because the recovery itself takes no margin. In run R8
the tree stage's worst setup slack was +0.317 ns on the block and +0.103 ns on the grade, and
sign-off read +0.486 ns and +0.100 ns, so that estimate was never more than 0.003 ns above
sign-off. The buffers and delay cells ahead of the SRAM inputs are ``dont_touch`` while it runs,
since their paths have the most setup slack and their hold is set at the slow corner, and hold is
repaired at both corners and in ``shift`` after it. Global routing then starts from this stage's
database.

Budget
~~~~~~

Record L1 ranks the recovery by release 1.3's own power: about 19.4 mW behind the FIFO entries and
6.0 mW behind the other four banks, less the cycles in which they still load and the gates' own
power, which leaves about 78 mW, against the plan's first estimate of about 86 mW. The leaf level
draws 22.5 mW in release 1.3 and its smaller buffers take a further part of it, and the data
paths give about 0.5 mW. The gated registers' paths keep their number of stages, and the balance
takes the difference between the gate and the level it replaces.

On release 1.3's RTL, run L7 measured the build at 69.30 mW on the workload, against release 1.3's
103.65 mW: the clock network 15.45 mW (34.61 before), the registers 24.91 mW (39.47), the logic
6.70 mW (7.32) and the SRAM macros 22.25 mW, as before. The leaf level alone fell from 22.54 to
7.55 mW, with smaller buffers and the gated leaves switching only when their registers load. The
balance target rose from 2.265 to 2.280 ns, the insertion from 2.180 to 2.249 ns and the skew from
0.377 to 0.444 ns, inside their limits.

In run M6, on release 2.0's RTL, the build draws 74.02 mW on the workload at the typical corner,
under the target of 88 mW and against the block's 106.60 mW (run M5). Setup slack is +0.2954 ns in
``func`` at the slow corner and +1.099 ns in ``shift``, hold slack +0.0335 ns at the fast corner,
and the core clock reads 2.898 ns of insertion and 0.493 ns of skew. The sign-off command gave
``SIGNOFF OPEN rbd_lp (not signed off): 29 passed; open: goals``.

Its tile period at the pair-copy-C 2:1 code is the block's 635 core cycles, which is also open.

The smaller leaf buffers can leave a register on a long leaf net over sign-off's typical clock-pin
slew, so the build ends with the grade's clock leaf ECO (``flow/leaf_eco.tcl``) before its final
database. Each clock pin over 135 ps at the typical corner moves to the nearest leaf of its own
tap's tree that has room, and the result must read 145 ps at most. Where every load of a leaf is
over 135 ps, each moves where it can: a leaf buffer left with no load is removed, and one that hangs
on a trunk net, whose drawing ends at its input, stays with its output open. With the decoder of
four runs a cycle the block takes this stage too, since its tree left leaves up to 1.1 mm from
their loads (record M10).

The block then has a reroute ECO (``flow/reroute.tcl``, database ``5_6_reroute.odb``), which mends
a sign-off marker on the routed database. Its list, ``flow/reroute_rbd.txt``, names each cell with
the orientation that it takes in its row and the marker that the change mends. The stage mirrors
each cell on its own footprint, destroys the wires of the cell's signal nets, holds the trunk as the
leaf ECO does, and routes those nets again with the incremental global route and the detailed
router. A listed cell that is missing or that leaves its footprint, and a net without wires after
routing, stop the stage. The one entry mends run M10's one DRC marker, M2.b (Metal2 space or notch)
at (1869.60, 284.17). There the detailed router joined pin A2 of ``u_plane_y/u_decoder/_09040_`` to
its Metal2 via column with a jog 5 nm west of that column, and the 5 nm steps between the two shapes
leave a notch under 0.21 um. The router's own checker does not flag it. Routed again with the cell
unchanged, the net took the same jog; with the cell mirrored, the four nets came out without any
5 nm jog on a trial on run M10's leaf ECO database, with no router violation. The stage runs on the
block alone, since the grade and the low-power build had no such marker.

Verification
------------

The self-checking top-level testbench (``tb/rbd_tb.sv``) plays one case of ``tests/cases/`` in each
bench run of ``design.json``. The generator ``tests/gen_vectors.py`` writes every case from the
reference model: a script of stream beats, resets and screener and DMA settings, the DMA's memory,
and the requests, tiles and flags that the block must produce. The bench checks every request
address in order, every sample pair (a checksum of each tile in ``tables``), the tile coordinates,
the start latency and the ready rules, the pins that a reset holds low, and the sticky flags after
each sync and at the end.

A reset starts a new epoch of the expected lists. An item of an older epoch that the reset may drop
is optional, and every item of the reset's own epoch and later ones is required. A request of an
epoch that the script has not yet reached fails. The script runs ahead of the stream, so this check
is exact while the script waits in a sync, and there it shows that no request comes before the
packets that ask for it.

CI runs the sign-off's ``lock``, ``design``, ``bench``, ``mutants`` and ``coverage`` checks on these
runs with ``make function``.

Sign-off takes at most 12 bench runs, and ``design.json`` lists 12, so later cases are epochs of
existing runs. The ``format`` run holds reserved and overlong headers that only a word step would
reach: reserved headers at samples 42, 151, 302, 503 and 703, after one to three runs of the same
word, and overlong runs at samples 1020 and 1021. The ``conceal`` run holds the format errors that
fill from the row above, at every rotation, with a fabric reset and a core reset in the middle of a
fill. The ``screener`` run holds the start-flag cases: a start held for two cycles, for a tile and
through a stream of tiles, a start low for a cycle and rising while ready is low, a start held
through a core reset or a fabric reset alone in mid-tile. The bench checks bit 3 of ``err_flags`` at
every core edge against its rule.

The DMA model sees ``s_axis_tready`` 4.0 ns late, as through its outside delay, so a ready that
changed between fabric edges would show as a beat that the block never counted. It begins no packet
until ``core_rst_n`` has been high for five ``fab_clk`` cycles, and after a core reset it finishes
the packet that it was sending or presenting and answers every request that it took. The
``core_reset``, ``resets`` and ``fab_reset`` runs hold the reset cases of rows 52 to 55 of the
design review: a table header presented 0.1 ns before a core reset and one held behind a record at a
settings change, core resets 1.5 ns before the edge that takes a record's header or last beat, core
resets with the request FIFO's pointers equal and not zero and with requests loaded at each edge
after the fall, and fabric resets swept across plane K's last pairs. The bench checks
``s_axis_tready`` and the request loads at each edge after a core reset against the interface. The
``workload`` run holds the slow 2:1 codes of the throughput table in every rotation, and
``bench_tile_cycles`` is the longest interval between successive starts in steady state over them.
The bench prints that figure and names each code over 600 cycles, and sign-off's goal on
``bench_tile_cycles`` judges it against the specification's 600, so that a miss of the period does
not stop the run and its function and its activity for power are still judged. The bench fails the
run at an interval over 700 cycles, which only a plane that decodes no tile while it reads one out
gives: at least 256 word steps and then 512 pairs, 768 cycles.

The readout's period hides the decoder's own time in the workload, so the ``need_order`` run ends
with 53 tiles that their decoders alone pace. Each record comes after a stream gap of 560 fabric
cycles, when the tile before it has been read out, and the bench times the tile from the record's
first beat to its offer. One tile has plane C made of 256 words of a 2-sample copy and a 2-sample
literal (272 cycles in word steps, 512 in pair steps). In 13 tiles of each plane the plane repeats a
block of up to six words, and the blocks read every header that a word step can read, at each byte
and count of samples already in the word, at least 40 times in a tile. The other planes hold copy
runs of 16 samples. The bench fails a tile that takes more than 48 cycles over the word-step time
that the generator gives it (about 26 cycles of crossing, start, write pipeline and ready, and a
margin), which a walk entry that sends its words to pair steps exceeds.

Mutant survivors
~~~~~~~~~~~~~~~~

The table lists every mutant that survived the bench in the block's function checks on the decoder
of four runs a cycle (``make function``, record M8: 27 of 30 caught, 20 of 20 in control logic).
None of them changes an output under the rules of the Dervock-RBD interface, so no test within those
rules can kill them. Sign-off numbers its mutants afresh when the RTL changes, so the same change
can carry another number in an older run.

.. list-table::
   :header-rows: 1
   :widths: 12 35 53

   * - Mutant
     - Change
     - Why no output changes
   * - 2 (all)
     - ``rbd_readout.v:87``, ``!pair[0]`` stuck at 1 in ``columns || !pair[0]``
       (``u_plane_m.u_readout.a_enable``)
     - At 0 and 180 degrees port A then also reads on each odd pair, at the word address of the
       even pair before it. The buffer that is read stays in its reading role for the whole readout,
       and port A writes only in the filling role, so the second read returns the word that the
       capture register already holds. Only the macro's read power changes.
   * - 9 (all)
     - ``rbd_fab_tracker.v:73``, ``outstanding != 4'd15`` stuck at 1 in ``count_up``
       (``u_tracker.count_up``)
     - The count never reaches 15. Each request takes a tile tag, the fetch sequencer holds at
       most four tags, and a tag is freed only when the parser takes the request's record header,
       so at most four requests wait for a header and one more record can be open at the pins. After
       a core reset no new table passes before the count has fallen to 0. The guard therefore
       never acts.
   * - 10 (all)
     - ``rbd_table_ram.v:25``, ``u_table1.read_only`` stuck at 1 at pin ``A_REN`` of
       ``u_table1.u_sram``
     - The pin has no effect while ``A_MEN`` is low, and during a table write it makes the macro
       write through, so ``A_DOUT`` shows the written word. A table header takes the bank that is not
       current, and the banks cannot swap during that table because the other bank is not loaded,
       so a table is never written into the current bank. The walk reads only the current bank,
       selects only its read data, and takes the word two edges after its own read of it.

Building and checking
---------------------

``make signoff`` builds the block from the RTL to the GDS and the hand-off views (GDS, abstract LEF,
netlists, SPEF and Liberty at the slow and fast corners, each written in a session of its own,
stand-alone SDC for both modes, clock-trunk report), reads every view back, and runs the project's
checks and the sign-off command on ``rbd``. The read-back compares the two Liberty corners arc by
arc, matched by related pin, timing type and table, since the model writer puts a pin's timing
groups in no fixed order: on the low-power build of run M10 it wrote ``core_rst_n``'s and
``fab_rst_n``'s ``core_clk`` and ``fab_clk`` setup arcs in opposite orders in the two corners, and a
comparison by place failed on them. Beside it, at its own 4 threads, it builds the 150 MHz
grade from synthesis to its views and runs the grade's project checks (``make g150-checks``, log in
``build/g150_checks.log``), and it signs off ``rbd_150`` once the block's final database, which the
grade's ``[frozen]`` table reads, is written. At the same time the low-power build is built and
checked in the same way at its own 12 threads (``make lp-checks``, log in ``build/lp_checks.log``)
and signed off once the block's final database is written, and then its equivalence with the block's
synthesized netlist (``make lp-equiv-release``) and the power breakdown of the block's and the build's
sign-off folders follow. Each level is signed off even if another one fails, and the target fails at
the end. The block runs at the pinned 8 threads. The three levels together ask for 24 threads of the
machine's 15 cores until the block's flow ends, since the low-power build, which routes twice, must
end about when the grade does. Each level's results depend on its own thread count only.

The block's stages after placement are the clock tree (``make cts``), the spare groups, global
routing with its repairs (``make global-route``), the clock trunk (``make trunk``), detailed routing
(``make route``), the ECO (``make eco``), the clock leaf ECO, the reroute ECO and the final database.
Each level's checks include the diode check on its final database (``make diode-check``) and the
strict antenna deck on its GDS (``make antenna-strict``, section Antenna diodes at the macros),
which runs beside the block's sign-off and beside each other level's project checks, at 4 threads.
``make check-tests`` runs each of the project's own checks on a bad input, which it must fail (the
diode check among them, ``make diode-case``), ``make antenna-case`` does the same for the strict
deck and its report check, and ``make spares-case`` for the spare report. ``make digests`` writes a digest of each stage database, and
``scripts/compare_digests.py`` compares two runs' digests. ``scripts/compare_bench_runs.py``
compares the reset lines, figures and closing counts of two folders of bench run logs (run V1), and
``make bench-compare-case`` sees it fail on bad inputs. ``make power-breakdown`` shares out a
signed-off level's power by clock tree level, unit, bank and SRAM macro, with the load rate of every
register, from the level's sign-off folder (``POWER_SIGNOFF``, by default the block's, record L1).
``make power-breakdown-case`` sees it fail on bad inputs, and ``make power-levels-case`` sees its
level script fail on a clock buffer that fits no level.

Releases 1.1 to 1.3 were built from release 1.1's RTL and two ECOs on its routed database. Their
patches, stages and make files stay in ``eco/`` (``eco/eco1.mk``, ``eco/eco2.mk``) and run at commit
47ddb64, where the Makefile includes them. The sources of this tree hold both ECOs' changes, so the
block is built from them through the whole flow and the ECO make files are not part of the build.

The grade has its targets in ``grade/rbd_150.mk`` and its build folder ``build/rbd_150``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make g150-source``
     - copies the sources to ``build/rbd_150/src`` and applies the grade's own patches (there are
       none)
   * - ``make g150-synth``, ``make g150-place``, ``make g150-route``
     - synthesis at 6,666 ps, placement on the frozen outline with its timing report and picture,
       and the tree, spare groups, global route, trunk, route, ECO and clock leaf ECO to the final
       database
   * - ``make g150-views``, ``make g150-checks``
     - the grade's hand-off views in ``build/rbd_150/back/views`` with their read-back, and every
       project check of the grade
   * - ``make g150-signoff``
     - the project checks and the sign-off command on ``rbd_150``
   * - ``make g150-function``, ``make g150-early``
     - the grade's function checks and its early sign-off, as CI runs them
   * - ``make g150-check-tests``
     - the floorplan check and the grade values on bad inputs
   * - ``make g150-constraints``
     - both modes' constraints as the timer reads them with the block's and the grade's values, and
       their difference

The low-power build has its targets in ``lowpower/rbd_lp.mk`` and its build folder
``build/rbd_lp``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make lp-source``
     - copies the sources to ``build/rbd_lp/src`` and applies the build's own patch
   * - ``make lp-synth``, ``make lp-place``, ``make lp-route``
     - synthesis at 7,142 ps, placement on the frozen outline with its timing report and picture,
       and the tree with the bank gates and the sized leaves, spare groups, power recovery, global
       route, trunk, route, ECO and clock leaf ECO to the final database
   * - ``make lp-views``, ``make lp-checks``
     - the build's hand-off views in ``build/rbd_lp/back/views`` with their read-back, and every
       project check of the build
   * - ``make lp-signoff``
     - the project checks and the sign-off command on ``rbd_lp``
   * - ``make lp-equiv-release``
     - sign-off's ``equiv`` on the build's final netlist with the block's synthesized netlist as
       ``files.synth``
   * - ``make lp-function``, ``make lp-early``
     - the build's function checks and its early sign-off, as CI runs them

The repository's folders:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``rtl/``
     - the RTL, one module per file
   * - ``tb/``, ``tests/``
     - the self-checking testbench, the four-state and scan shift simulations, and the bench vectors
       in ``tests/cases/`` (generated by ``tests/gen_vectors.py``)
   * - ``model/``
     - the Python reference model and its self-checks
   * - ``constraints/``
     - one SDC per mode (``func``, ``shift``) with the long-life set-up, and the grade values
       (``rbd_grade.tcl``)
   * - ``flow/``
     - synthesis settings and the Tcl stages of the flow, the views and the layout picture
   * - ``eco/``
     - the spare groups and their report's make targets (``eco/spares.tcl``, ``eco/spares.mk``), and
       ECO 1 and ECO 2 of releases 1.2 and 1.3: their patches, design files, stages and make files,
       which run at commit 47ddb64
   * - ``grade/``
     - the 150 MHz grade: its make targets, design file and timing reports
   * - ``lowpower/``
     - the low-power build: its RTL patch, design file, power stage and make targets
   * - ``scripts/``
     - the project's own checks, the stage digests, the bench run comparison and the layout
       excerpts of the run records
   * - ``signoff/``
     - the sign-off configurations of the five levels, the locked limits and the open items
   * - ``doc/``
     - the plan, the interface, the design review and the integration notes
   * - ``runs/``
     - the table of runs, a record of each run that decided something, and the recorded sign-off
       figures
