# Spare cell report and its bad case

SPARE_DATABASE ?= build/eco1/back/6_final.odb
SPARE_DIR ?= build/spares
SPARE_THREADS ?= 4
SPARE_CHECK = NUM_CORES=$(SPARE_THREADS) openroad -no_init -no_splash -exit

# Lines that the report must print on the bad case
SPARE_CASE_FAILS := \
  'FAIL distance: ' \
  'FAIL tie: spare_[0-9_]*_tielo_0/L_LO drives 8 loads' \
  'FAIL clock: spare_[0-9_]*_sdfrbpq_0/CLK is on core_clk clock net' \
  'FAIL output: spare_[0-9_]*_nand2_0/Y drives 1 pins' \
  'FAIL scan: spare_[0-9_]*_sdfrbpq_0/SCD is on net' \
  'FAIL content: spare_[0-9_]* has sg13g2_inv_1 1 of 2' \
  'FAIL dont_touch: spare_[0-9_]*_inv_0 is not dont_touch' \
  'FAIL keepout: spare_[0-9_]*_inv_0 is in the keep-out of u_plane_k/u_buffer0/u_sram' \
  'FAIL landing: spare_[0-9_]*_inv_0 is within'

.PHONY: spares-check spares-case

# Report the spare cells of a database
spares-check:
	@mkdir -p $(SPARE_DIR)
	CHECK_DATABASE=$(SPARE_DATABASE) $(SPARE_CHECK) -log $(SPARE_DIR)/check_spares.log scripts/check_spares.tcl

# Break a good database in each rule, and see the report fail on every breach
spares-case:
	@mkdir -p $(SPARE_DIR)
	@echo "spares case: the report must pass $(SPARE_DATABASE) first"
	CHECK_DATABASE=$(SPARE_DATABASE) $(SPARE_CHECK) -log $(SPARE_DIR)/case_source.log scripts/check_spares.tcl
	SPARE_DATABASE=$(SPARE_DATABASE) SPARE_CASE_DATABASE=$(SPARE_DIR)/spares_case.odb \
	  $(SPARE_CHECK) -log $(SPARE_DIR)/spares_case.log tests/cases/spares_case.tcl
	! CHECK_DATABASE=$(SPARE_DIR)/spares_case.odb $(SPARE_CHECK) -log $(SPARE_DIR)/case_report.log scripts/check_spares.tcl
	tail -n 1 $(SPARE_DIR)/case_report.log | grep -q '^check_spares: FAIL '
	for line in $(SPARE_CASE_FAILS); do \
	  grep -q "check_spares: $$line" $(SPARE_DIR)/case_report.log || { echo "spares case: no line '$$line'"; exit 1; }; \
	  echo "spares case: '$$line' seen"; \
	done
	@echo "spares case: the report failed on every breach"
