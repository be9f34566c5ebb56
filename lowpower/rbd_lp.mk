# Low-power build rbd_lp: release 1.3's RTL with bank clock gates, through the whole flow at 7.142 ns

LP_DIR := build/rbd_lp
LP_SRC := $(LP_DIR)/src
LP_FLOW := $(LP_DIR)/flow
LP_BACK := $(LP_DIR)/back
LP_JSON := lowpower/design.json
LP_CONFIG := signoff/rbd_lp.toml
LP_PATCHES := $(sort $(wildcard lowpower/patches/*.patch))
# The build runs at its own pinned thread count, so that it can run beside the release chain
LP_CORES := 6

.PHONY: lp-source lp-function

# Copy release 1.3's sources, the frozen ones with ECO 1's and ECO 2's patches, and apply the build's own
lp-source:
	$(call patched_copy,$(LP_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES),lp)

# Function checks of the build's copy
LP_FUNCTION_OUT ?= build/signoff/lp_function

lp-function: lp-source
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,mutants,coverage --out $(LP_FUNCTION_OUT) -j 4
