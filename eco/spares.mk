# Spare cell report and its cases

SPARE_DATABASE ?= build/back/6_final.odb
SPARE_USED ?=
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
  'FAIL dont_touch: tie net spare_[0-9_]*_high_0 of spare_[0-9_]*_tiehi_0/L_HI is not dont_touch' \
  'FAIL keepout: spare_[0-9_]*_inv_0 is in the keep-out of u_plane_k/u_buffer0/u_sram' \
  'FAIL landing: spare_[0-9_]*_inv_0 is within'

# Run the report on a used case that must fail, and look for its line
# Arguments: case name, database, used list, line that the report must print
SPARE_USED_DIR = $(SPARE_DIR)/used_case
spare_used_fail = ! SPARE_USED=$(3) CHECK_DATABASE=$(2) $(SPARE_CHECK) -log $(SPARE_DIR)/used_$(1).log scripts/check_spares.tcl \
  && tail -n 1 $(SPARE_DIR)/used_$(1).log | grep -q '^check_spares: FAIL ' \
  && grep -q "check_spares: $(4)" $(SPARE_DIR)/used_$(1).log \
  && echo "spares case $(1): '$(4)' seen" \
  || { echo "spares case $(1): the report did not fail with '$(4)'"; exit 1; }

.PHONY: spares-check spares-case

# Report the spare cells of a database
spares-check:
	@mkdir -p $(SPARE_DIR)
	SPARE_USED=$(SPARE_USED) CHECK_DATABASE=$(SPARE_DATABASE) $(SPARE_CHECK) -log $(SPARE_DIR)/check_spares.log scripts/check_spares.tcl

# Break a good database in each rule, and see the report fail on every breach
# Then rewire spares, and see the report pass them with their list and fail every wrong list
spares-case:
	@mkdir -p $(SPARE_DIR)
	@echo "spares case: the report must pass $(SPARE_DATABASE) first"
	SPARE_USED= CHECK_DATABASE=$(SPARE_DATABASE) $(SPARE_CHECK) -log $(SPARE_DIR)/case_source.log scripts/check_spares.tcl
	SPARE_DATABASE=$(SPARE_DATABASE) SPARE_CASE_DATABASE=$(SPARE_DIR)/spares_case.odb \
	  $(SPARE_CHECK) -log $(SPARE_DIR)/spares_case.log tests/cases/spares_case.tcl
	! SPARE_USED= CHECK_DATABASE=$(SPARE_DIR)/spares_case.odb $(SPARE_CHECK) -log $(SPARE_DIR)/case_report.log scripts/check_spares.tcl
	tail -n 1 $(SPARE_DIR)/case_report.log | grep -q '^check_spares: FAIL '
	for line in $(SPARE_CASE_FAILS); do \
	  grep -q "check_spares: $$line" $(SPARE_DIR)/case_report.log || { echo "spares case: no line '$$line'"; exit 1; }; \
	  echo "spares case: '$$line' seen"; \
	done
	@echo "spares case: the report failed on every breach"
	@echo "spares case: building the used cases"
	SPARE_DATABASE=$(SPARE_DATABASE) SPARE_CASE_DIR=$(SPARE_USED_DIR) \
	  $(SPARE_CHECK) -log $(SPARE_DIR)/spares_used_case.log tests/cases/spares_used_case.tcl
	SPARE_USED=$(SPARE_USED_DIR)/used.list CHECK_DATABASE=$(SPARE_USED_DIR)/used.odb \
	  $(SPARE_CHECK) -log $(SPARE_DIR)/used_good.log scripts/check_spares.tcl
	tail -n 1 $(SPARE_DIR)/used_good.log | grep -q '^check_spares: pass$$'
	test $$(grep -c '^check_spares: used spare_[0-9_]*_\(inv_0 sg13g2_inv_1\|and2_0 sg13g2_and2_1\|sdfrbpq_0 sg13g2_sdfrbpq_1\): ' $(SPARE_DIR)/used_good.log) -eq 3
	grep -q '^check_spares: [0-9]* of [0-9]* groups whole, 1 used, 0 with a spare rewired off the list$$' $(SPARE_DIR)/used_good.log
	@echo "spares case good: the rewired group with its list passes, its 3 spares listed"
	@$(call spare_used_fail,no_list,$(SPARE_USED_DIR)/used.odb,,FAIL unlisted: spare_[0-9_]*_sdfrbpq_0 (sg13g2_sdfrbpq_1) is rewired but not on the used list)
	@$(call spare_used_fail,unlisted,$(SPARE_USED_DIR)/unlisted.odb,$(SPARE_USED_DIR)/used.list,FAIL unlisted: spare_[0-9_]*_inv_1 (sg13g2_inv_1) is rewired but not on the used list)
	@$(call spare_used_fail,unused,$(SPARE_USED_DIR)/used.odb,$(SPARE_USED_DIR)/unused.list,FAIL used: spare_[0-9_]*_nand2_0 is on the used list but every input is tied and its output is open)
	@$(call spare_used_fail,not_spare,$(SPARE_USED_DIR)/used.odb,$(SPARE_USED_DIR)/not_spare.list,FAIL used: [^ ]* on the used list is not a spare cell)
	@$(call spare_used_fail,not_in_block,$(SPARE_USED_DIR)/used.odb,$(SPARE_USED_DIR)/not_spare.list,FAIL used: spare_99_99_inv_0 on the used list is not in the block)
	@$(call spare_used_fail,missing,$(SPARE_USED_DIR)/used.odb,$(SPARE_USED_DIR)/missing.list,FAIL input: used list '[^']*missing.list' is missing)
	@$(call spare_used_fail,unparsed,$(SPARE_USED_DIR)/used.odb,$(SPARE_USED_DIR)/unparsed.list,FAIL input: used list line 4 'spare_[0-9_]*_or2_0' is not)
	@$(call spare_used_fail,tie,$(SPARE_USED_DIR)/tie.odb,$(SPARE_USED_DIR)/used.list,FAIL tie: spare_[0-9_]*_tielo_0/L_LO drives 8 loads)
	@$(call spare_used_fail,floating,$(SPARE_USED_DIR)/floating.odb,$(SPARE_USED_DIR)/floating.list,FAIL used: spare_[0-9_]*_or2_0/A of a used spare is on net spare_case_floating)
	@$(call spare_used_fail,open,$(SPARE_USED_DIR)/open.odb,$(SPARE_USED_DIR)/open.list,FAIL used: spare_[0-9_]*_nor2_1 is on the used list but its output reaches no port and no pin outside the unused spares (Y open))
	@$(call spare_used_fail,tie_touch,$(SPARE_USED_DIR)/tie_touch.odb,$(SPARE_USED_DIR)/used.list,FAIL dont_touch: tie net spare_[0-9_]*_[a-z]*_[0-9]* of spare_[0-9_]*_tie[a-z]*_[0-9]*/L_[A-Z]* in used group spare_[0-9_]* is not dont_touch)
	@$(call spare_used_fail,loop,$(SPARE_USED_DIR)/loop.odb,$(SPARE_USED_DIR)/loop.list,FAIL used: spare_[0-9_]*_nand2_1 is on the used list but its output reaches only used spares that reach no port and no pin of the design (spare_[0-9_]*_inv_1))
	@$(call spare_used_fail,contention,$(SPARE_USED_DIR)/contention.odb,$(SPARE_USED_DIR)/contention.list,FAIL contention: net [^ ]* has 2 drivers: )
	@$(call spare_used_fail,far,$(SPARE_USED_DIR)/far.odb,$(SPARE_USED_DIR)/far.list,FAIL distance: [0-9]* decoder and readout cells have no whole group within)
	@echo "spares case: the report passed the used group with its list and failed every used case"
