# rbd flow

FLOW_DIR := build/flow
DESIGN_JSON ?= design.json
# Every stage runs at 8 threads, so that a run repeats exactly; the figures of runs/ come from 8.
NUM_CORES := 8
PYTHON_EXE ?= python3
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SIGNOFF_CONFIG ?= signoff/rbd.toml
# The block is built on the outline fixed at RTL freeze, which the floorplan takes as given
export RBD_OUTLINE_GIVEN ?= 1
# The tree stage splits the taps at the top of the lower table macro (flow/cts.tcl)
export RBD_TABLE_SPLIT ?= 1

ORFS_RESULTS := $(FLOW_DIR)/orfs/results/ihp-sg13g2/rbd/base
# A grade maps for its own period (ABC_PERIOD_PS); the block keeps the configuration's
ABC_PERIOD_PS ?=
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR)/orfs \
  NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" $(if $(ABC_PERIOD_PS),ABC_CLOCK_PERIOD_IN_PS=$(ABC_PERIOD_PS))
STAGE = NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit
CONSTRAINTS := $(wildcard constraints/*)
ESTIMATES := flow/layer_rc.tcl flow/extract.tcl

.PHONY: synth floorplan pdn place timing picture early flow-ci floorplan-check placed-check scan-check

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
timing: $(FLOW_DIR)/reports/timing_place.rpt
picture: $(FLOW_DIR)/reports/rbd_place.png
flow-ci: placed-check floorplan-check scan-check

# Synthesis through ORFS
$(FLOW_DIR)/1_synth.odb: $(RTL_FILES) flow/config.mk $(CONSTRAINTS)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(STAGE) -log $(FLOW_DIR)/logs/1_report_synth.log flow/report_synth.tcl

# Scan replacement, ahead of the grid
$(FLOW_DIR)/2_1_scan.odb: $(FLOW_DIR)/1_synth.odb flow/scan.tcl flow/libraries.tcl
	$(STAGE) -log $(FLOW_DIR)/logs/2_1_scan.log flow/scan.tcl

# Floorplan, macros, pins and ties
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_1_scan.odb flow/floorplan.tcl flow/libraries.tcl
	$(STAGE) -log $(FLOW_DIR)/logs/2_floorplan.log flow/floorplan.tcl

# Power grid
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl
	$(STAGE) -log $(FLOW_DIR)/logs/3_pdn.log flow/pdn.tcl

# Global placement and design repair
$(FLOW_DIR)/4_1_global_place.odb: $(FLOW_DIR)/3_pdn.odb flow/global_place.tcl flow/libraries.tcl $(ESTIMATES) $(CONSTRAINTS)
	$(STAGE) -log $(FLOW_DIR)/logs/4_1_global_place.log flow/global_place.tcl

# Scan chains, stitched by location
$(FLOW_DIR)/4_1_scan_stitch.odb: $(FLOW_DIR)/4_1_global_place.odb flow/scan_stitch.tcl flow/libraries.tcl $(ESTIMATES) flow/settings.tcl $(CONSTRAINTS)
	$(STAGE) -log $(FLOW_DIR)/logs/4_1_scan_stitch.log flow/scan_stitch.tcl

# Detailed placement
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_1_scan_stitch.odb flow/detail_place.tcl flow/settings.tcl $(ESTIMATES)
	$(STAGE) -log $(FLOW_DIR)/logs/4_2_detail_place.log flow/detail_place.tcl

# Slow-corner timing of the placed block
$(FLOW_DIR)/reports/timing_place.rpt: $(FLOW_DIR)/4_place.odb flow/timing.tcl $(CONSTRAINTS) $(ESTIMATES)
	$(STAGE) -log $(FLOW_DIR)/logs/4_3_timing.log flow/timing.tcl

# Layout picture
$(FLOW_DIR)/reports/rbd_place.png: $(FLOW_DIR)/4_place.odb flow/picture.tcl flow/picture.py flow/unit_map.tcl flow/unit_picture.py
	$(STAGE) -log $(FLOW_DIR)/logs/4_4_picture.log flow/picture.tcl
	FLOW_DIR=$(FLOW_DIR) $(PYTHON_EXE) flow/picture.py
	MAP_DATABASE=$(FLOW_DIR)/4_place.odb MAP_OUTPUT=$(FLOW_DIR)/reports/unit_map.txt \
	  openroad -no_init -no_splash -exit -log $(FLOW_DIR)/logs/4_5_unit_map.log flow/unit_map.tcl
	MAP_OUTPUT=$(FLOW_DIR)/reports/unit_map.txt MAP_PICTURE=$(FLOW_DIR)/reports/rbd_units.png $(PYTHON_EXE) flow/unit_picture.py

# Supplies, macros and constraints on the globally placed block
placed-check: $(FLOW_DIR)/4_1_global_place.odb scripts/check_placed.tcl
	NUM_CORES=$(NUM_CORES) FLOW_DIR=$(FLOW_DIR) CHECK_DATABASE=$(FLOW_DIR)/4_1_global_place.odb openroad -no_init -no_splash -exit \
	  -log $(FLOW_DIR)/logs/check_placed.log scripts/check_placed.tcl

# Shift simulation through every chain of the placed block
scan-check: $(FLOW_DIR)/4_place.odb
	$(MAKE) -C tests/scan check FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES)

# Floorplan and scan targets on the placed block
floorplan-check: $(FLOW_DIR)/4_place.odb scripts/check_floorplan.tcl
	FLOW_DIR=$(FLOW_DIR) CHECK_DATABASE=$(FLOW_DIR)/4_place.odb openroad -no_init -no_splash -exit \
	  -log $(FLOW_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Constraints and placement before routing
early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.odb --out build/signoff/rbd.early -j $(NUM_CORES)
