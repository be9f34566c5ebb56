# rbd stages after placement

BACK_DIR ?= build/back
PLACED_DB ?= $(FLOW_DIR)/4_place.odb
SIGNOFF_OUT ?= build/signoff/rbd
BACK_STAGE = NUM_CORES=$(NUM_CORES) BACK_DIR=$(BACK_DIR) PLACED_DB=$(PLACED_DB) openroad -no_init -no_splash -exit
BACK_CHECK = NUM_CORES=$(NUM_CORES) BACK_DIR=$(BACK_DIR) openroad -no_init -no_splash -exit
BACK_COMMON := flow/libraries.tcl flow/settings.tcl flow/clock_network.tcl flow/layer_rc.tcl flow/extract.tcl $(CONSTRAINTS)
VIEW_DIR := $(BACK_DIR)/views
VIEW_CHECK_DIR := $(BACK_DIR)/view_checks
VIEWS := rbd.gds rbd.lef rbd.v rbd_pg.v rbd_slow.lib rbd_fast.lib rbd_slow.spef rbd_fast.spef \
  rbd_func_slow.sdc rbd_func_fast.sdc rbd_shift_slow.sdc rbd_shift_fast.sdc rbd_clock_trunk.rpt

.PHONY: cts global-route trunk route eco finish views view-check clock-checks check-tests rbd-signoff scan-check-final

cts: $(BACK_DIR)/5_1_cts.odb
global-route: $(BACK_DIR)/5_2_global_route.odb
trunk: $(BACK_DIR)/5_2_trunk.odb
route: $(BACK_DIR)/5_3_route.odb
eco: $(BACK_DIR)/5_4_eco.odb
finish: $(BACK_DIR)/6_final.gds $(BACK_DIR)/reports/rbd_route.png
views: $(addprefix $(VIEW_DIR)/,$(VIEWS)) $(VIEW_CHECK_DIR)/pass
view-check: $(VIEW_CHECK_DIR)/pass

# Clock tree, its balance and timing repair
$(BACK_DIR)/5_1_cts.odb: $(PLACED_DB) flow/cts.tcl $(BACK_COMMON)
	@mkdir -p $(BACK_DIR)/logs $(BACK_DIR)/reports
	$(BACK_STAGE) -log $(BACK_DIR)/logs/5_1_cts.log flow/cts.tcl

# Spare groups on the block with its tree
$(BACK_DIR)/5_1_spares.odb: $(BACK_DIR)/5_1_cts.odb flow/spares.tcl eco/spares.tcl flow/libraries.tcl flow/settings.tcl flow/clock_network.tcl
	$(BACK_STAGE) -log $(BACK_DIR)/logs/5_1_spares.log flow/spares.tcl

# Global route and repair, from the spare stage's database
GLOBAL_ROUTE_START ?= $(BACK_DIR)/5_1_spares.odb
$(BACK_DIR)/5_2_global_route.odb: $(GLOBAL_ROUTE_START) flow/global_route.tcl flow/diodes.tcl $(BACK_COMMON)
	GLOBAL_ROUTE_DB=$(GLOBAL_ROUTE_START) $(BACK_STAGE) -log $(BACK_DIR)/logs/5_2_global_route.log flow/global_route.tcl

# Clock trunk on Metal4 and Metal5, held while the signals are routed; global route again and antennas
# A level with a clock skew ECO starts it from that stage's database.
TRUNK_START ?= $(BACK_DIR)/5_2_global_route.odb
$(BACK_DIR)/5_2_trunk.odb: $(TRUNK_START) flow/trunk.tcl flow/trunk_route.tcl $(BACK_COMMON)
	@mkdir -p $(BACK_DIR)/logs $(BACK_DIR)/reports
	TRUNK_START=$(TRUNK_START) $(BACK_STAGE) -log $(BACK_DIR)/logs/5_2_trunk.log flow/trunk.tcl

$(BACK_DIR)/5_2_trunk.tcl: $(BACK_DIR)/5_2_trunk.odb

# Fill, detailed route and antennas, with the trunk released at the end
$(BACK_DIR)/5_3_route.odb: $(BACK_DIR)/5_2_trunk.odb $(BACK_DIR)/5_2_trunk.tcl flow/route.tcl flow/diodes.tcl flow/trunk_route.tcl $(BACK_COMMON)
	$(BACK_STAGE) -log $(BACK_DIR)/logs/5_3_route.log flow/route.tcl

# Last repairs on the routed block, each round with the trunk held
$(BACK_DIR)/5_4_eco.odb: $(BACK_DIR)/5_3_route.odb $(BACK_DIR)/5_2_trunk.tcl flow/eco.tcl flow/diodes.tcl flow/trunk_route.tcl flow/extract.tcl $(BACK_COMMON)
	$(BACK_STAGE) -log $(BACK_DIR)/logs/5_4_eco.log flow/eco.tcl

# Final database, DEF, netlist and GDS
# A grade with a stage of its own after the ECO finishes from that stage's database.
# Clock leaf ECO on a routed level, for the levels that take it: $(1) is the level's folder and
# $(2) the command that runs a stage there
LEAF_ECO_INPUTS := flow/leaf_eco.tcl flow/diodes.tcl flow/trunk_route.tcl flow/extract.tcl flow/clock_network.tcl $(CONSTRAINTS)
define leaf_eco_stage
	@mkdir -p $(1)/leaf_eco
	LEAF_STEP=measure LEAF_DB=$(1)/5_4_eco.odb LEAF_LIST=$(1)/leaf_eco/before.txt \
	  $(2) -log $(1)/logs/5_5_leaf_measure_before.log flow/leaf_eco.tcl
	LEAF_STEP=repair LEAF_LIST=$(1)/leaf_eco/before.txt \
	  $(2) -log $(1)/logs/5_5_leaf_eco.log flow/leaf_eco.tcl
	LEAF_STEP=measure LEAF_CHECK=1 LEAF_DB=$(1)/5_5_leaf_eco.odb LEAF_LIST=$(1)/leaf_eco/after.txt \
	  $(2) -log $(1)/logs/5_5_leaf_measure_after.log flow/leaf_eco.tcl || { rm -f $(1)/5_5_leaf_eco.odb; exit 1; }
endef

# The block takes the clock leaf ECO as the grade and the low-power build do: the decoder of four
# runs a cycle left 11 of its clock pins over sign-off's 150 ps at the typical corner, on leaves
# whose buffers stand up to 1.1 mm from their loads.
build/back/5_5_leaf_eco.odb: build/back/5_4_eco.odb build/back/5_2_trunk.tcl $(LEAF_ECO_INPUTS)
	$(call leaf_eco_stage,build/back,NUM_CORES=$(NUM_CORES) BACK_DIR=build/back openroad -no_init -no_splash -exit)

# Reroute ECO on the block: the cells of flow/reroute_rbd.txt are mirrored in place and their nets
# routed again, each against the sign-off marker that the file names.
build/back/5_6_reroute.odb: build/back/5_5_leaf_eco.odb build/back/5_2_trunk.tcl flow/reroute.tcl flow/reroute_rbd.txt \
  flow/trunk_route.tcl
	REROUTE_START=build/back/5_5_leaf_eco.odb REROUTE_OUT=$@ REROUTE_LIST=flow/reroute_rbd.txt \
	  NUM_CORES=$(NUM_CORES) BACK_DIR=build/back openroad -no_init -no_splash -exit -log build/back/logs/5_6_reroute.log flow/reroute.tcl

FINISH_START ?= $(if $(filter build/back,$(BACK_DIR)),$(BACK_DIR)/5_6_reroute.odb,$(BACK_DIR)/5_4_eco.odb)
$(BACK_DIR)/6_final.odb: $(FINISH_START) flow/finish.tcl
	FINISH_DB=$(FINISH_START) $(BACK_STAGE) -log $(BACK_DIR)/logs/6_1_finish.log flow/finish.tcl

# GDS from the DEF that the views write from the final database
$(BACK_DIR)/6_final.gds: $(VIEW_DIR)/rbd.def flow/stream.py
	BACK_DIR=$(BACK_DIR) $(PYTHON_EXE) flow/stream.py > $(BACK_DIR)/logs/6_2_stream.log 2>&1; \
	status=$$?; cat $(BACK_DIR)/logs/6_2_stream.log; exit $$status

# Picture of the routed block
$(BACK_DIR)/reports/rbd_route.png: $(BACK_DIR)/6_final.gds $(VIEW_DIR)/rbd_clock_trunk.rpt flow/route_picture.py
	BACK_DIR=$(BACK_DIR) $(PYTHON_EXE) flow/route_picture.py

# Views for the chip, all from the final database
$(VIEW_DIR)/rbd.def: $(BACK_DIR)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEW_DIR) $(BACK_DIR)/logs
	VIEW_STEP=layout $(BACK_CHECK) -log $(BACK_DIR)/logs/6_3_views_layout.log flow/views.tcl

$(VIEW_DIR)/rbd.lef $(VIEW_DIR)/rbd.v $(VIEW_DIR)/rbd_pg.v: $(VIEW_DIR)/rbd.def

$(VIEW_DIR)/rbd.gds: $(BACK_DIR)/6_final.gds
	cp $< $@

# Parasitics and Liberty, each corner in a session of its own
$(VIEW_DIR)/rbd_%.lib: $(BACK_DIR)/6_final.odb flow/views.tcl flow/corner.tcl flow/extract.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEW_DIR) $(BACK_DIR)/logs
	VIEW_STEP=timing CORNER=$* $(BACK_CHECK) -log $(BACK_DIR)/logs/6_3_views_$*.log flow/views.tcl

$(VIEW_DIR)/rbd_slow.spef: $(VIEW_DIR)/rbd_slow.lib
$(VIEW_DIR)/rbd_fast.spef: $(VIEW_DIR)/rbd_fast.lib

# Constraints of each mode at each corner, with the figures for their read-back
$(VIEW_DIR)/rbd_func_%.sdc: $(VIEW_DIR)/rbd_%.spef flow/views.tcl flow/corner.tcl $(CONSTRAINTS)
	VIEW_STEP=constraints MODE=func CORNER=$* $(BACK_CHECK) -log $(BACK_DIR)/logs/6_4_views_func_$*.log flow/views.tcl

$(VIEW_DIR)/rbd_shift_%.sdc: $(VIEW_DIR)/rbd_%.spef flow/views.tcl flow/corner.tcl $(CONSTRAINTS)
	VIEW_STEP=constraints MODE=shift CORNER=$* $(BACK_CHECK) -log $(BACK_DIR)/logs/6_4_views_shift_$*.log flow/views.tcl

# Clock-trunk report with its summary
# The report is written whatever its verdict, which clock-checks judges; only a run that
# stops before the verdict fails here.
$(VIEW_DIR)/rbd_clock_trunk.rpt: $(BACK_DIR)/6_final.odb scripts/trunk_report.tcl flow/clock_network.tcl
	@mkdir -p $(VIEW_DIR) $(BACK_DIR)/reports
	CHECK_DATABASE=$(BACK_DIR)/6_final.odb TRUNK_REPORT=$(BACK_DIR)/reports/clock_trunk.rpt \
	  $(BACK_CHECK) -log $(BACK_DIR)/logs/6_5_trunk_view.log scripts/trunk_report.tcl || true
	grep -qx 'trunk_report: \(pass\|FAIL\)' $(BACK_DIR)/logs/6_5_trunk_view.log
	{ cat $(BACK_DIR)/reports/clock_trunk.rpt; grep -v '^trunk_report: \(reading\|wrote\)' $(BACK_DIR)/logs/6_5_trunk_view.log | grep '^trunk_report: '; } > $@

# Read-back of every view, in the tools of a chip team
# Every reader runs, and the target fails at the end if any of them failed.
define VIEW_READ_BACK
status=0; mkdir -p $(2); \
for netlist in rbd.v rbd_pg.v; do \
  CHECK_DATABASE=$(BACK_DIR)/6_final.odb VIEW_DIR=$(1) CHECK_DIR=$(2) CHECK_NETLIST=$$netlist \
    $(BACK_CHECK) -log $(2)/check_views_$$netlist.log scripts/check_views.tcl || status=1; \
done; \
$(PYTHON_EXE) scripts/check_views.py $(1) $(2) > $(2)/check_views_klayout.log 2>&1 || status=1; \
cat $(2)/check_views_klayout.log; \
CHECK_STEP=liberty VIEW_DIR=$(1) CHECK_DIR=$(2) NUM_CORES=$(NUM_CORES) \
  sta -no_init -no_splash -exit scripts/check_views_sta.tcl > $(2)/check_views_liberty.log 2>&1 || status=1; \
cat $(2)/check_views_liberty.log; \
for view in $(3); do \
  CHECK_STEP=constraints MODE=$${view%_*} CORNER=$${view#*_} VIEW_DIR=$(1) CHECK_DIR=$(2) NUM_CORES=$(NUM_CORES) \
    sta -no_init -no_splash -exit scripts/check_views_sta.tcl > $(2)/check_views_$$view.log 2>&1 || status=1; \
  cat $(2)/check_views_$$view.log; \
done
endef

$(VIEW_CHECK_DIR)/pass: $(addprefix $(VIEW_DIR)/,$(VIEWS)) scripts/check_views.tcl scripts/check_views.py scripts/check_views_sta.tcl
	rm -f $@
	$(call VIEW_READ_BACK,$(VIEW_DIR),$(VIEW_CHECK_DIR),func_slow func_fast shift_slow shift_fast); \
	grep -h '^check_views\(_sta\)\?: FAIL ' $(VIEW_CHECK_DIR)/*.log; \
	test $$status = 0 && touch $@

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
check-tests: $(BACK_DIR)/6_final.odb views-case diode-case
	@mkdir -p $(BACK_DIR)/tests
	! CORNER=slow CHECK_DATABASE=$(PLACED_DB) $(BACK_CHECK) -log $(BACK_DIR)/tests/check_clock_tree.log scripts/check_clock_tree.tcl
	! CORNER=slow CHECK_DATABASE=$(PLACED_DB) $(BACK_CHECK) -log $(BACK_DIR)/tests/check_clock_slew.log scripts/check_clock_slew.tcl
	$(BACK_CHECK) -log $(BACK_DIR)/tests/trunk_case.log tests/cases/trunk_case.tcl
	! CHECK_DATABASE=$(BACK_DIR)/tests/trunk_case.odb TRUNK_REPORT=$(BACK_DIR)/tests/clock_trunk.rpt \
	  $(BACK_CHECK) -log $(BACK_DIR)/tests/trunk_report.log scripts/trunk_report.tcl
	grep -q 'pins apart from the rest FAIL open' $(BACK_DIR)/tests/clock_trunk.rpt
	grep -q 'FAIL layer,width' $(BACK_DIR)/tests/clock_trunk.rpt
	! CHECK_DATABASE=$(BACK_DIR)/5_2_trunk.odb TRUNK_STATE=$(BACK_DIR)/5_2_trunk.tcl \
	  $(BACK_CHECK) -log $(BACK_DIR)/tests/trunk_hold_case.log tests/cases/trunk_hold_case.tcl
	grep -q ' [1-9][0-9]* of them moved while held' $(BACK_DIR)/tests/trunk_hold_case.log
	$(PYTHON_EXE) tests/cases/tm2_case.py $(BACK_DIR)/tests/tm2_case.gds
	! $(PYTHON_EXE) scripts/check_tm2.py $(BACK_DIR)/tests/tm2_case.gds

# The read-back on bad views, which must fail each item that the case breaks
VIEW_CASE_DIR := $(BACK_DIR)/tests/views_case
VIEW_CASE_FAILS := lef:pins lef:pin_layers lef:pin_edges lef:obstructions lef_klayout:pins lef_klayout:obstructions \
  netlist:ports netlist:connections netlist:supplies gds:labels gds:top_metal2 liberty:pins_slow liberty:corners \
  spef:annotated_slow sdc:standalone_func_slow sdc:timing_func_slow trunk:report

.PHONY: views-case
views-case: $(addprefix $(VIEW_DIR)/,$(VIEWS)) tests/cases/views_case.py
	$(PYTHON_EXE) tests/cases/views_case.py $(VIEW_DIR) $(VIEW_CHECK_DIR) $(VIEW_CASE_DIR) $(VIEW_CASE_DIR)_checks
	$(call VIEW_READ_BACK,$(VIEW_CASE_DIR),$(VIEW_CASE_DIR)_checks,func_slow); \
	test $$status = 1 || { echo "views case: the read-back passed bad views"; exit 1; }; \
	for item in $(VIEW_CASE_FAILS); do \
	  grep -q "FAIL $$item:" $(VIEW_CASE_DIR)_checks/*.log || { echo "views case: $$item did not fail"; exit 1; }; \
	  echo "views case: $$item failed as it must"; \
	done

# Shift simulation through every chain of the final netlist
scan-check-final: $(BACK_DIR)/6_final.odb
	$(MAKE) -C tests/scan check FLOW_DIR=$(FLOW_DIR) SCAN_DATABASE=$(BACK_DIR)/6_final.odb NUM_CORES=$(NUM_CORES)

# Floorplan and scan targets on a final database
FLOORPLAN_DB ?= $(BACK_DIR)/6_final.odb
FLOORPLAN_DIR ?= $(dir $(FLOORPLAN_DB))floorplan_check

.PHONY: floorplan-check-final floorplan-case-final
floorplan-check-final: $(FLOORPLAN_DB) scripts/check_floorplan.tcl
	@mkdir -p $(FLOORPLAN_DIR)
	FLOW_DIR=$(FLOW_DIR) CHECK_DATABASE=$(FLOORPLAN_DB) openroad -no_init -no_splash -exit \
	  -log $(FLOORPLAN_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# Spare flops of ECO 1's final database, one used as an ECO uses it and three breaches
# The check must pass the first and print each line below on the breaches.
FLOORPLAN_CASE_DB ?= $(BACK_DIR)/6_final.odb
FLOORPLAN_CASE_DIR ?= $(dir $(FLOORPLAN_CASE_DB))tests/floorplan_case
FLOORPLAN_CASE_FAILS := \
  'enable:FAIL chains:enable: scan_en reaches [0-9]* of [0-9]* scan enables and 1 other pins, [1-9][0-9]* antenna diodes left out spare_[0-9_]*_inv_0/A' \
  'unstitched:FAIL chains:cover: [0-9]* of [0-9]* scan registers on a chain, 0 used spare flops among them' \
  'unclocked:FAIL chain:[1-7]:clock: clocked by core_clk none' \
  'unclocked:FAIL chains:cover: .* 1 unused spare flops on a chain spare_[0-9_]*_sdfrbpq_0 on chain [1-7]'

floorplan-case-final: $(FLOORPLAN_CASE_DB) tests/cases/floorplan_case.tcl scripts/check_floorplan.tcl flow/clock_network.tcl
	@mkdir -p $(FLOORPLAN_CASE_DIR)
	for case in used enable unstitched unclocked; do \
	  FLOORPLAN_CASE=$$case FLOORPLAN_CASE_SOURCE=$(FLOORPLAN_CASE_DB) FLOORPLAN_CASE_DATABASE=$(FLOORPLAN_CASE_DIR)/$$case.odb \
	    openroad -no_init -no_splash -exit -log $(FLOORPLAN_CASE_DIR)/case_$$case.log tests/cases/floorplan_case.tcl || exit 1; \
	done
	FLOW_DIR=$(FLOW_DIR) CHECK_DATABASE=$(FLOORPLAN_CASE_DIR)/used.odb openroad -no_init -no_splash -exit \
	  -log $(FLOORPLAN_CASE_DIR)/used.log scripts/check_floorplan.tcl
	grep -q 'check_floorplan: pass chains:cover: .* 1 used spare flops among them' $(FLOORPLAN_CASE_DIR)/used.log
	@echo "floorplan case: the check passed a used spare flop on its chain"
	for case in enable unstitched unclocked; do \
	  ! FLOW_DIR=$(FLOW_DIR) CHECK_DATABASE=$(FLOORPLAN_CASE_DIR)/$$case.odb openroad -no_init -no_splash -exit \
	    -log $(FLOORPLAN_CASE_DIR)/$$case.log scripts/check_floorplan.tcl || exit 1; \
	done
	for line in $(FLOORPLAN_CASE_FAILS); do \
	  grep -q "check_floorplan: $${line#*:}" $(FLOORPLAN_CASE_DIR)/$${line%%:*}.log || { echo "floorplan case: no line '$$line'"; exit 1; }; \
	  echo "floorplan case: '$$line' seen"; \
	done
	@echo "floorplan case: the check failed on every breach"

# Antenna diodes at the macros on the final database (flow/diodes.tcl)
DIODE_DATABASE ?= $(BACK_DIR)/6_final.odb
.PHONY: diode-check diode-case
diode-check: $(DIODE_DATABASE) scripts/check_diodes.tcl flow/diodes.tcl
	@mkdir -p $(BACK_DIR)/logs
	CHECK_DATABASE=$(DIODE_DATABASE) $(BACK_CHECK) -log $(BACK_DIR)/logs/check_diodes.log scripts/check_diodes.tcl

# The diode check on the final database with one macro pin's diode removed, which it must fail
diode-case: $(BACK_DIR)/6_final.odb tests/cases/diode_case.tcl scripts/check_diodes.tcl flow/diodes.tcl
	@mkdir -p $(BACK_DIR)/tests
	CHECK_DATABASE=$(BACK_DIR)/6_final.odb CASE_DATABASE=$(BACK_DIR)/tests/diode_case.odb \
	  $(BACK_CHECK) -log $(BACK_DIR)/tests/diode_case_make.log tests/cases/diode_case.tcl
	! CHECK_DATABASE=$(BACK_DIR)/tests/diode_case.odb $(BACK_CHECK) -log $(BACK_DIR)/tests/diode_case.log scripts/check_diodes.tcl
	grep -q '^check_diodes: no diode of its own within reach: macro pin u_plane_y/u_buffer0/u_sram/B_ADDR\[4\]$$' \
	  $(BACK_DIR)/tests/diode_case.log
	grep -q '^check_diodes: FAIL 1 pins without a diode of their own within reach$$' $(BACK_DIR)/tests/diode_case.log
	@echo "diode case: the check failed on the removed diode, as it must"

# Strict antenna deck on the GDS
# The kit's antenna deck counts a gate's diode, or a driver's diffusion, from Metal1 up as soon
# as any metal of the net joins it, and then allows a ratio of 20,000. The strict copy counts
# a diode or driver only from the metal that joins it and holds every gate to the kit's ratio
# of 200, with the metal and the gates inside the macros. The copy is written from the kit's
# deck into the build folder at run time, and each of its three changes must take.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_DECK = $(BACK_DIR)/antenna_deck/strict.drc
ANTENNA_DIR ?= $(BACK_DIR)/antenna_strict
ANTENNA_GDS ?= $(BACK_DIR)/6_final.gds
ANTENNA_CORES ?= 4
.PHONY: antenna-strict antenna-case
$(STRICT_DECK): $(ANTENNA_DECK)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var => eval(layer.to_s) }' $@.new
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.new
	grep -q "^script_dir = '$(ANTENNA_DECK)'$$" $@.new
	mv $@.new $@

antenna-strict: $(ANTENNA_GDS) $(STRICT_DECK) scripts/check_antenna_report.py
	@mkdir -p $(ANTENNA_DIR)
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	klayout -b -r $(STRICT_DECK) -rd input=$(ANTENNA_GDS) -rd topcell=rbd -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb \
	  -rd threads=$(ANTENNA_CORES) > $(ANTENNA_DIR)/klayout.log 2>&1 || { tail -20 $(ANTENNA_DIR)/klayout.log; exit 1; }
	$(PYTHON_EXE) scripts/check_antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb > $(ANTENNA_DIR)/check.log 2>&1; \
	status=$$?; cat $(ANTENNA_DIR)/check.log; exit $$status

# The strict deck and its report check on a gate without and with a diode: bad.gds must fail on
# Ant.b_Metal1 at 250.4 and good.gds must pass
ANTENNA_CASE_DIR := build/antenna_case
antenna-case: $(STRICT_DECK) tests/cases/antenna_case.py scripts/check_antenna_report.py
	@mkdir -p $(ANTENNA_CASE_DIR)
	$(PYTHON_EXE) tests/cases/antenna_case.py $(ANTENNA_CASE_DIR)
	for case in bad good; do \
	  rm -f $(ANTENNA_CASE_DIR)/$$case.lyrdb; \
	  klayout -b -r $(STRICT_DECK) -rd input=$(abspath $(ANTENNA_CASE_DIR))/$$case.gds -rd topcell=antenna_case \
	    -rd report=$(abspath $(ANTENNA_CASE_DIR))/$$case.lyrdb -rd threads=1 > $(ANTENNA_CASE_DIR)/$$case.log 2>&1 || exit 1; \
	done
	! $(PYTHON_EXE) scripts/check_antenna_report.py $(ANTENNA_CASE_DIR)/bad.lyrdb > $(ANTENNA_CASE_DIR)/bad_check.log
	grep -q '^check_antenna_report: gate at (0.900, 0.000) Ant.b_Metal1, cumulative ratio 250.4$$' $(ANTENNA_CASE_DIR)/bad_check.log
	grep -q '^check_antenna_report: FAIL 7 markers on 1 gates$$' $(ANTENNA_CASE_DIR)/bad_check.log
	$(PYTHON_EXE) scripts/check_antenna_report.py $(ANTENNA_CASE_DIR)/good.lyrdb > $(ANTENNA_CASE_DIR)/good_check.log
	! $(PYTHON_EXE) scripts/check_antenna_report.py $(ANTENNA_CASE_DIR)/missing.lyrdb > $(ANTENNA_CASE_DIR)/missing_check.log
	@echo "antenna case: the strict deck failed the gate without a diode and passed it with one, and a missing report failed"

# Sign-off and the project's own checks
# The strict antenna deck runs beside the sign-off and is waited for at the end.
rbd-signoff: views finish scan-check-final fourstate
	{ $(MAKE) antenna-strict > $(BACK_DIR)/logs/antenna_strict.log 2>&1; echo $$? > $(BACK_DIR)/logs/antenna_strict.rc; } & antenna=$$!; \
	$(CLOCK_CHECKS); \
	$(MAKE) floorplan-check-final || status=1; \
	$(MAKE) spares-check SPARE_DATABASE=$(BACK_DIR)/6_final.odb || status=1; \
	$(MAKE) diode-check || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$antenna; cat $(BACK_DIR)/logs/antenna_strict.log; \
	test "$$(cat $(BACK_DIR)/logs/antenna_strict.rc 2>/dev/null)" = 0 || { echo "rbd-signoff: the strict antenna deck failed"; status=1; }; \
	exit $$status

# Digest of each stage database, for comparing two runs of one commit
# make digests writes build/digests; compare_digests.py compares it with another run's.
DIGEST_DIR ?= build/digests
DIGEST_STAGES := $(FLOW_DIR)/4_place.odb $(BACK_DIR)/5_1_cts.odb $(BACK_DIR)/5_2_global_route.odb \
  $(BACK_DIR)/5_2_trunk.odb $(BACK_DIR)/5_3_route.odb

.PHONY: digests
digests: $(DIGEST_STAGES)
	@mkdir -p $(DIGEST_DIR)
	for database in $(DIGEST_STAGES); do \
	  CHECK_DATABASE=$$database DIGEST_DIR=$(DIGEST_DIR)/$$(basename $$database .odb) NUM_CORES=$(NUM_CORES) \
	    openroad -no_init -no_splash -exit -log $(DIGEST_DIR)/$$(basename $$database .odb).log scripts/stage_digest.tcl || exit 1; \
	done
