Dervock-RBD integration notes
=============================

Dervock-RBD is a hardened block, one per chip, that decodes and rotates compressed CMYK bands. You
place it between the band DMA on its west side and the halftone screener on its east side. It takes
the band's tables and tile records from the DMA on a 64-bit stream, requests the tiles in
rotated-page order and delivers each plane's samples to the screener two at a time. The
Dervock-RBD interface specifies the behaviour at the pins. These notes say what the chip and the
two neighbouring units must provide.

Placement
---------

The block is a rectangle about twice as long west to east as it is tall. Its core is 2,500.80 x
1,251.18 um and its die 2,520.96 x 1,273.86 um, fixed at RTL freeze. The DMA sits a few hundred microns to the west. The
screener abuts the east edge. No pins lie on the north edge.

Over the block the chip may route on TopMetal2 only. Metal1 to Metal5 carry the block's signals and
grid, and TopMetal1 carries its supply straps.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Clock
     - External delay, in and out
     - Assumed driver and load
   * - West, centre
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - ``fab_clk``
     - 3.6 ns
     - ``sg13g2_buf_4``, 50 fF
   * - West, centre
     - ``dma_req_addr``, ``dma_req_valid``, ``dma_req_ready``
     - ``fab_clk``
     - 3.6 ns
     - ``sg13g2_buf_4``, 50 fF
   * - West, centre
     - ``fab_clk``, ``fab_rst_n``
     -
     -
     -
   * - East, in each plane's channel
     - ``scr_c_data``, ``scr_c_valid`` and the same for ``m``, ``y``, ``k``
     - ``core_clk``
     - 2.5 ns
     - ``sg13g2_buf_2``, 10 fF
   * - East, between the channels
     - ``scr_tile_start``, ``scr_tile_ready``, ``scr_tile_x``, ``scr_tile_y``
     - ``core_clk``
     - 2.5 ns
     - ``sg13g2_buf_2``, 10 fF
   * - South, under the vertical gap
     - ``core_clk``
     -
     -
     -
   * - South, west end
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``err_flags``
     - ``core_clk`` for ``err_flags``
     - 2.5 ns for ``err_flags``, 10 ns for the scan ports in shift
     -

The external delays count from the mean clock arrival at the block's port registers. Your clock tree
must bring ``fab_clk`` to the DMA and to the block, and ``core_clk`` to the screener and to the
block, with a skew that fits inside your side's share of each period. Every port of the block has
a register next to its pin.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function mode
     - Shift mode
     - Requirement
   * - ``core_clk``
     - 140 MHz
     - 25 MHz
     - the core clock, from your core clock tree
   * - ``fab_clk``
     - 125 MHz, asynchronous to ``core_clk``
     - 25 MHz
     - the same clock as the DMA's stream interface
   * - ``core_rst_n``
     - active low, asserted asynchronously
     -
     - at least 40 ns low
   * - ``fab_rst_n``
     - active low, asserted asynchronously
     -
     - at least 40 ns low

Both resets may be asserted in any cycle, alone or together, with any overlap. Each is released
through a synchronizer in its own domain. In scan test, ``test_mode`` at 1 bypasses the
synchronizers, so the reset pins act directly.

Scan
----

The block has eight scan chains, stitched by the flow. Chain 0 (``scan_in[0]`` to ``scan_out[0]``)
holds the 681 ``fab_clk`` registers. Chains 1 to 7 hold the ``core_clk`` registers, 901 or 902
each (run P8). For shift, drive ``test_mode`` and ``scan_en`` to
1 and both clocks at 25 MHz. The plane clock gates are then open. In function mode hold
``test_mode`` and ``scan_en`` at 0.

Power
-----

The block has one supply pair, VDD and VSS, at 1.08 V to 1.32 V. The SRAM array supply is tied to
VDD inside the block. The power is 103.2 mW at 140 MHz with all four planes enabled, measured at the typical corner on the workload run (sign-off run B6).

The supply pins are vertical TopMetal1 straps, 2.2 um wide, that run the full height of the block
at a pitch of 75.6 um for each net. The first VDD strap lies 13.6 um east of the core's west edge,
and each VSS strap 37.8 um east of its VDD strap. You must
provide horizontal TopMetal2 straps for VDD and VSS across the block, at a pitch of 75.6 um or less
for each net, with TopVia2 at every crossing with a TopMetal1 strap of the same net. The block's
static IR drop is analysed with those crossings as the feed points and stays within 2% per rail.
The drop in your grid above the feed points adds to it. If your TopMetal2 pitch is wider, the
block's drop must be analysed again.

Keep 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over
50 um, in power straps and rings too.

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
* After a core reset alone, go on answering the requests that you have already taken (the block
  discards those records), then send the page settings, band settings and table again.
* After a fabric reset, reset the DMA with the fabric domain and send the band again.

What the screener must do
-------------------------

* Start a tile with a one-cycle pulse on ``scr_tile_start`` while ``scr_tile_ready`` is high. A
  start while ready is low is ignored and sets the start error flag.
* Take the 512 sample pairs of each tile on consecutive cycles, starting six cycles after the
  start. The block cannot pause a tile once it has started.
* Read ``scr_tile_x`` and ``scr_tile_y`` with the first pair of each tile.
* Go on starting tiles whenever ready is high. A change of rotation or plane enables waits until
  the block has delivered every tile of the old settings.

Hand-off views
--------------

None of these views has been built yet. The Makefile builds the block through placement today, and
the hand-off views follow the routing stages.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - the full layout, with fill
     - not yet built
   * - LEF
     - the abstract: signal pins on their edges, TopMetal1 supply pins, obstructions on Metal1 to
       TopMetal1
     - not yet built
   * - Liberty
     - timing models of the block at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V,
       -40 C), with the long-life derates
     - not yet built
   * - Netlist
     - the routed Verilog netlist, with and without supply connections
     - not yet built
   * - SPEF
     - extracted parasitics at both corners
     - not yet built
   * - SDC
     - the derated constraints for the function and shift modes
     - not yet built
   * - Clock-trunk report
     - every trunk segment of both clock trees with its layer and width, and the clock slews
     - not yet built

Until sign-off passes, every figure in these notes that is marked as an estimate may change.
