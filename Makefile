# Dervock-RBD build and checks

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/rbd.toml

.PHONY: test vectors check-vectors model-test fourstate function digest-case bench-compare-case power-breakdown-case \
  power-breakdown power-levels-case clean

# CI: function checks and early sign-off of every level, model, four-state simulation, flow through global placement
# The levels run in three groups side by side, each in a make of its own with its own log, and
# the target fails at the end if any group failed.
TEST_GROUPS := test-block test-grade test-lp
.PHONY: $(TEST_GROUPS)
test-block: check-vectors model-test fourstate function digest-case bench-compare-case power-breakdown-case \
  flow-ci early floorplan-check antenna-case
test-grade: g150-function g150-early
test-lp: lp-function lp-early

test:
	@mkdir -p build/test
	rm -f build/test/*.rc
	for group in $(TEST_GROUPS); do \
	  echo "test: $$group started, log build/test/$$group.log"; \
	  { $(MAKE) $$group > build/test/$$group.log 2>&1; echo $$? > build/test/$$group.rc; } & \
	done; \
	wait; \
	status=0; \
	for group in $(TEST_GROUPS); do \
	  echo "===== test: $$group"; cat build/test/$$group.log; \
	done; \
	for group in $(TEST_GROUPS); do \
	  code=$$(cat build/test/$$group.rc 2>/dev/null || echo missing); \
	  if [ "$$code" = 0 ]; then echo "test: $$group passed"; else echo "test: $$group FAILED ($$code)"; status=1; fi; \
	done; \
	exit $$status

# regenerate the bench vectors from the reference model
vectors:
	$(PYTHON) tests/gen_vectors.py tests/cases

# fail when the committed vectors differ from the model's
check-vectors:
	rm -rf build/vectors
	$(PYTHON) tests/gen_vectors.py build/vectors
	for case in build/vectors/*/; do diff -r -q tests/cases/$$(basename $$case) $$case || exit 1; done

model-test:
	$(PYTHON) model/test_model.py

# the stage-digest comparison on bad inputs, which it must fail
digest-case:
	rm -rf build/digest_case
	$(PYTHON) tests/cases/digest_case.py build/digest_case

# the bench run comparison on bad inputs: it must pass a run against itself and fail each changed copy
BENCH_COMPARE_CASES := tests/cases/bench_compare
bench-compare-case:
	@mkdir -p build
	$(PYTHON) scripts/compare_bench_runs.py $(BENCH_COMPARE_CASES)/before $(BENCH_COMPARE_CASES)/before
	for bad in "reset_moved:reset lines differ" "count_changed:figures or closing counts differ" "no_verdict:no BENCH PASS or BENCH FAIL line"; do \
	  folder=$${bad%%:*}; reason=$${bad#*:}; \
	  ! $(PYTHON) scripts/compare_bench_runs.py $(BENCH_COMPARE_CASES)/before $(BENCH_COMPARE_CASES)/$$folder > build/bench_compare_$$folder.log || exit 1; \
	  grep -q "^compare_bench_runs: FAIL .*$$reason" build/bench_compare_$$folder.log || exit 1; \
	  echo "bench compare case: $$folder failed ($$reason), as it must"; \
	done

# the power breakdown on bad inputs: it must pass the good case and fail each other one with its reason
POWER_CASES := tests/cases/power_breakdown
power-breakdown-case:
	@mkdir -p build/power_case
	$(PYTHON) scripts/power_breakdown.py $(POWER_CASES)/good $(POWER_CASES)/good/levels.tsv build/power_case/good > build/power_case/good.log \
	  || { cat build/power_case/good.log; exit 1; }
	grep -q "^power_breakdown: PASS" build/power_case/good.log
	grep -Eq "^u_request words +core_clk +2 +1 .* 0\.1500 " build/power_case/good.log
	grep -Eq "^bank gates +1 " build/power_case/good.log
	for bad in "missing_column:instances: .*missing leakage_w" "total_off:total: the instances sum to" \
	  "no_level:levels: clkbuf_leaf_0_clock_root_out .*has no level" "unparsed_activity:activity: .*line not parsed" \
	  "missing_activity:input: .*activity.tcl is missing"; do \
	  folder=$${bad%%:*}; reason=$${bad#*:}; \
	  ! $(PYTHON) scripts/power_breakdown.py $(POWER_CASES)/$$folder $(POWER_CASES)/$$folder/levels.tsv build/power_case/$$folder \
	    > build/power_case/$$folder.log || exit 1; \
	  grep -q "^power_breakdown: FAIL $$reason" build/power_case/$$folder.log || exit 1; \
	  echo "power breakdown case: $$folder failed ($$reason), as it must"; \
	done

# the power breakdown of a signed-off level, by default the block's
POWER_SIGNOFF ?= build/signoff/rbd
POWER_OUT ?= build/power/$(notdir $(POWER_SIGNOFF))
power-breakdown:
	@mkdir -p $(POWER_OUT)
	CHECK_DATABASE=$(POWER_SIGNOFF)/layout/final.odb LEVELS_FILE=$(POWER_OUT)/levels.tsv \
	  openroad -no_init -no_splash -exit scripts/power_levels.tcl > $(POWER_OUT)/levels.log 2>&1 \
	  || { grep "^power_levels" $(POWER_OUT)/levels.log; exit 1; }
	grep "^power_levels" $(POWER_OUT)/levels.log
	$(PYTHON) scripts/power_breakdown.py $(POWER_SIGNOFF) $(POWER_OUT)/levels.tsv $(POWER_OUT) > $(POWER_OUT)/breakdown.log \
	  || { cat $(POWER_OUT)/breakdown.log; exit 1; }
	cat $(POWER_OUT)/breakdown.log

# the level script on a database with a clock buffer that fits no level, which it must fail
power-levels-case:
	@mkdir -p build/power_case
	CHECK_DATABASE=$(POWER_SIGNOFF)/layout/final.odb CASE_DATABASE=build/power_case/levels_case.odb \
	  openroad -no_init -no_splash -exit tests/cases/power_levels_case.tcl > build/power_case/levels_case.log 2>&1 \
	  || { cat build/power_case/levels_case.log; exit 1; }
	! CHECK_DATABASE=build/power_case/levels_case.odb LEVELS_FILE=build/power_case/levels_case.tsv \
	  openroad -no_init -no_splash -exit scripts/power_levels.tcl > build/power_case/levels_report.log 2>&1
	grep -q "^power_levels: FAIL levels: no level fits 1 of the clock cells" build/power_case/levels_report.log
	grep "^power_levels: no level for power_levels_case_buffer" build/power_case/levels_report.log
	@echo "power levels case: failed on the added buffer, as it must"

fourstate:
	$(MAKE) -C tests/fourstate

# Keep the function checks in their own folder, because each sign-off run empties its folder
FUNCTION_OUT ?= build/signoff/function

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(FUNCTION_OUT)

# Copy the sources into $(1)/src and apply the patches $(2) in order, with the label $(3)
# The copy is staged and then synchronized by content, so that an unchanged copy keeps its dates.
define patched_copy
	@echo "$(3): copying the sources and applying $(words $(2)) patches"
	rm -rf $(1)/staging
	mkdir -p $(1)/staging $(1)/src
	cp -r rtl tb model tests doc $(1)/staging/
	for patch in $(2); do \
	  echo "$(3): applying $$patch"; \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(1)/staging < $$patch || exit 1; \
	done
	rsync -rc --delete $(1)/staging/ $(1)/src/
	rm -rf $(1)/staging
endef

include flow/flow.mk
include flow/back.mk
include eco/spares.mk
include grade/rbd_150.mk
include lowpower/rbd_lp.mk

# Sign off every level, each after its own checks
# Each level runs even if another one fails, and the target fails at the end. The grade and the
# low-power build are built and checked beside the block from the start, each at its own thread
# count, and each is signed off once the block's final database, which their [frozen] tables read,
# is written. The low-power build routes twice, so it takes more threads than the machine has
# free until the block's flow ends.
# The low-power build's equivalence with the block's synthesized netlist and the power breakdown
# of the block and of the build follow its sign-off.
.PHONY: signoff
signoff:
	@mkdir -p build
	rm -f build/rbd_final.done build/rbd_signoff.done
	status=0; \
	{ grade=0; $(MAKE) g150-checks > build/g150_checks.log 2>&1 || grade=1; \
	  while [ ! -f build/rbd_final.done ]; do sleep 30; done; \
	  $(MAKE) g150-signoff-run > build/g150_signoff.log 2>&1 || grade=1; \
	  exit $$grade; } & grade=$$!; \
	{ lp=0; $(MAKE) lp-checks > build/lp_checks.log 2>&1 || lp=1; \
	  while [ ! -f build/rbd_final.done ]; do sleep 30; done; \
	  $(MAKE) lp-signoff-run > build/lp_signoff.log 2>&1 || lp=1; \
	  $(MAKE) lp-equiv-release > build/lp_equiv_release.log 2>&1 || lp=1; \
	  while [ ! -f build/rbd_signoff.done ]; do sleep 30; done; \
	  $(MAKE) power-breakdown POWER_SIGNOFF=build/signoff/rbd > build/power_breakdown_rbd.log 2>&1 || lp=1; \
	  $(MAKE) power-breakdown POWER_SIGNOFF=build/signoff/rbd_lp > build/power_breakdown_lp.log 2>&1 || lp=1; \
	  exit $$lp; } & lp=$$!; \
	$(MAKE) $(BACK_DIR)/6_final.odb || status=1; \
	touch build/rbd_final.done; \
	$(MAKE) rbd-signoff || status=1; \
	touch build/rbd_signoff.done; \
	wait $$grade || { echo "signoff: the grade failed, see build/g150_checks.log and build/g150_signoff.log"; status=1; }; \
	cat build/g150_signoff.log; \
	wait $$lp || { echo "signoff: the low-power build failed, see build/lp_checks.log, build/lp_signoff.log, build/lp_equiv_release.log and build/power_breakdown_*.log"; status=1; }; \
	cat build/lp_signoff.log build/lp_equiv_release.log; \
	exit $$status

clean:
	rm -rf build/*
