# ECO 1: model, vectors and function checks of the patched copy

ECO1_CASES := tests/cases/eco1
ECO1_VECTORS := $(ECO1_DIR)/vectors
ECO1_FUNCTION_OUT ?= build/signoff/eco1_function

.PHONY: eco1-generate eco1-vectors eco1-check-vectors eco1-model-test eco1-function

# Generate every case with the patched generator and model
eco1-generate: eco1-source
	rm -rf $(ECO1_VECTORS)
	$(PYTHON) $(ECO1_SRC)/tests/gen_vectors.py $(ECO1_VECTORS)

# Keep the cases that differ from release 1.1 or are new, and nothing else
eco1-vectors: eco1-generate
	rm -rf $(ECO1_CASES)
	mkdir -p $(ECO1_CASES)
	for case in $(ECO1_VECTORS)/*/; do \
	  name=$$(basename $$case); \
	  if ! diff -r -q tests/cases/$$name $$case >/dev/null 2>&1; then \
	    echo "eco1: $$name differs from release 1.1"; \
	    cp -r $$case $(ECO1_CASES)/$$name; \
	  fi; \
	done

# Fail when a case differs from ECO 1's committed copy, or from release 1.1's where ECO 1 has none
eco1-check-vectors: eco1-generate
	for case in $(ECO1_VECTORS)/*/; do \
	  name=$$(basename $$case); \
	  committed=tests/cases/$$name; \
	  if [ -d $(ECO1_CASES)/$$name ]; then committed=$(ECO1_CASES)/$$name; fi; \
	  echo "eco1: comparing $$name with $$committed"; \
	  diff -r -q $$committed $$case || exit 1; \
	done
	for case in $(ECO1_CASES)/*/; do \
	  [ -d "$$case" ] || continue; \
	  if [ ! -d $(ECO1_VECTORS)/$$(basename $$case) ]; then echo "eco1: $$case is not generated"; exit 1; fi; \
	done

eco1-model-test: eco1-source
	$(PYTHON) $(ECO1_SRC)/model/test_model.py

# Keep the function checks in their own folder, because each sign-off run empties its folder
eco1-function: eco1-source
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage --out $(ECO1_FUNCTION_OUT) -j 4

# Constraints of ECO 1's level on its synthesized netlist, which CI does not place
.PHONY: eco1-early
eco1-early: eco1-synth
	$(SIGNOFF) run $(ECO1_CONFIG) --early $(ECO1_FLOW)/1_synth.v --out build/signoff/rbd_eco1.early -j 4
