--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -367,7 +367,27 @@
 no tile is being delivered. A start is taken at a rising edge at which ``scr_tile_start`` and
 ``scr_tile_ready`` are both high. ``scr_tile_ready`` is low from the next cycle until the last sample pair
 of the tile has been delivered and the next tile is complete. A start while ``scr_tile_ready`` is low is
-ignored and sets the start error flag.
+ignored, and a start that is still high when ``scr_tile_ready`` rises is taken at that edge. You can
+therefore hold ``scr_tile_start`` high to take each tile at the first edge at which it is offered.
+
+Which starts set the start flag (``err_flags`` bit 3) depends on the release, as the table below gives.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Release
+     - The start flag is set at a rising edge at which ``scr_tile_ready`` is low and
+   * - 1.1 and 1.2
+     - ``scr_tile_start`` is high
+   * - 1.3 (ECO 2) and later
+     - ``scr_tile_start`` is high and was low at the rising edge before
+
+From release 1.3 on, a start that stays high after it has been taken sets no flag, whether it is held
+for two cycles, for a whole tile or through a stream of tiles. A start that goes low for at least one
+cycle and rises again while ``scr_tile_ready`` is low sets the flag. So does a start that rises while
+``scr_tile_ready`` is low and is held until the next tile is offered, and that start takes the tile. For
+example, a start that rises at pair 200 of a delivery and stays high sets the flag and takes the next
+tile at the edge at which ``scr_tile_ready`` rises. The rule at a reset is given under Status flags.
 
 If the start is taken at rising edge n, the enabled planes' valid outputs are first high at rising edge
 n + 6 and stay high for exactly 512 consecutive edges, one sample pair each. The latency is the same for
@@ -402,7 +422,17 @@
 ------------
 
 Each flag is set by the event and stays set until ``core_rst_n`` is asserted. A fabric reset alone clears
-none of them.
+none of them. The start flag is high from the rising edge after the one at which the start that sets it
+is sampled.
+
+From release 1.3 on, the start counts as high at the edge before the core domain's first rising edge out
+of reset. The core domain leaves reset through its three-stage synchronizer, so that first edge is the
+fourth rising edge of ``core_clk`` after ``core_rst_n`` rises, or the fifth where the rise falls close to
+an edge. A start that is high through a core reset, or that rises at the fourth edge after it or
+earlier, therefore sets no flag. A start that rises at the sixth edge or later while ``scr_tile_ready``
+is low sets it, and one that rises at the fifth edge may or may not set it. A fabric reset alone does not
+change what the start counts as at the edge before. A start held high through a fabric reset sets no
+flag, and a start that rises during a fabric reset or after it while ``scr_tile_ready`` is low sets it.
 
 .. list-table::
    :header-rows: 1
@@ -427,7 +457,7 @@
        ``s_axis_tlast``)
    * - 3
      - Start
-     - ``scr_tile_start`` while ``scr_tile_ready`` is low
+     - A start while ``scr_tile_ready`` is low, by the rule of the release (see Tile output)
    * - 4 to 7
      - Format C, M, Y, K
      - A format error in the plane's code (see Codec)
