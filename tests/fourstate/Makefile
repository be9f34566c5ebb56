# Four-state simulation of rbd in Icarus

ROOT := ../..
BUILD := $(ROOT)/build/tb/fourstate
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IVERILOG ?= iverilog
VVP ?= vvp

RTL := $(addprefix $(ROOT)/rtl/, rbd_sync.v rbd_reset_sync.v rbd_clock_gate.v rbd_ingress_cdc.v \
	rbd_fab_tracker.v rbd_request_cdc.v rbd_table_ram.v rbd_parser.v rbd_fetch_seq.v \
	rbd_plane_fifo.v rbd_decoder.v rbd_tile_ram.v rbd_readout.v rbd_plane.v rbd_out_ctrl.v)
MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# Icarus cannot time the kit's edge paths with ifnone, which a zero-delay run does not need
QUIET := grep -v "sorry: ifnone with an edge-sensitive path" || true

.PHONY: check fault netlist

# run on the RTL: every control output is 0 or 1 once reset has acted
check:
	@mkdir -p $(BUILD)
	@echo "fourstate: compiling the RTL with Icarus"
	rm -f $(BUILD)/rbd_fourstate
	$(IVERILOG) -g2012 -DFUNCTIONAL -o $(BUILD)/rbd_fourstate -s rbd_fourstate_tb \
		rbd_fourstate_tb.v $(RTL) $(ROOT)/rtl/rbd.v $(MODELS) 2>&1 | $(QUIET)
	@test -f $(BUILD)/rbd_fourstate
	@echo "fourstate: simulating"
	$(VVP) -n $(BUILD)/rbd_fourstate | tee $(BUILD)/rbd_fourstate.log
	@grep -q "^FOURSTATE PASS" $(BUILD)/rbd_fourstate.log && ! grep -q "^FOURSTATE FAIL" $(BUILD)/rbd_fourstate.log || \
		{ echo "fourstate: the four-state check failed"; exit 1; }

# run on a copy whose scr_tile_ready is left undriven: the check must fail on it
fault:
	@mkdir -p $(BUILD)/fault
	@echo "fourstate: planting an undriven scr_tile_ready in a copy of the top"
	sed 's/^module rbd\b/module rbd_inner/' $(ROOT)/rtl/rbd.v > $(BUILD)/fault/rbd_inner.v
	rm -f $(BUILD)/fault/rbd_fourstate
	$(IVERILOG) -g2012 -DFUNCTIONAL -o $(BUILD)/fault/rbd_fourstate -s rbd_fourstate_tb \
		rbd_fourstate_tb.v $(RTL) $(BUILD)/fault/rbd_inner.v undriven_ready.v $(MODELS) 2>&1 | $(QUIET)
	@test -f $(BUILD)/fault/rbd_fourstate
	@echo "fourstate: simulating the faulty copy"
	$(VVP) -n $(BUILD)/fault/rbd_fourstate | tee $(BUILD)/fault/rbd_fourstate.log
	@grep -q "^FOURSTATE FAIL: scr_tile_ready is z" $(BUILD)/fault/rbd_fourstate.log || \
		{ echo "fourstate: the check did not catch the undriven output"; exit 1; }
	@echo "fourstate: the check failed on the faulty copy, as it must"

# run on a final netlist, given as NETLIST, with the cells' and SRAMs' models
netlist:
	@mkdir -p $(BUILD)/netlist
	@test -f "$(NETLIST)" || { echo "fourstate: no netlist $(NETLIST)"; exit 1; }
	@echo "fourstate: compiling $(NETLIST) with Icarus"
	rm -f $(BUILD)/netlist/rbd_fourstate
	$(IVERILOG) -g2012 -DFUNCTIONAL -DNETLIST -o $(BUILD)/netlist/rbd_fourstate -s rbd_fourstate_tb \
		rbd_fourstate_tb.v $(NETLIST) $(MODELS) 2>&1 | $(QUIET)
	@test -f $(BUILD)/netlist/rbd_fourstate
	@echo "fourstate: simulating the netlist"
	$(VVP) -n $(BUILD)/netlist/rbd_fourstate | tee $(BUILD)/netlist/rbd_fourstate.log
	@grep -q "^FOURSTATE PASS" $(BUILD)/netlist/rbd_fourstate.log && ! grep -q "^FOURSTATE FAIL" $(BUILD)/netlist/rbd_fourstate.log || \
		{ echo "fourstate: the four-state check failed on the netlist"; exit 1; }
