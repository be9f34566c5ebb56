# Scan shift simulation of rbd in Verilator

ROOT := ../..
NUM_CORES ?= 4
FLOW_DIR ?= build/flow
SCAN_DATABASE ?= $(FLOW_DIR)/4_place.odb
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.rpt
BUILD ?= build/scan/sim
BREAK_CHAIN ?= 5
PDK_ROOT ?= /opt/pdk
YOSYS ?= yosys
VERILATOR ?= verilator
OPENROAD := openroad -no_init -no_splash -exit

# Cell models from the kit's Liberty; the clock gate's model is written here, as read_liberty leaves it out
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
VERILATE = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module rbd_scan_tb \
	--build-jobs $(NUM_CORES) -o rbd_scan

.PHONY: check fault

# Build the models, the netlist, the bench and the lengths, then shift
# $(1): netlist folder, $(2): extra netlist settings
define shift
	@mkdir -p $(ROOT)/$(1)
	@echo "scan: writing the netlist of $(SCAN_DATABASE)"
	cd $(ROOT) && NUM_CORES=$(NUM_CORES) SCAN_DATABASE=$(SCAN_DATABASE) SCAN_NETLIST=$(1)/rbd_scan.v $(2) \
		$(OPENROAD) -log $(1)/write_netlist.log tests/scan/write_netlist.tcl
	@echo "scan: reading the cell models from Liberty"
	$(YOSYS) -q -l $(ROOT)/$(1)/models.log -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); \
		read_liberty -lib $(SRAM_LIBERTY); write_verilog -noattr $(ROOT)/$(1)/cells.v; \
		write_verilog -noattr -blackboxes $(ROOT)/$(1)/srams.v"
	@echo "scan: reading the chain lengths from $(SCAN_REPORT)"
	awk '$$1 ~ /^[0-7]$$/ && $$2 ~ /_clk$$/ { printf "+length%s=%s\n", $$1, $$3 }' $(ROOT)/$(SCAN_REPORT) > $(ROOT)/$(1)/lengths.args
	@test `wc -l < $(ROOT)/$(1)/lengths.args` -eq 8 || { echo "scan: the report does not give 8 chains"; exit 1; }
	@echo "scan: compiling with Verilator"
	rm -rf $(ROOT)/$(1)/obj
	$(VERILATE) -Mdir $(ROOT)/$(1)/obj rbd_scan_tb.v sg13g2_slgcp_1.v $(ROOT)/$(1)/rbd_scan.v $(ROOT)/$(1)/cells.v $(ROOT)/$(1)/srams.v \
		> $(ROOT)/$(1)/verilator.log 2>&1 || { tail -20 $(ROOT)/$(1)/verilator.log; exit 1; }
	@echo "scan: simulating"
	$(ROOT)/$(1)/obj/rbd_scan `cat $(ROOT)/$(1)/lengths.args` | tee $(ROOT)/$(1)/rbd_scan.log
endef

# shift a pattern through every chain of the stitched netlist
check:
	$(call shift,$(BUILD))
	@grep -q "^SCAN PASS" $(ROOT)/$(BUILD)/rbd_scan.log && ! grep -q "^SCAN FAIL" $(ROOT)/$(BUILD)/rbd_scan.log || \
		{ echo "scan: the shift simulation failed"; exit 1; }

# run on a copy in which one chain bypasses a register: the check must fail on it
fault:
	$(call shift,$(BUILD)/fault,SCAN_BREAK_CHAIN=$(BREAK_CHAIN))
	@grep -q "^SCAN FAIL: chain $(BREAK_CHAIN) shifts through" $(ROOT)/$(BUILD)/fault/rbd_scan.log || \
		{ echo "scan: the check did not catch the short chain"; exit 1; }
	@echo "scan: the check failed on the broken chain, as it must"
