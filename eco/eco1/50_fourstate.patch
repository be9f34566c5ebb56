--- a/tests/fourstate/rbd_fourstate_tb.v
+++ b/tests/fourstate/rbd_fourstate_tb.v
@@ -99,7 +99,11 @@
     check_known("scr_y_valid", {7'h0, scr_y_valid}, 1);
     check_known("scr_k_valid", {7'h0, scr_k_valid}, 1);
     check_known("err_flags", err_flags, 8);
+`ifndef NETLIST
+    // In a netlist scan_out is the last register of each chain, which holds X in function mode
+    // until it is written, and the interface defines it only in shift.
     check_known("scan_out", scan_out, 8);
+`endif
     if (scr_c_valid === 1'b1)
       pairs = pairs + 1;
   end
--- a/tests/fourstate/Makefile
+++ b/tests/fourstate/Makefile
@@ -20,7 +20,7 @@
 # Icarus cannot time the kit's edge paths with ifnone, which a zero-delay run does not need
 QUIET := grep -v "sorry: ifnone with an edge-sensitive path" || true
 
-.PHONY: check fault
+.PHONY: check fault netlist
 
 # run on the RTL: every control output is 0 or 1 once reset has acted
 check:
@@ -49,3 +49,17 @@
 	@grep -q "^FOURSTATE FAIL: scr_tile_ready is z" $(BUILD)/fault/rbd_fourstate.log || \
 		{ echo "fourstate: the check did not catch the undriven output"; exit 1; }
 	@echo "fourstate: the check failed on the faulty copy, as it must"
+
+# run on a final netlist, given as NETLIST, with the cells' and SRAMs' models
+netlist:
+	@mkdir -p $(BUILD)/netlist
+	@test -f "$(NETLIST)" || { echo "fourstate: no netlist $(NETLIST)"; exit 1; }
+	@echo "fourstate: compiling $(NETLIST) with Icarus"
+	rm -f $(BUILD)/netlist/rbd_fourstate
+	$(IVERILOG) -g2012 -DFUNCTIONAL -DNETLIST -o $(BUILD)/netlist/rbd_fourstate -s rbd_fourstate_tb \
+		rbd_fourstate_tb.v $(NETLIST) $(MODELS) 2>&1 | $(QUIET)
+	@test -f $(BUILD)/netlist/rbd_fourstate
+	@echo "fourstate: simulating the netlist"
+	$(VVP) -n $(BUILD)/netlist/rbd_fourstate | tee $(BUILD)/netlist/rbd_fourstate.log
+	@grep -q "^FOURSTATE PASS" $(BUILD)/netlist/rbd_fourstate.log && ! grep -q "^FOURSTATE FAIL" $(BUILD)/netlist/rbd_fourstate.log || \
+		{ echo "fourstate: the four-state check failed on the netlist"; exit 1; }
