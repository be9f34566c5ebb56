# 150 MHz grade rbd_150: release 1.3's RTL through the whole flow at 6.666 ns

G150_DIR := build/rbd_150
G150_SRC := $(G150_DIR)/src
G150_FLOW := $(G150_DIR)/flow
G150_BACK := $(G150_DIR)/back
G150_JSON := grade/design.json
G150_CONFIG := signoff/rbd_150.toml
G150_PATCHES := $(sort $(wildcard grade/patches/*.patch))
RTL_FILES_G150 = $(shell python3 -c "import json; print(' '.join(json.load(open('$(G150_JSON)'))['files']))")
# The grade runs at its own pinned thread count, so that it can run beside the release chain
G150_CORES := 6

# Grade values that every stage, check and constraint file reads
G150_ENV := RBD_CORE_PERIOD_NS=6.666 RBD_MAX_DELAY_NS=6.5 RBD_OUTLINE_GIVEN=1
G150_MAKE = $(G150_ENV) $(MAKE) FLOW_DIR=$(G150_FLOW) BACK_DIR=$(G150_BACK) DESIGN_JSON=$(G150_JSON) \
  NUM_CORES=$(G150_CORES) ABC_PERIOD_PS=6666 SIGNOFF_CONFIG=$(G150_CONFIG) SIGNOFF_OUT=build/signoff/rbd_150 \
  GLOBAL_ROUTE_START=$(G150_BACK)/5_1_spares.odb FINISH_START=$(G150_BACK)/5_5_leaf_eco.odb

.PHONY: g150-source g150-synth g150-place g150-route g150 g150-views g150-checks g150-signoff

# Copy release 1.3's sources, the frozen ones with ECO 1's and ECO 2's patches, and apply the grade's own
# The copy is made apart from ECO 2's, so that the grade can be built beside the release chain.
g150-source:
	$(call patched_copy,$(G150_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES) $(G150_PATCHES),g150)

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
LEAF_STAGE = $(G150_ENV) NUM_CORES=$(G150_CORES) BACK_DIR=$(G150_BACK) openroad -no_init -no_splash -exit
$(G150_BACK)/5_5_leaf_eco.odb: $(G150_BACK)/5_4_eco.odb $(G150_BACK)/5_2_trunk.tcl flow/leaf_eco.tcl flow/trunk_route.tcl \
  flow/extract.tcl flow/clock_network.tcl $(CONSTRAINTS)
	@mkdir -p $(G150_BACK)/leaf_eco
	LEAF_STEP=measure LEAF_DB=$< LEAF_LIST=$(G150_BACK)/leaf_eco/before.txt \
	  $(LEAF_STAGE) -log $(G150_BACK)/logs/5_5_leaf_measure_before.log flow/leaf_eco.tcl
	LEAF_STEP=repair LEAF_LIST=$(G150_BACK)/leaf_eco/before.txt \
	  $(LEAF_STAGE) -log $(G150_BACK)/logs/5_5_leaf_eco.log flow/leaf_eco.tcl
	LEAF_STEP=measure LEAF_CHECK=1 LEAF_DB=$@ LEAF_LIST=$(G150_BACK)/leaf_eco/after.txt \
	  $(LEAF_STAGE) -log $(G150_BACK)/logs/5_5_leaf_measure_after.log flow/leaf_eco.tcl || { rm -f $@; exit 1; }

# Hand-off views, GDS and pictures in the grade's own folder
g150-views: g150-route
	$(G150_MAKE) views finish

# Every project check of the grade; each runs, and the target fails at the end if one failed
g150-checks: g150-views
	status=0; \
	$(G150_MAKE) clock-checks || status=1; \
	$(MAKE) -C tests/scan check FLOW_DIR=$(G150_FLOW) SCAN_DATABASE=$(G150_BACK)/6_final.odb BUILD=$(G150_DIR)/scan \
	  NUM_CORES=$(G150_CORES) || status=1; \
	$(MAKE) -C $(G150_SRC)/tests/fourstate check || status=1; \
	$(MAKE) -C $(G150_SRC)/tests/fourstate netlist NETLIST=$(abspath $(G150_BACK)/views/rbd.v) || status=1; \
	$(MAKE) spares-check SPARE_DATABASE=$(G150_BACK)/6_final.odb SPARE_DIR=$(G150_DIR)/spares || status=1; \
	$(G150_MAKE) floorplan-check || status=1; \
	$(G150_MAKE) floorplan-check-final FLOORPLAN_DB=$(G150_BACK)/6_final.odb || status=1; \
	$(MAKE) g150-bench-probe || status=1; \
	$(MAKE) g150-gates-probe || status=1; \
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

# Every bench run at the grade's period in Verilator, with the scheduling probe bound in
# A run passes when its last line before Verilator's own report is BENCH PASS. Sign-off's bench run of the screener case fails at 6.666 ns because Verilator brings
# either_rst_n up to date only at the next clock edge after core_rst_n falls. This stands in
# for it, and must fail that run without the probe (G150_PROBE=0).
G150_PROBE ?= 1
G150_BENCH := $(G150_DIR)/bench$(if $(filter 0,$(G150_PROBE)),_unprobed)
G150_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: g150-bench-probe g150-bench-probe-case
g150-bench-probe: g150-source
	@mkdir -p $(G150_BENCH)
	@echo "g150: building the locked bench with$(if $(filter 0,$(G150_PROBE)),out) the scheduling probe"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --Mdir $(G150_BENCH)/obj --top-module rbd_tb -o bench -j $(G150_CORES) \
	  $(G150_KIT)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(G150_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(G150_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(G150_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  tests/scan/sg13g2_slgcp_1.v $(RTL_FILES_G150) $(G150_SRC)/tb/rbd_tb.sv \
	  $(if $(filter 0,$(G150_PROBE)),,grade/bench_probe.sv) > $(G150_BENCH)/build.log 2>&1 || { tail -20 $(G150_BENCH)/build.log; exit 1; }
	status=0; number=0; \
	python3 -c "import json; print('\n'.join(json.load(open('$(G150_JSON)'))['bench']['plusargs']))" > $(G150_BENCH)/runs.txt; \
	while read -r arguments; do \
	  number=$$((number + 1)); \
	  $(G150_BENCH)/obj/bench +verilator+seed+1 $$arguments > $(G150_BENCH)/run_$$number.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(G150_BENCH)/run_$$number.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(G150_BENCH)/run_$$number.log; then \
	    echo "g150 bench: pass $$arguments"; \
	  else \
	    echo "g150 bench: FAIL $$arguments: $$(grep -m 1 'BENCH FAIL' $(G150_BENCH)/run_$$number.log || tail -n 1 $(G150_BENCH)/run_$$number.log)"; \
	    status=1; \
	  fi; \
	done < $(G150_BENCH)/runs.txt; \
	test $$number = 12 || { echo "g150 bench: FAIL $$number runs, not 12"; status=1; }; \
	exit $$status

# Without the probe, the screener run must fail as sign-off's does
g150-bench-probe-case:
	! $(MAKE) g150-bench-probe G150_PROBE=0 > $(G150_DIR)/bench_unprobed.log 2>&1
	grep -q "^g150 bench: FAIL +case=screener .*s_axis_tready is high while core_rst_n is low" $(G150_DIR)/bench_unprobed.log
	@echo "g150 bench case: without the probe the screener run failed as sign-off's does"

# The simulator fault on a case with no design in it
# The locked bench drives a core reset through a task after a delay of the skew, 0.0 ns for a
# reset of the core alone. The zero-delay case repeats that pattern on one flip-flop: Verilator
# leaves it out of reset for two nanoseconds, and Icarus clears it at once. The check passes while
# the fault stands, and must fail on the case without the zero delay.
.PHONY: g150-sim-fault g150-sim-fault-case
g150-sim-fault:
	scripts/sim_fault.sh tests/cases/sim_fault/zero_delay_task.sv $(G150_DIR)/sim_fault

g150-sim-fault-case:
	! scripts/sim_fault.sh tests/cases/sim_fault/without_zero_delay.sv $(G150_DIR)/sim_fault_case > $(G150_DIR)/sim_fault_case.log 2>&1
	grep -q "^sim fault: FAIL Verilator cleared the flip-flop" $(G150_DIR)/sim_fault_case.log
	@echo "g150 sim fault case: without the zero delay the check failed, as Verilator then clears the flip-flop"

# Without the probe, the screener run on the synthesized netlist must fail as sign-off's does
.PHONY: g150-gates-probe-case
g150-gates-probe-case:
	! $(MAKE) g150-gates-probe G150_PROBE=0 G150_NETLISTS=synth:$(G150_FLOW)/1_synth.v G150_STARTS=ones:+verilator+rand+reset+1 \
	  > $(G150_DIR)/gates_unprobed.log 2>&1
	grep -q "^g150 gates: FAIL screener on the synth netlist from the ones start: BENCH FAIL: s_axis_tready is high while core_rst_n is low" \
	  $(G150_DIR)/gates_unprobed.log
	@echo "g150 gates case: without the probe the screener run failed on the synthesized netlist as sign-off's does"

# The grade's own checks on bad inputs, which they must fail
# The floorplan check must fail a starting utilization over the placement density, here that of
# the final database's rows full of fill, and the grade values must refuse a bad period or a
# bound that is not below it.
.PHONY: g150-check-tests
g150-check-tests: g150-bench-probe-case g150-gates-probe-case g150-sim-fault-case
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

# The screener run on the synthesized and the final netlist, with the scheduling probe bound in
# This stands in for sign-off's gate-level runs of that case, which fail on the same fault of the
# simulator. Cells come from the kit's Liberty, and the clock gate from the scan simulation's model.
G150_GATES := $(G150_DIR)/gates$(if $(filter 0,$(G150_PROBE)),_unprobed)
G150_NETLISTS ?= synth:$(G150_FLOW)/1_synth.v final:$(G150_BACK)/views/rbd.v
G150_CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
G150_SCREENER := +case=screener +phase_ns=2.5 +vectors=$(G150_SRC)/tests/cases +period_ns=6.666
# The starts of the gate-level runs (label:plusargs, commas for spaces): Verilator's zero start and
# all ones, as sign-off's run command for that start gives it. Verilator's own random starts are
# left out: from them a register behind a reset synchronizer whose last stage starts low is never
# reset, since its reset never falls, and the bench fails at the first core edge (record G4).
G150_STARTS ?= zeros: ones:+verilator+rand+reset+1

.PHONY: g150-gates-probe
g150-gates-probe: g150-source
	@mkdir -p $(G150_GATES)
	yosys -q -l $(G150_GATES)/models.log -p "read_liberty -ignore_miss_func $(G150_CELL_LIBERTY); write_verilog -noattr $(G150_GATES)/cells.v"
	status=0; \
	for netlist in $(G150_NETLISTS); do \
	  name=$${netlist%%:*}; file=$${netlist#*:}; \
	  test -f $$file || { echo "g150 gates: FAIL $$name: $$file is missing"; status=1; continue; }; \
	  echo "g150 gates: building the locked bench on the $$name netlist"; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --Mdir $(G150_GATES)/$$name --top-module rbd_tb -o bench -j $(G150_CORES) \
	    $(G150_KIT)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(G150_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(G150_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(G150_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    tests/scan/sg13g2_slgcp_1.v $(G150_GATES)/cells.v $$file $(G150_SRC)/tb/rbd_tb.sv \
	    $(if $(filter 0,$(G150_PROBE)),,grade/bench_probe.sv) \
	    > $(G150_GATES)/$$name.build.log 2>&1 || { tail -20 $(G150_GATES)/$$name.build.log; status=1; continue; }; \
	  for start in $(G150_STARTS); do \
	    label=$${start%%:*}; flags=$$(echo "$${start#*:}" | tr ',' ' '); \
	    log=$(G150_GATES)/$$name.$$label.run.log; \
	    $(G150_GATES)/$$name/bench +verilator+seed+1 $(G150_SCREENER) $$flags > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	      echo "g150 gates: pass screener on the $$name netlist from the $$label start"; \
	    else \
	      echo "g150 gates: FAIL screener on the $$name netlist from the $$label start: $$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
