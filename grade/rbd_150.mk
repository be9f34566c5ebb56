# 150 MHz grade rbd_150: release 1.3's RTL through the whole flow at 6.666 ns

G150_DIR := build/rbd_150
G150_SRC := $(G150_DIR)/src
G150_FLOW := $(G150_DIR)/flow
G150_BACK := $(G150_DIR)/back
G150_JSON := grade/design.json
G150_CONFIG := signoff/rbd_150.toml
G150_PATCHES := $(sort $(wildcard grade/patches/*.patch))
# The grade runs at its own pinned thread count, so that it can run beside the release chain
G150_CORES := 6

# Grade values that every stage, check and constraint file reads
G150_ENV := RBD_CORE_PERIOD_NS=6.666 RBD_MAX_DELAY_NS=6.5 RBD_OUTLINE_GIVEN=1
G150_MAKE = $(G150_ENV) $(MAKE) FLOW_DIR=$(G150_FLOW) BACK_DIR=$(G150_BACK) DESIGN_JSON=$(G150_JSON) \
  NUM_CORES=$(G150_CORES) ABC_PERIOD_PS=6666 SIGNOFF_CONFIG=$(G150_CONFIG) SIGNOFF_OUT=build/signoff/rbd_150 \
  GLOBAL_ROUTE_START=$(G150_BACK)/5_1_spares.odb

.PHONY: g150-source g150-synth g150-place g150-route g150 g150-views g150-checks g150-signoff

# Copy release 1.3's sources, ECO 2's patched copy, and apply the grade's own patches
g150-source: eco2-source
	@echo "g150: copying release 1.3's sources and applying $(words $(G150_PATCHES)) patches"
	rm -rf $(G150_DIR)/staging
	mkdir -p $(G150_DIR)/staging $(G150_SRC)
	cp -r $(ECO2_SRC)/. $(G150_DIR)/staging/
	for patch in $(G150_PATCHES); do \
	  echo "g150: applying $$patch"; \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(G150_DIR)/staging < $$patch || exit 1; \
	done
	rsync -rc --delete $(G150_DIR)/staging/ $(G150_SRC)/
	rm -rf $(G150_DIR)/staging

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

# Hand-off views, GDS and pictures in the grade's own folder
g150-views: g150-route
	$(G150_MAKE) views finish

# Every project check of the grade; each runs, and the target fails at the end if one failed
g150-checks: g150-views
	status=0; \
	$(G150_MAKE) clock-checks || status=1; \
	$(G150_MAKE) scan-check-final || status=1; \
	$(MAKE) -C $(G150_SRC)/tests/fourstate check || status=1; \
	$(MAKE) -C $(G150_SRC)/tests/fourstate netlist NETLIST=$(abspath $(G150_BACK)/views/rbd.v) || status=1; \
	$(MAKE) spares-check SPARE_DATABASE=$(G150_BACK)/6_final.odb SPARE_DIR=$(G150_DIR)/spares || status=1; \
	$(G150_MAKE) floorplan-check || status=1; \
	$(G150_MAKE) floorplan-check-final FLOORPLAN_DB=$(G150_BACK)/6_final.odb || status=1; \
	exit $$status

# The grade's sign-off, after its project checks
g150-signoff: g150-checks
	$(G150_ENV) $(SIGNOFF) run $(G150_CONFIG) --out build/signoff/rbd_150 -j $(G150_CORES) $(SIGNOFF_ARGS)

# Function checks of the grade's copy, at the grade's period
G150_FUNCTION_OUT ?= build/signoff/g150_function

.PHONY: g150-function g150-early
g150-function: g150-source
	$(SIGNOFF) run $(G150_CONFIG) --only lock,design,bench,mutants,coverage --out $(G150_FUNCTION_OUT) -j 4

# Constraints of the grade on its synthesized netlist, which CI does not place
g150-early: g150-synth
	$(SIGNOFF) run $(G150_CONFIG) --early $(G150_FLOW)/1_synth.v --out build/signoff/rbd_150.early -j 4
