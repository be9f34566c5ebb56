# 150 MHz grade rbd_150: the block's RTL through the whole flow at 6.666 ns

G150_DIR := build/rbd_150
G150_SRC := $(G150_DIR)/src
G150_FLOW := $(G150_DIR)/flow
G150_BACK := $(G150_DIR)/back
G150_JSON := grade/design.json
G150_CONFIG := signoff/rbd_150.toml
G150_PATCHES := $(sort $(wildcard grade/patches/*.patch))
RTL_FILES_G150 = $(shell python3 -c "import json; print(' '.join(json.load(open('$(G150_JSON)'))['files']))")
# The grade runs at its own pinned thread count, so that it can run beside the release chain
G150_CORES := 4

# Grade values that every stage, check and constraint file reads
G150_ENV := RBD_CORE_PERIOD_NS=6.666 RBD_MAX_DELAY_NS=6.5 RBD_OUTLINE_GIVEN=1 RBD_TABLE_SPLIT=1
G150_MAKE = $(G150_ENV) $(MAKE) FLOW_DIR=$(G150_FLOW) BACK_DIR=$(G150_BACK) DESIGN_JSON=$(G150_JSON) \
  NUM_CORES=$(G150_CORES) ABC_PERIOD_PS=6666 SIGNOFF_CONFIG=$(G150_CONFIG) SIGNOFF_OUT=build/signoff/rbd_150 \
  GLOBAL_ROUTE_START=$(G150_BACK)/5_1_spares.odb FINISH_START=$(G150_BACK)/5_5_leaf_eco.odb

.PHONY: g150-source g150-synth g150-place g150-route g150 g150-views g150-checks g150-signoff

# Copy the block's sources and apply the grade's own patches
# The copy is made apart from the block's, so that the grade can be built beside it.
g150-source:
	$(call patched_copy,$(G150_DIR),$(G150_PATCHES),g150)

# Synthesis at the grade's period
g150-synth: g150-source
	$(G150_MAKE) synth

# Placement on the frozen outline, with its timing report and picture
g150-place: g150-synth
	$(G150_MAKE) place timing picture

# Clock tree, spare groups, global route, trunk, route, ECO and final database
g150-route: g150-place
	$(G150_MAKE) $(G150_BACK)/6_final.odb

g150: g150-route

# Clock leaf ECO on the routed grade: clock pins over 135 ps at the typical corner move to a
# nearer leaf of their own tap's tree, and the result must read 145 ps at most
$(G150_BACK)/5_5_leaf_eco.odb: $(G150_BACK)/5_4_eco.odb $(G150_BACK)/5_2_trunk.tcl $(LEAF_ECO_INPUTS)
	$(call leaf_eco_stage,$(G150_BACK),$(G150_ENV) NUM_CORES=$(G150_CORES) BACK_DIR=$(G150_BACK) openroad -no_init -no_splash -exit)

# Hand-off views, GDS and pictures in the grade's own folder
g150-views: g150-route
	$(G150_MAKE) views finish

# Every project check of the grade; each runs, and the target fails at the end if one failed
g150-checks: g150-views
	status=0; \
	{ $(G150_MAKE) antenna-strict > $(G150_BACK)/logs/antenna_strict.log 2>&1; echo $$? > $(G150_BACK)/logs/antenna_strict.rc; } & antenna=$$!; \
	$(G150_MAKE) clock-checks || status=1; \
	$(G150_MAKE) diode-check || status=1; \
	$(MAKE) -C tests/scan check FLOW_DIR=$(G150_FLOW) SCAN_DATABASE=$(G150_BACK)/6_final.odb BUILD=$(G150_DIR)/scan \
	  NUM_CORES=$(G150_CORES) || status=1; \
	$(MAKE) -C $(G150_SRC)/tests/fourstate check || status=1; \
	$(MAKE) -C $(G150_SRC)/tests/fourstate netlist NETLIST=$(abspath $(G150_BACK)/views/rbd.v) || status=1; \
	$(MAKE) spares-check SPARE_DATABASE=$(G150_BACK)/6_final.odb SPARE_DIR=$(G150_DIR)/spares || status=1; \
	$(G150_MAKE) floorplan-check || status=1; \
	$(G150_MAKE) floorplan-check-final FLOORPLAN_DB=$(G150_BACK)/6_final.odb || status=1; \
	wait $$antenna; cat $(G150_BACK)/logs/antenna_strict.log; \
	test "$$(cat $(G150_BACK)/logs/antenna_strict.rc 2>/dev/null)" = 0 || { echo "g150-checks: the strict antenna deck failed"; status=1; }; \
	exit $$status

# The grade's sign-off, after its project checks
.PHONY: g150-signoff-run
g150-signoff: g150-checks
	$(MAKE) g150-signoff-run

g150-signoff-run:
	$(G150_ENV) $(SIGNOFF) run $(G150_CONFIG) --out build/signoff/rbd_150 -j $(G150_CORES) $(SIGNOFF_ARGS)

# Function checks of the grade's copy, at the grade's period
G150_FUNCTION_OUT ?= build/signoff/g150_function

.PHONY: g150-function g150-early
g150-function: g150-source
	$(SIGNOFF) run $(G150_CONFIG) --only lock,design,bench,mutants,coverage --out $(G150_FUNCTION_OUT) -j 4

# Constraints of the grade on its synthesized netlist, which CI does not place
g150-early: g150-synth
	$(SIGNOFF) run $(G150_CONFIG) --early $(G150_FLOW)/1_synth.v --out build/signoff/rbd_150.early -j 4

# The grade's own checks on bad inputs, which they must fail
# The floorplan check must fail a starting utilization over the placement density, here that of
# the final database's rows full of fill, and the grade values must refuse a bad period or a
# bound that is not below it.
.PHONY: g150-check-tests
g150-check-tests:
	@mkdir -p $(G150_DIR)/tests
	! RBD_OUTLINE_GIVEN=1 FLOW_DIR=$(G150_FLOW) CHECK_DATABASE=$(G150_FLOW)/4_place.odb CHECK_NETLIST=$(G150_BACK)/6_final.odb \
	  openroad -no_init -no_splash -exit -log $(G150_DIR)/tests/floorplan_outline.log scripts/check_floorplan.tcl
	grep -q 'check_floorplan: FAIL outline:utilization: outline given' $(G150_DIR)/tests/floorplan_outline.log
	@echo "g150 case: the floorplan check failed a starting utilization over the placement density"
	! RBD_CORE_PERIOD_NS=fast tclsh constraints/rbd_grade.tcl > $(G150_DIR)/tests/grade_period.log 2>&1
	grep -q "grade values: RBD_CORE_PERIOD_NS is 'fast', not a time in ns" $(G150_DIR)/tests/grade_period.log
	! RBD_CORE_PERIOD_NS=6.666 RBD_MAX_DELAY_NS=7.0 tclsh constraints/rbd_grade.tcl > $(G150_DIR)/tests/grade_bound.log 2>&1
	grep -q "grade values: crossing bound 7.0 ns is not below the core period 6.666 ns" $(G150_DIR)/tests/grade_bound.log
	@echo "g150 case: the grade values refused a bad period and a bound over the period"

# The block's and the grade's constraints as the timer reads them, and their difference
.PHONY: g150-constraints
g150-constraints:
	@mkdir -p $(G150_DIR)/constraints
	for mode in func shift; do \
	  for grade in block grade; do \
	    values=""; if [ $$grade = grade ]; then values="$(G150_ENV)"; fi; \
	    env $$values CONSTRAINTS_DATABASE=$(G150_BACK)/6_final.odb CONSTRAINTS_MODE=$$mode NUM_CORES=$(G150_CORES) \
	      CONSTRAINTS_OUT=$(G150_DIR)/constraints/$${grade}_$$mode.sdc openroad -no_init -no_splash -exit \
	      -log $(G150_DIR)/constraints/$${grade}_$$mode.log grade/write_constraints.tcl || exit 1; \
	  done; \
	  status=0; diff $(G150_DIR)/constraints/block_$$mode.sdc $(G150_DIR)/constraints/grade_$$mode.sdc \
	    > $(G150_DIR)/constraints/difference_$$mode.txt || status=$$?; \
	  test $$status -le 1 || exit 1; \
	  echo "g150 constraints: $$mode differs in $$(grep -c '^>' $(G150_DIR)/constraints/difference_$$mode.txt) lines"; \
	done
