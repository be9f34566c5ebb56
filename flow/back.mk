# rbd stages after placement

BACK_DIR ?= build/back
PLACED_DB ?= $(FLOW_DIR)/4_place.odb
SIGNOFF_OUT ?= build/signoff/rbd
BACK_STAGE = NUM_CORES=$(NUM_CORES) BACK_DIR=$(BACK_DIR) PLACED_DB=$(PLACED_DB) openroad -no_init -no_splash -exit
BACK_CHECK = NUM_CORES=$(NUM_CORES) BACK_DIR=$(BACK_DIR) openroad -no_init -no_splash -exit
BACK_COMMON := flow/libraries.tcl flow/settings.tcl flow/clock_network.tcl flow/layer_rc.tcl flow/extract.tcl $(CONSTRAINTS)
VIEW_DIR := $(BACK_DIR)/views

.PHONY: cts route eco finish views clock-checks check-tests signoff scan-check-final

cts: $(BACK_DIR)/5_1_cts.odb
route: $(BACK_DIR)/5_3_route.odb
eco: $(BACK_DIR)/5_4_eco.odb
finish: $(BACK_DIR)/6_final.gds $(BACK_DIR)/reports/rbd_route.png
views: $(VIEW_DIR)/rbd_slow.lib $(VIEW_DIR)/rbd_fast.lib $(VIEW_DIR)/rbd.lef $(BACK_DIR)/6_final.gds

# Clock tree, its balance and timing repair
$(BACK_DIR)/5_1_cts.odb: $(PLACED_DB) flow/cts.tcl $(BACK_COMMON)
	@mkdir -p $(BACK_DIR)/logs $(BACK_DIR)/reports
	$(BACK_STAGE) -log $(BACK_DIR)/logs/5_1_cts.log flow/cts.tcl

# Global route, antennas, fill and detailed route
$(BACK_DIR)/5_3_route.odb: $(BACK_DIR)/5_1_cts.odb flow/route.tcl $(BACK_COMMON)
	$(BACK_STAGE) -log $(BACK_DIR)/logs/5_2_route.log flow/route.tcl

# Last repairs on the routed block
$(BACK_DIR)/5_4_eco.odb: $(BACK_DIR)/5_3_route.odb flow/eco.tcl $(BACK_COMMON)
	$(BACK_STAGE) -log $(BACK_DIR)/logs/5_4_eco.log flow/eco.tcl

# Final database, DEF, netlist and GDS
$(BACK_DIR)/6_final.odb: $(BACK_DIR)/5_4_eco.odb flow/finish.tcl
	$(BACK_STAGE) -log $(BACK_DIR)/logs/6_1_finish.log flow/finish.tcl

$(BACK_DIR)/6_final.gds: $(BACK_DIR)/6_final.odb flow/stream.py
	BACK_DIR=$(BACK_DIR) $(PYTHON_EXE) flow/stream.py 2>&1 | tee $(BACK_DIR)/logs/6_2_stream.log

# Picture of the routed block
$(BACK_DIR)/reports/rbd_route.png: $(BACK_DIR)/6_final.gds flow/route_picture.py
	BACK_DIR=$(BACK_DIR) $(PYTHON_EXE) flow/route_picture.py

# Views for the chip, each Liberty corner in a session of its own
$(VIEW_DIR)/rbd_%.lib: $(BACK_DIR)/6_final.odb flow/views.tcl flow/corner.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEW_DIR)
	CORNER=$* $(BACK_STAGE) -log $(BACK_DIR)/logs/6_3_views_$*.log flow/views.tcl

$(VIEW_DIR)/rbd.lef: $(VIEW_DIR)/rbd_slow.lib

# Clock slew, insertion and skew, trunk rules and TopMetal2 on the final layout
# Every check runs, and the target fails at the end if any of them failed.
define CLOCK_CHECKS
status=0; \
CORNER=slow CHECK_DATABASE=$(BACK_DIR)/6_final.odb CHECK_SPEF=$(VIEW_DIR)/rbd_slow.spef \
  $(BACK_CHECK) -log $(BACK_DIR)/logs/check_clock_tree_slow.log scripts/check_clock_tree.tcl || status=1; \
CORNER=fast CHECK_DATABASE=$(BACK_DIR)/6_final.odb CHECK_SPEF=$(VIEW_DIR)/rbd_fast.spef \
  $(BACK_CHECK) -log $(BACK_DIR)/logs/check_clock_tree_fast.log scripts/check_clock_tree.tcl || status=1; \
CORNER=slow CHECK_DATABASE=$(BACK_DIR)/6_final.odb CHECK_SPEF_DIR=$(VIEW_DIR) \
  $(BACK_CHECK) -log $(BACK_DIR)/logs/check_clock_slew_slow.log scripts/check_clock_slew.tcl || status=1; \
CORNER=fast CHECK_DATABASE=$(BACK_DIR)/6_final.odb CHECK_SPEF_DIR=$(VIEW_DIR) \
  $(BACK_CHECK) -log $(BACK_DIR)/logs/check_clock_slew_fast.log scripts/check_clock_slew.tcl || status=1; \
CHECK_DATABASE=$(BACK_DIR)/6_final.odb \
  $(BACK_CHECK) -log $(BACK_DIR)/logs/trunk_report.log scripts/trunk_report.tcl || status=1; \
$(PYTHON_EXE) scripts/check_tm2.py $(BACK_DIR)/6_final.gds || status=1
endef

clock-checks: $(VIEW_DIR)/rbd_slow.lib $(VIEW_DIR)/rbd_fast.lib
	$(CLOCK_CHECKS); exit $$status

# Each check on a bad input, which it must fail
check-tests: $(BACK_DIR)/6_final.odb
	@mkdir -p $(BACK_DIR)/tests
	! CORNER=slow CHECK_DATABASE=$(PLACED_DB) $(BACK_CHECK) -log $(BACK_DIR)/tests/check_clock_tree.log scripts/check_clock_tree.tcl
	! CORNER=slow CHECK_DATABASE=$(PLACED_DB) $(BACK_CHECK) -log $(BACK_DIR)/tests/check_clock_slew.log scripts/check_clock_slew.tcl
	$(BACK_CHECK) -log $(BACK_DIR)/tests/trunk_case.log tests/cases/trunk_case.tcl
	! CHECK_DATABASE=$(BACK_DIR)/tests/trunk_case.odb TRUNK_REPORT=$(BACK_DIR)/tests/clock_trunk.rpt \
	  $(BACK_CHECK) -log $(BACK_DIR)/tests/trunk_report.log scripts/trunk_report.tcl
	$(PYTHON_EXE) tests/cases/tm2_case.py $(BACK_DIR)/tests/tm2_case.gds
	! $(PYTHON_EXE) scripts/check_tm2.py $(BACK_DIR)/tests/tm2_case.gds

# Shift simulation through every chain of the final netlist
scan-check-final: $(BACK_DIR)/6_final.odb
	$(MAKE) -C tests/scan check FLOW_DIR=$(FLOW_DIR) SCAN_DATABASE=$(BACK_DIR)/6_final.odb NUM_CORES=$(NUM_CORES)

# Sign-off and the project's own checks
signoff: views scan-check-final fourstate
	$(CLOCK_CHECKS); \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
