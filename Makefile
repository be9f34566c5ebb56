# Dervock-RBD build and checks

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/rbd.toml

.PHONY: test vectors check-vectors model-test fourstate function digest-case clean

# CI: function checks and early sign-off of every level, model, four-state simulation, flow through global placement
test: check-vectors model-test fourstate function eco1-check-vectors eco1-model-test eco1-function \
  eco2-check-vectors eco2-model-test eco2-function digest-case \
  flow-ci early eco1-early eco2-early floorplan-check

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

# Sign off every level in order, each after its own checks
# Each level runs even if an earlier one fails, and the target fails at the end.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) rbd-signoff || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
