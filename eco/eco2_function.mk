# ECO 2: model, vectors and function checks of the patched copy

ECO2_CASES := tests/cases/eco2
ECO2_VECTORS := $(ECO2_DIR)/vectors
ECO2_FUNCTION_OUT ?= build/signoff/eco2_function

.PHONY: eco2-generate eco2-vectors eco2-check-vectors eco2-model-test eco2-function

# Generate every case with the patched generator and model
eco2-generate: eco2-source
	rm -rf $(ECO2_VECTORS)
	$(PYTHON) $(ECO2_SRC)/tests/gen_vectors.py $(ECO2_VECTORS)

# Keep the cases that differ from ECO 1's, or from release 1.1's where ECO 1 has none, and nothing else
eco2-vectors: eco2-generate
	rm -rf $(ECO2_CASES)
	mkdir -p $(ECO2_CASES)
	for case in $(ECO2_VECTORS)/*/; do \
	  name=$$(basename $$case); \
	  previous=tests/cases/$$name; \
	  if [ -d $(ECO1_CASES)/$$name ]; then previous=$(ECO1_CASES)/$$name; fi; \
	  if ! diff -r -q $$previous $$case >/dev/null 2>&1; then \
	    echo "eco2: $$name differs from $$previous"; \
	    cp -r $$case $(ECO2_CASES)/$$name; \
	  fi; \
	done

# Fail when a case differs from ECO 2's committed copy, else ECO 1's, else release 1.1's
eco2-check-vectors: eco2-generate
	for case in $(ECO2_VECTORS)/*/; do \
	  name=$$(basename $$case); \
	  committed=tests/cases/$$name; \
	  if [ -d $(ECO1_CASES)/$$name ]; then committed=$(ECO1_CASES)/$$name; fi; \
	  if [ -d $(ECO2_CASES)/$$name ]; then committed=$(ECO2_CASES)/$$name; fi; \
	  echo "eco2: comparing $$name with $$committed"; \
	  diff -r -q $$committed $$case || exit 1; \
	done
	for case in $(ECO2_CASES)/*/; do \
	  [ -d "$$case" ] || continue; \
	  if [ ! -d $(ECO2_VECTORS)/$$(basename $$case) ]; then echo "eco2: $$case is not generated"; exit 1; fi; \
	done

eco2-model-test: eco2-source
	$(PYTHON) $(ECO2_SRC)/model/test_model.py

# Keep the function checks in their own folder, because each sign-off run empties its folder
eco2-function: eco2-source
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,mutants,coverage --out $(ECO2_FUNCTION_OUT) -j 4

# Constraints of ECO 2's level on its synthesized netlist, which CI does not place
.PHONY: eco2-early
eco2-early: eco2-synth
	$(SIGNOFF) run $(ECO2_CONFIG) --early $(ECO2_FLOW)/1_synth.v --out build/signoff/rbd_eco2.early -j 4
