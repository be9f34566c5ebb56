# ECO 2: start flag on a rising start only, taken on the spare cells of ECO 1

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_JSON := eco/eco2/design.json
ECO2_CONFIG := signoff/rbd_eco2.toml
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-source eco2-synth

# Copy the frozen sources into $(1)/src and apply the patches $(2) in order, with the label $(3)
# The copy is staged and then synchronized by content, as ECO 1's is, and takes the vector
# cases of both ECOs.
define patched_copy
	@echo "$(3): copying the sources and applying $(words $(2)) patches"
	rm -rf $(1)/staging
	mkdir -p $(1)/staging $(1)/src
	cp -r rtl tb model tests doc $(1)/staging/
	rm -rf $(1)/staging/tests/cases/eco1 $(1)/staging/tests/cases/eco2
	for patch in $(2); do \
	  echo "$(3): applying $$patch"; \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(1)/staging < $$patch || exit 1; \
	done
	if [ -d tests/cases/eco1 ]; then cp -r tests/cases/eco1/. $(1)/staging/tests/cases/; fi
	if [ -d tests/cases/eco2 ]; then cp -r tests/cases/eco2/. $(1)/staging/tests/cases/; fi
	rsync -rc --delete $(1)/staging/ $(1)/src/
	rm -rf $(1)/staging
endef

# Copy the frozen sources and apply ECO 1's patches and then ECO 2's
eco2-source:
	$(call patched_copy,$(ECO2_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES),eco2)

# Synthesize the patched RTL as the frozen flow does
eco2-synth: eco2-source
	$(MAKE) synth FLOW_DIR=$(ECO2_FLOW) DESIGN_JSON=$(ECO2_JSON)

# Rewiring and routing on ECO 1's final database, with the trunk held
ECO2_BACK := $(ECO2_DIR)/back
ECO2_START ?= $(ECO1_BACK)
ECO2_TRUNK ?= $(BACK_DIR)/5_2_trunk.tcl
ECO2_SCAN_START ?= $(FLOW_DIR)/reports/scan_chains.rpt
ECO2_STAGE = NUM_CORES=$(NUM_CORES) ECO_DIR=$(ECO2_BACK) openroad -no_init -no_splash -exit

.PHONY: eco2 eco2-slack eco2-views eco2-checks eco2-signoff

eco2: eco2-synth $(ECO2_BACK)/6_final.odb

$(ECO2_BACK)/7_2_route.odb: $(ECO2_START)/6_final.odb $(ECO2_TRUNK) $(ECO2_SCAN_START) eco/eco2_rewire.tcl flow/trunk_route.tcl \
  flow/clock_network.tcl flow/settings.tcl flow/libraries.tcl
	@mkdir -p $(ECO2_BACK)/logs
	START_DB=$(ECO2_START)/6_final.odb TRUNK_STATE=$(ECO2_TRUNK) SCAN_REPORT_START=$(ECO2_SCAN_START) $(ECO2_STAGE) -log $(ECO2_BACK)/logs/7_2_rewire.log eco/eco2_rewire.tcl

# Final database, DEF and netlist, by the frozen flow's own finishing script
$(ECO2_BACK)/6_final.odb: $(ECO2_BACK)/7_2_route.odb flow/finish.tcl
	rm -rf $(ECO2_BACK)/views $(ECO2_BACK)/view_checks $(ECO2_BACK)/6_final.gds $(ECO2_BACK)/reports/rbd_route.png
	BACK_DIR=$(ECO2_BACK) FINISH_DB=$< NUM_CORES=$(NUM_CORES) openroad -no_init -no_splash -exit \
	  -log $(ECO2_BACK)/logs/6_1_finish.log flow/finish.tcl

# Slack at the flag register, the new register and its chain neighbours, before and after
ECO2_SLACK := $(ECO2_DIR)/slack
ECO2_REGISTERS := $(ECO2_BACK)/reports/eco2_registers.txt
eco2-slack: $(ECO2_SLACK)/slack.rpt
	cat $<

$(ECO2_SLACK)/%_func.rpt: eco/eco2_slack.tcl flow/extract.tcl $(ECO2_BACK)/6_final.odb
	@mkdir -p $(ECO2_SLACK)
	SLACK_DATABASE=$(if $(filter before,$*),$(ECO2_START),$(ECO2_BACK))/6_final.odb SLACK_MODE=func SLACK_REGISTERS=$(ECO2_REGISTERS) \
	  SLACK_REPORT=$@ SLACK_SPEF=$(ECO2_SLACK)/$* NUM_CORES=$(NUM_CORES) openroad -no_init -no_splash -exit -log $(ECO2_SLACK)/$*_func.log eco/eco2_slack.tcl

$(ECO2_SLACK)/%_shift.rpt: $(ECO2_SLACK)/%_func.rpt
	SLACK_DATABASE=$(if $(filter before,$*),$(ECO2_START),$(ECO2_BACK))/6_final.odb SLACK_MODE=shift SLACK_REGISTERS=$(ECO2_REGISTERS) \
	  SLACK_REPORT=$@ SLACK_SPEF=$(ECO2_SLACK)/$* NUM_CORES=$(NUM_CORES) openroad -no_init -no_splash -exit -log $(ECO2_SLACK)/$*_shift.log eco/eco2_slack.tcl

$(ECO2_SLACK)/slack.rpt: $(foreach time,before after,$(foreach mode,func shift,$(ECO2_SLACK)/$(time)_$(mode).rpt))
	cat $^ > $@

# Views, GDS, pictures and clock checks of ECO 2, by the frozen flow's rules on ECO 2's folder
ECO2_MAKE = $(MAKE) -o $(ECO2_BACK)/6_final.odb BACK_DIR=$(ECO2_BACK)

eco2-views: eco2 $(ECO2_BACK)/reports/rbd_eco2.png
	$(ECO2_MAKE) views finish

# Picture of the south-west corner with the used spares and the changed nets
$(ECO2_BACK)/reports/rbd_eco2.png: $(ECO2_BACK)/6_final.odb scripts/excerpt_dump.tcl scripts/excerpt_picture.py
	CHECK_DATABASE=$< EXCERPT_XY="$$(cat $(ECO2_BACK)/reports/eco2_window.txt)" EXCERPT_HALF=50 \
	  EXCERPT_NETS=$(ECO2_BACK)/reports/eco2_rerouted.txt EXCERPT_CELLS=$(ECO2_BACK)/reports/eco2_spares.txt \
	  EXCERPT_OUT=$(ECO2_BACK)/reports/eco2_excerpt.txt openroad -no_init -no_splash -exit \
	  -log $(ECO2_BACK)/logs/6_5_excerpt.log scripts/excerpt_dump.tcl
	$(PYTHON_EXE) scripts/excerpt_picture.py $(ECO2_BACK)/reports/eco2_excerpt.txt $@ "ECO 2: used spares and changed nets"

# Every project check of ECO 2; each runs, and the target fails at the end if one failed
eco2-checks: eco2-views eco2-slack
	status=0; \
	$(ECO2_MAKE) clock-checks || status=1; \
	$(MAKE) -C tests/scan check FLOW_DIR=$(FLOW_DIR) SCAN_DATABASE=$(ECO2_BACK)/6_final.odb SCAN_REPORT=$(ECO2_BACK)/reports/scan_chains.rpt \
	  BUILD=$(ECO2_DIR)/scan NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) -C $(ECO2_SRC)/tests/fourstate check || status=1; \
	$(MAKE) -C $(ECO2_SRC)/tests/fourstate netlist NETLIST=$(abspath $(ECO2_BACK)/views/rbd.v) || status=1; \
	$(MAKE) spares-check SPARE_DATABASE=$(ECO2_BACK)/6_final.odb SPARE_USED=$(ECO2_BACK)/reports/eco2_spares.txt \
	  SPARE_DIR=$(ECO2_DIR)/spares || status=1; \
	$(ECO2_MAKE) floorplan-check-final FLOORPLAN_DB=$(ECO2_BACK)/6_final.odb || status=1; \
	exit $$status

# The shift simulation, the floorplan check and the spare report on bad inputs, which they must fail
# With release 1.2's chain lengths the shift simulation of ECO 2's netlist must fail on the chain
# that grew.
.PHONY: eco2-check-tests
eco2-check-tests: $(ECO2_BACK)/6_final.odb
	@mkdir -p $(ECO2_DIR)/tests
	! $(MAKE) -C tests/scan check FLOW_DIR=$(FLOW_DIR) SCAN_DATABASE=$(ECO2_BACK)/6_final.odb SCAN_REPORT=$(ECO2_SCAN_START) \
	  BUILD=$(ECO2_DIR)/tests/scan_old_lengths NUM_CORES=$(NUM_CORES)
	grep -q "^SCAN FAIL: chain $$(sed -n 's/.* to chain \([0-7]\)$$/\1/p' $(ECO2_BACK)/reports/scan_chains.rpt) " \
	  $(ECO2_DIR)/tests/scan_old_lengths/rbd_scan.log
	@echo "eco2: the shift simulation failed with release 1.2's length of the grown chain, as it must"
	$(MAKE) -C tests/scan fault FLOW_DIR=$(FLOW_DIR) SCAN_DATABASE=$(ECO2_BACK)/6_final.odb SCAN_REPORT=$(ECO2_BACK)/reports/scan_chains.rpt \
	  BUILD=$(ECO2_DIR)/tests/scan NUM_CORES=$(NUM_CORES)
	$(MAKE) floorplan-case-final FLOORPLAN_CASE_DB=$(ECO2_START)/6_final.odb FLOORPLAN_CASE_DIR=$(ECO2_DIR)/tests/floorplan_case
	$(MAKE) spares-case SPARE_DATABASE=$(ECO2_START)/6_final.odb SPARE_DIR=$(ECO2_DIR)/tests/spares

# ECO 2's sign-off, after its project checks
eco2-signoff: eco2-checks
	$(SIGNOFF) run $(ECO2_CONFIG) --out build/signoff/rbd_eco2 -j $(NUM_CORES) $(SIGNOFF_ARGS)

include eco/eco2_function.mk
