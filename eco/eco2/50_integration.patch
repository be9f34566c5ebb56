--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -278,8 +278,14 @@
 What the screener must do
 -------------------------
 
-* Start a tile with a one-cycle pulse on ``scr_tile_start`` while ``scr_tile_ready`` is high. A
-  start while ready is low is ignored and sets the start error flag.
+* Start a tile by driving ``scr_tile_start`` high while ``scr_tile_ready`` is high. The tile is taken
+  at the first rising edge at which both are high. You may pulse the start for one cycle or hold it
+  high, and a start held high takes each tile at the edge at which it is offered.
+* Raise the start only while ready is high, or hold it high from the core reset on. From release 1.3
+  a start that rises while ready is low sets the start flag (``err_flags`` bit 3), even when it is
+  held until ready rises and then takes the tile, and a start that stays high after its tile has been
+  taken sets none. In releases 1.1 and 1.2 every cycle of a start while ready was low set the flag, so
+  a start held for more than one cycle set it on every tile.
 * Take the 512 sample pairs of each tile on consecutive cycles, starting six cycles after the
   start. The block cannot pause a tile once it has started. The sign-off bench of run R3 measured
   six cycles for every tile and a tile every 525 core cycles.
