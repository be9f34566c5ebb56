# Dervock-RBD build and checks

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/rbd.toml

.PHONY: test vectors check-vectors model-test fourstate function digest-case bench-compare-case clean

# CI: function checks and early sign-off of every level, model, four-state simulation, flow through global placement
test: check-vectors model-test fourstate function eco1-check-vectors eco1-model-test eco1-function \
  eco2-check-vectors eco2-model-test eco2-function g150-function digest-case bench-compare-case \
  flow-ci early eco1-early eco2-early g150-early floorplan-check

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

fourstate:
	$(MAKE) -C tests/fourstate

# Keep the function checks in their own folder, because each sign-off run empties its folder
FUNCTION_OUT ?= build/signoff/function

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(FUNCTION_OUT)

include flow/flow.mk
include flow/back.mk
include eco/eco1.mk
include eco/eco2.mk
include grade/rbd_150.mk
include lowpower/rbd_lp.mk

# Sign off every level in order, each after its own checks
# Each level runs even if an earlier one fails, and the target fails at the end. The grade is
# built and checked beside the release chain at its own thread count, and signed off beside
# ECO 2's sign-off once ECO 2's final database, which its [frozen] table reads, is written.
.PHONY: signoff
signoff:
	@mkdir -p build
	rm -f build/eco2_final.done
	status=0; \
	{ grade=0; $(MAKE) g150-checks > build/g150_checks.log 2>&1 || grade=1; \
	  while [ ! -f build/eco2_final.done ]; do sleep 30; done; \
	  $(MAKE) g150-signoff-run > build/g150_signoff.log 2>&1 || grade=1; \
	  exit $$grade; } & grade=$$!; \
	$(MAKE) rbd-signoff || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	$(MAKE) eco2 || status=1; \
	touch build/eco2_final.done; \
	$(MAKE) eco2-signoff || status=1; \
	wait $$grade || { echo "signoff: the grade failed, see build/g150_checks.log and build/g150_signoff.log"; status=1; }; \
	cat build/g150_signoff.log; \
	exit $$status

clean:
	rm -rf build/*
