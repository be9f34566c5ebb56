# ECO 1: fill from the row above after a format error, and spare cells

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_JSON := eco/eco1/design.json
ECO1_CONFIG := signoff/rbd_eco1.toml
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-source eco1-synth

# Copy the frozen sources and apply the patches
# The copy is staged and then synchronized by content, so that files that the patches leave
# alone keep their dates and make rebuilds only what changed.
eco1-source:
	@echo "eco1: copying the sources and applying $(words $(ECO1_PATCHES)) patches"
	rm -rf $(ECO1_DIR)/staging
	mkdir -p $(ECO1_DIR)/staging $(ECO1_SRC)
	cp -r rtl tb model tests doc $(ECO1_DIR)/staging/
	rm -rf $(ECO1_DIR)/staging/tests/cases/eco1
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(ECO1_DIR)/staging < $$patch || exit 1; \
	done
	if [ -d tests/cases/eco1 ]; then cp -r tests/cases/eco1/. $(ECO1_DIR)/staging/tests/cases/; fi
	rsync -rc --delete $(ECO1_DIR)/staging/ $(ECO1_SRC)/
	rm -rf $(ECO1_DIR)/staging

# Synthesize the patched RTL as the frozen flow does
eco1-synth: eco1-source
	$(MAKE) synth FLOW_DIR=$(ECO1_FLOW) DESIGN_JSON=$(ECO1_JSON)

# Stages on release 1.1's final database
ECO1_BACK := $(ECO1_DIR)/back
ECO1_START ?= $(BACK_DIR)
ECO1_STAGE = NUM_CORES=$(NUM_CORES) ECO_DIR=$(ECO1_BACK) openroad -no_init -no_splash -exit
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco1 eco1-slack eco1-views eco1-checks eco1-signoff

eco1: eco1-synth $(ECO1_BACK)/6_final.odb

# The finishing stage writes the netlist and the DEF with the database
$(ECO1_START)/6_final.v $(ECO1_START)/6_final.def: $(ECO1_START)/6_final.odb

# Flat netlist of the patched synthesis, named as the database names its cells
$(ECO1_BACK)/patch/synth_flat.v: $(ECO1_FLOW)/1_synth.odb eco/flat_netlist.tcl
	@mkdir -p $(ECO1_BACK)/patch $(ECO1_BACK)/logs
	FLAT_DATABASE=$< FLAT_NETLIST=$@ openroad -no_init -no_splash -exit -log $(ECO1_BACK)/logs/7_0_flat.log eco/flat_netlist.tcl

# Gates to copy, from the changed registers' inputs back to nets that release 1.1 already has
$(ECO1_BACK)/patch/patch.tcl: $(ECO1_BACK)/patch/synth_flat.v $(ECO1_START)/6_final.v $(ECO1_START)/6_final.def eco/functional_patch.py
	$(PYTHON) eco/functional_patch.py --old $(ECO1_START)/6_final.v --new $< --def $(ECO1_START)/6_final.def --liberty $(CELL_LIBERTY) \
	  --inserted 'scan_out*' --tcl $@ > $(ECO1_BACK)/logs/7_0_patch.log 2>&1; \
	status=$$?; cat $(ECO1_BACK)/logs/7_0_patch.log; exit $$status

# Functional patch and spare groups, placed on fill with every start cell locked
$(ECO1_BACK)/7_1_patch.odb: $(ECO1_BACK)/patch/patch.tcl $(ECO1_START)/6_final.odb eco/eco1_patch.tcl eco/spares.tcl \
  flow/libraries.tcl flow/clock_network.tcl
	START_DB=$(ECO1_START)/6_final.odb $(ECO1_STAGE) -log $(ECO1_BACK)/logs/7_1_patch.log eco/eco1_patch.tcl

# Incremental routing of the changed nets with the trunk held
$(ECO1_BACK)/7_2_route.odb: $(ECO1_BACK)/7_1_patch.odb $(ECO1_START)/5_2_trunk.tcl eco/eco1_route.tcl flow/trunk_route.tcl flow/settings.tcl
	TRUNK_STATE=$(ECO1_START)/5_2_trunk.tcl $(ECO1_STAGE) -log $(ECO1_BACK)/logs/7_2_route.log eco/eco1_route.tcl

# Final database, DEF and netlist, by the frozen flow's own finishing script
# The views, GDS and picture of an older ECO database are removed with it, because the frozen
# rules that make them are run with the database marked as old.
$(ECO1_BACK)/6_final.odb: $(ECO1_BACK)/7_2_route.odb flow/finish.tcl
	rm -rf $(ECO1_BACK)/views $(ECO1_BACK)/view_checks $(ECO1_BACK)/6_final.gds $(ECO1_BACK)/reports/rbd_route.png
	BACK_DIR=$(ECO1_BACK) FINISH_DB=$< NUM_CORES=$(NUM_CORES) openroad -no_init -no_splash -exit \
	  -log $(ECO1_BACK)/logs/6_1_finish.log flow/finish.tcl

# Slack at the changed registers before and after the change
ECO1_SLACK := $(ECO1_DIR)/slack
eco1-slack: $(ECO1_SLACK)/before.rpt $(ECO1_SLACK)/after.rpt
	cat $^

$(ECO1_SLACK)/before.rpt: $(ECO1_START)/6_final.odb eco/eco1_slack.tcl flow/extract.tcl
	@mkdir -p $(ECO1_SLACK)
	SLACK_DATABASE=$< SLACK_REPORT=$@ SLACK_SPEF=$(ECO1_SLACK)/before NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -no_splash -exit -log $(ECO1_SLACK)/before.log eco/eco1_slack.tcl

$(ECO1_SLACK)/after.rpt: $(ECO1_BACK)/6_final.odb eco/eco1_slack.tcl flow/extract.tcl
	@mkdir -p $(ECO1_SLACK)
	SLACK_DATABASE=$< SLACK_REPORT=$@ SLACK_SPEF=$(ECO1_SLACK)/after NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -no_splash -exit -log $(ECO1_SLACK)/after.log eco/eco1_slack.tcl

# Views, GDS, pictures and clock checks of ECO 1, by the frozen flow's rules on ECO 1's folder
ECO1_MAKE = $(MAKE) -o $(ECO1_BACK)/6_final.odb BACK_DIR=$(ECO1_BACK)

eco1-views: eco1
	$(ECO1_MAKE) views finish
	ECO_DIR=$(ECO1_BACK) $(PYTHON_EXE) eco/eco1_picture.py

# Every project check of ECO 1; each runs, and the target fails at the end if one failed
eco1-checks: eco1-views eco1-slack
	status=0; \
	$(ECO1_MAKE) clock-checks || status=1; \
	$(MAKE) -C tests/scan check FLOW_DIR=$(FLOW_DIR) SCAN_DATABASE=$(ECO1_BACK)/6_final.odb NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) -C $(ECO1_SRC)/tests/fourstate check || status=1; \
	$(MAKE) -C $(ECO1_SRC)/tests/fourstate netlist NETLIST=$(abspath $(ECO1_BACK)/views/rbd.v) || status=1; \
	$(MAKE) spares-check SPARE_DATABASE=$(ECO1_BACK)/6_final.odb || status=1; \
	$(ECO1_MAKE) floorplan-check-final FLOORPLAN_DB=$(ECO1_BACK)/6_final.odb || status=1; \
	exit $$status

# The functional patch, the spare report and the netlist four-state check on bad inputs, which they must fail
.PHONY: eco1-check-tests
eco1-check-tests: eco1-source $(ECO1_BACK)/patch/patch.tcl $(ECO1_BACK)/6_final.odb
	@mkdir -p $(ECO1_DIR)/tests
	$(PYTHON) tests/cases/patch_case.py $(ECO1_START)/6_final.v $(ECO1_BACK)/patch/synth_flat.v \
	  $(ECO1_START)/6_final.def $(CELL_LIBERTY) $(ECO1_DIR)/tests
	$(MAKE) spares-case SPARE_DATABASE=$(ECO1_BACK)/6_final.odb
	sed 's/\.X(scr_tile_ready))/.X())/' $(ECO1_BACK)/views/rbd.v > $(ECO1_DIR)/tests/rbd_undriven_ready.v
	! grep -q 'X(scr_tile_ready)' $(ECO1_DIR)/tests/rbd_undriven_ready.v
	! $(MAKE) -C $(ECO1_SRC)/tests/fourstate netlist NETLIST=$(abspath $(ECO1_DIR)/tests/rbd_undriven_ready.v) \
	  BUILD=$(abspath $(ECO1_DIR)/tests/fourstate)
	grep -q '^FOURSTATE FAIL: scr_tile_ready is z' $(ECO1_DIR)/tests/fourstate/netlist/rbd_fourstate.log
	@echo "eco1: the netlist four-state check failed on an undriven scr_tile_ready, as it must"

# ECO 1's sign-off, after its project checks
eco1-signoff: eco1-checks
	$(SIGNOFF) run $(ECO1_CONFIG) --out build/signoff/rbd_eco1 -j $(NUM_CORES) $(SIGNOFF_ARGS)


include eco/eco1_function.mk
include eco/spares.mk
