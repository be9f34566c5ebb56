# Low-power build rbd_lp: the block's RTL with bank clock gates, through the whole flow at 7.142 ns

LP_DIR := build/rbd_lp
LP_SRC := $(LP_DIR)/src
LP_FLOW := $(LP_DIR)/flow
LP_BACK := $(LP_DIR)/back
LP_FIRST := $(LP_DIR)/first
LP_JSON := lowpower/design.json
LP_CONFIG := signoff/rbd_lp.toml
LP_PATCHES := $(sort $(wildcard lowpower/patches/*.patch))
# The build runs at its own pinned thread count, so that it can run beside the release chain
LP_CORES := 12

# Build values that the stages read: the frozen outline, the leaf buffers sized down to the
# smallest that keeps the clock pins at 0.15 ns at the slow corner's placement estimate, and an
# ECO stage of two rounds whose setup repair removes no buffer (flow/eco.tcl)
LP_ENV := RBD_OUTLINE_GIVEN=1 RBD_LEAF_SLEW_NS=0.15 RBD_TABLE_SPLIT=1 ECO_ROUNDS=2 ECO_SKIP_BUFFER_REMOVAL=1
LP_MAKE = $(LP_ENV) $(MAKE) FLOW_DIR=$(LP_FLOW) BACK_DIR=$(LP_BACK) DESIGN_JSON=$(LP_JSON) \
  NUM_CORES=$(LP_CORES) SIGNOFF_CONFIG=$(LP_CONFIG) SIGNOFF_OUT=build/signoff/rbd_lp \
  TRUNK_START=$(LP_BACK)/5_2_skew.odb FINISH_START=$(LP_BACK)/5_5_leaf_eco.odb
LP_MAKE_FIRST = $(LP_ENV) $(MAKE) FLOW_DIR=$(LP_FLOW) BACK_DIR=$(LP_FIRST) DESIGN_JSON=$(LP_JSON) \
  NUM_CORES=$(LP_CORES) GLOBAL_ROUTE_START=$(LP_FIRST)/5_1_power.odb
LP_STAGE = $(LP_ENV) NUM_CORES=$(LP_CORES) openroad -no_init -no_splash -exit

.PHONY: lp-source lp-synth lp-place lp-route lp lp-views lp-checks lp-signoff lp-signoff-run lp-function lp-early

# Copy the block's sources and apply the build's own patches
lp-source:
	$(call patched_copy,$(LP_DIR),$(LP_PATCHES),lp)

# Synthesis at the block's period
lp-synth: lp-source
	$(LP_MAKE) synth

# Placement on the frozen outline, with its timing report and picture
lp-place: lp-synth
	$(LP_MAKE) place timing picture

# Power recovery on the data paths after the tree and the spare groups, then hold at both corners and in shift
# The rule stands for the build folder of the make that runs it.
$(BACK_DIR)/5_1_power.odb: $(BACK_DIR)/5_1_spares.odb lowpower/recover_power.tcl $(BACK_COMMON)
	NUM_CORES=$(NUM_CORES) BACK_DIR=$(BACK_DIR) openroad -no_init -no_splash -exit \
	  -log $(BACK_DIR)/logs/5_1_power.log lowpower/recover_power.tcl

# Clock skew ECO between the first and the second routing
# The tree stage balances the gated and free branches on placement estimates, which read the
# routed arrivals of run M5 from 0.03 to 0.57 ns late, by a different amount in each branch. The
# build is therefore routed once in its own folder, and the stage measures that routed tree,
# picks the shifts that bring every group of sinks into a 0.5 ns window, and makes them on the
# first global-route database, from which the trunk and routing stages run again.
$(LP_BACK)/5_2_skew.odb: $(LP_FIRST)/5_3_route.odb $(LP_FIRST)/5_2_global_route.odb flow/skew_eco.tcl flow/diodes.tcl $(BACK_COMMON)
	@mkdir -p $(LP_BACK)/skew $(LP_BACK)/logs $(LP_BACK)/reports
	SKEW_STEP=measure SKEW_DB=$(LP_FIRST)/5_3_route.odb SKEW_TABLE=$(LP_BACK)/skew/first.txt BACK_DIR=$(LP_BACK) \
	  $(LP_STAGE) -log $(LP_BACK)/logs/5_2_skew_measure.log flow/skew_eco.tcl
	SKEW_STEP=repair SKEW_TABLE=$(LP_BACK)/skew/first.txt SKEW_START=$(LP_FIRST)/5_2_global_route.odb SKEW_OUT=$@ \
	  BACK_DIR=$(LP_BACK) $(LP_STAGE) -log $(LP_BACK)/logs/5_2_skew.log flow/skew_eco.tcl

# Clock leaf ECO on the routed build, as on the grade
# The smaller leaf buffers of this build leave a few clock pins on long leaf nets over sign-off's
# typical slew; each moves to a nearer leaf of its own tap's tree.
$(LP_BACK)/5_5_leaf_eco.odb: $(LP_BACK)/5_4_eco.odb $(LP_BACK)/5_2_trunk.tcl $(LEAF_ECO_INPUTS)
	$(call leaf_eco_stage,$(LP_BACK),$(LP_ENV) NUM_CORES=$(LP_CORES) BACK_DIR=$(LP_BACK) openroad -no_init -no_splash -exit)

# Clock tree, spare groups, power recovery, global route, trunk and route in the first folder, the
# skew ECO, and trunk, route, ECO, leaf ECO and final database in the build's own folder
lp-route: lp-place
	$(LP_MAKE_FIRST) $(LP_FIRST)/5_1_power.odb
	$(LP_MAKE_FIRST) $(LP_FIRST)/5_3_route.odb
	$(MAKE) $(LP_BACK)/5_2_skew.odb
	$(LP_MAKE) $(LP_BACK)/6_final.odb

lp: lp-route

# Hand-off views, GDS and pictures in the build's own folder
lp-views: lp-route
	$(LP_MAKE) views finish

# Every project check of the build; each runs, and the target fails at the end if one failed
lp-checks: lp-views
	status=0; \
	{ $(LP_MAKE) antenna-strict > $(LP_BACK)/logs/antenna_strict.log 2>&1; echo $$? > $(LP_BACK)/logs/antenna_strict.rc; } & antenna=$$!; \
	$(LP_MAKE) clock-checks || status=1; \
	$(LP_MAKE) diode-check || status=1; \
	$(MAKE) -C tests/scan check FLOW_DIR=$(LP_FLOW) SCAN_DATABASE=$(LP_BACK)/6_final.odb BUILD=$(LP_DIR)/scan \
	  NUM_CORES=$(LP_CORES) || status=1; \
	$(MAKE) -C $(LP_SRC)/tests/fourstate check || status=1; \
	$(MAKE) -C $(LP_SRC)/tests/fourstate netlist NETLIST=$(abspath $(LP_BACK)/views/rbd.v) || status=1; \
	$(MAKE) spares-check SPARE_DATABASE=$(LP_BACK)/6_final.odb SPARE_DIR=$(LP_DIR)/spares || status=1; \
	$(LP_MAKE) floorplan-check || status=1; \
	$(LP_MAKE) floorplan-check-final FLOORPLAN_DB=$(LP_BACK)/6_final.odb || status=1; \
	wait $$antenna; cat $(LP_BACK)/logs/antenna_strict.log; \
	test "$$(cat $(LP_BACK)/logs/antenna_strict.rc 2>/dev/null)" = 0 || { echo "lp-checks: the strict antenna deck failed"; status=1; }; \
	exit $$status

# The build's sign-off, after its project checks
lp-signoff: lp-checks
	$(MAKE) lp-signoff-run

lp-signoff-run:
	$(SIGNOFF) run $(LP_CONFIG) --out build/signoff/rbd_lp -j $(LP_CORES) $(SIGNOFF_ARGS)

# Function checks of the build's copy
LP_FUNCTION_OUT ?= build/signoff/lp_function

lp-function: lp-source
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,mutants,coverage --out $(LP_FUNCTION_OUT) -j 4

# Constraints of the build on its synthesized netlist, which CI does not place
lp-early: lp-synth
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_FLOW)/1_synth.v --out build/signoff/rbd_lp.early -j 4

# Equivalence of the build's final netlist with the block's synthesized netlist
# Sign-off's own equiv compares the build with its own synthesis; this run sets files.synth to
# the block's, so that every register is proved against the block and each bank gate as the
# enable of its registers.
.PHONY: lp-equiv-release
lp-equiv-release: lp-route synth
	$(SIGNOFF) run $(LP_CONFIG) --only equiv -D synth_dir=$(FLOW_DIR) --out build/signoff/rbd_lp.equiv_release -j $(LP_CORES)
