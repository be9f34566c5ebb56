P2 to P7, setup closure at placement
====================================

These runs took the placed block from -2.275 ns to +0.383 ns of setup slack on ``core_clk`` at the
slow corner, with ideal clocks, scan flops and clock gates in place. The bound for the trial netlist
was -0.357 ns (5% of the period).

P2 is the first run of the RTL with the registered bank settings, on the unchanged flow. Its worst
path ran from the plane FIFO's read index into the decoder's byte window through six fanout buffers
of 0.5 to 0.65 ns each, and the decoder's cells were spread over 800 um of the channel::

    timing: func setup wns -2.275 ns, tns -269.5 ns; hold wns -0.348 ns

Of the 334 failing endpoints, 153 were FIFO to decoder and 144 fetch sequencer to parser. Placement
was not timing driven and the stage had no timing repair, and the synthesis buffers were placed
first and buffered again by the resizer. P3 removed the synthesis buffers before placement, made
global placement timing driven and added ``repair_timing -setup`` with a 0.1 ns margin after
legalization::

    [INFO GPL] Total timing-driven delta area: 120567.17 (+13.37%)
    [INFO RSZ-0094] Found 24 endpoints with setup violations.
    timing: func setup wns 0.151 ns, tns 0.0 ns

P3 also showed 1.05 to 1.07 ns of slew at the clock gates' test enables, because ``repair_design``
skips nets that case analysis holds. The test controls are now freed from case analysis for the
repair and held again afterwards.

The placer puts the M plane's FIFO and decoder in the south channel, although the M macros' pins face
the north channel, so about 80 buses cross the M and Y macro rows on Metal5. P4 tried placement
regions for each plane. The placer counted all 988,665 um2 of macros inside each 250,774 um2
region, its target density became negative and it stopped::

    [INFO GPL-0023] Placement target density: -0.2000
    [ERROR GPL-0307] RePlAce divergence detected

Seeding each unit at its floorplan place did not keep M north, and P5 mirrored M's 5,345 cells back
into the north channel and placed them again, which moved cells 565,000 um in all and ended at
-3.352 ns. Neither was kept. The M plane's place stays open and is judged at global routing.

P7 answered the worst remaining loop, from ``u_plane_m/u_fifo/read_index`` through a 528-load
eight-way select, the decoder's pop logic and back to ``u_fifo/room``, about 19 cell levels against
a budget of about 12. ``rbd_plane_fifo`` now keeps its head entry in a register that always equals
``entries[read_index]``, with an assertion that checks this, so its outputs are unchanged cycle for
cycle. It costs about 2,000 cells, and the floorplan derived the core again from the larger
netlist (3.045 to 3.099 mm2 at 52%).

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
     - P7
   * - Setup WNS ``core_clk``
     - -2.275 ns
     - +0.151 ns
     - +0.383 ns
   * - Setup WNS ``fab_clk``
     - +1.242 ns
     - +1.352 ns
     - +1.268 ns
   * - Setup WNS ``shift``
     - -0.408 ns
     - +1.159 ns
     - +1.212 ns
   * - Decoder pointer loop
     -
     - +0.949 ns
     - +0.982 ns
   * - Placed cells
     - 44,714
     - 42,641
     - 44,641
   * - Utilization
     - 53.9%
     - 52.6%
     - 52.6%

Hold was not repaired in these runs (-0.509 ns at slow, -0.204 ns at fast in P7), and the chains
were not yet stitched. The 766 logic-driven SRAM inputs still need hold pads, and 268 tie cells
(23 tiehi, 245 tielo) come on top of the placed count.
