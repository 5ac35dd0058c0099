# ============================================================================
# eco_checks.mk  Kit update test and checks of the ECO level
# ============================================================================

ECO_CHECKS_DIR     = build/eco_checks
ECO_CHECKS_LOGS    = $(ECO_CHECKS_DIR)/logs
FROZEN_BUILD      ?= $(BUILD)
ECO_BUILD         ?= $(or $(BUILD_ECO),build/vsb_sync_eco)

CHECK_KIT_UPDATE   = scripts/check_kit_update.py
CHECK_ECO          = scripts/check_eco.py
UPDATED_LIBERTY    = $(KIT_UPDATE_OUT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: kit-update-test kit-update-test-case eco-check eco-check-standin eco-check-case eco-extracted-case

# A bad case must fail and name its fault
expect_eco_fault = mkdir -p $(ECO_CHECKS_LOGS) && \
	if $(1) > $(ECO_CHECKS_LOGS)/$(2).log 2>&1; then \
	    echo "$(2): the check passed a bad input"; exit 1; fi && \
	grep -F -m 1 '$(3)' $(ECO_CHECKS_LOGS)/$(2).log || { tail -20 $(ECO_CHECKS_LOGS)/$(2).log; \
	    echo "$(2): the check failed without naming the fault"; exit 1; }

# ----------------------------------------------------------------------------
# Kit update
# ----------------------------------------------------------------------------

KIT_UPDATE_TEST_CASES = $(ECO_CHECKS_DIR)/kit_update_cases
KIT_UPDATE_BAD_VIEWS  = python3 tests/cases/kit_update_bad_views.py
KIT_UPDATE_BAD_FLAGS  = --liberty $(PLATFORM_DIR)/lib \
                        --rules $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RULE_GAP_LIBERTY      = $(KIT_UPDATE_TEST_CASES)/rule_gap/original/sg13g2_stdcell_slow_1p08V_125C.lib
RULE_GAP_FAULT        = FAULT: sg13g2_stdcell_slow_1p08V_125C.lib: sg13g2_nand4_1 is a single-drive AND-OR-invert cell

# Every written view against the kit's original
kit-update-test: kit-update
	python3 $(CHECK_KIT_UPDATE) $(KIT_UPDATE_OUT)

# Wrong copies of the written views, and an original Liberty with one more
# AND-OR-invert cell than the ban names
kit_update_case = $(KIT_UPDATE_BAD_VIEWS) $(1) $(KIT_UPDATE_OUT) $(KIT_UPDATE_TEST_CASES)/$(1) $(KIT_UPDATE_BAD_FLAGS) && \
	$(call expect_eco_fault,python3 $(CHECK_KIT_UPDATE) $(KIT_UPDATE_TEST_CASES)/$(1) $(2),kit_update_$(1),$(3))

kit-update-test-case: kit-update
	@$(call kit_update_case,wrong_factor,,Metal2 OVER coupling: capacitance 0.0001293567 is not 0.000117597 x1.12)
	@$(call kit_update_case,banned_left,,FAULT: sg13g2_stdcell_fast_1p32V_m40C.lib: banned cell sg13g2_a22oi_1 is still in)
	@$(call kit_update_case,resistance_scaled,,FAULT: setRC.tcl:6: -resistance 7.0719488E-04 differs from 6.31424E-04)
	@$(call kit_update_case,unparsed_value,,FAULT: sg13g2_tech.lef layer TopMetal2 EDGECAPACITANCE: unparsed value)
	@$(call kit_update_case,rule_gap,--original liberty_slow_1p08V_125C=$(RULE_GAP_LIBERTY),$(RULE_GAP_FAULT))

# ----------------------------------------------------------------------------
# ECO level against the frozen level
# ----------------------------------------------------------------------------

eco_check_run = python3 $(CHECK_ECO) $(1) --frozen $(FROZEN_BUILD) --eco $(2) --liberty $(UPDATED_LIBERTY)

# Banned cells, the ECO share, the frozen macros and the spares, each run even when one
# before it fails
eco-check: kit-update
	@mkdir -p $(ECO_CHECKS_DIR)
	@status=0; \
	$(call eco_check_run,banned,$(ECO_BUILD)) || status=1; \
	$(call eco_check_run,share,$(ECO_BUILD)) --list $(ECO_CHECKS_DIR)/eco_share_changes.txt || status=1; \
	$(call eco_check_run,macros,$(ECO_BUILD)) || status=1; \
	$(call eco_check_run,spares,$(ECO_BUILD)) || status=1; \
	exit $$status

# A stand-in of known changes, made from the frozen level, must give exactly
# those counts
ECO_STANDIN        = $(ECO_CHECKS_DIR)/standin
ECO_STANDIN_SHARE  = 610 changed of
ECO_STANDIN_COUNTS = (removed 10, added 300, resized 200, moved 100)

eco-check-standin: kit-update
	@python3 tests/cases/eco_standin.py $(FROZEN_BUILD) $(ECO_STANDIN)
	@mkdir -p $(ECO_CHECKS_LOGS)
	@$(call eco_check_run,banned,$(ECO_STANDIN)) > $(ECO_CHECKS_LOGS)/standin_banned.log || \
	    { cat $(ECO_CHECKS_LOGS)/standin_banned.log; exit 1; }
	@$(call eco_check_run,share,$(ECO_STANDIN)) > $(ECO_CHECKS_LOGS)/standin_share.log || \
	    { cat $(ECO_CHECKS_LOGS)/standin_share.log; exit 1; }
	@$(call eco_check_run,macros,$(ECO_STANDIN)) > $(ECO_CHECKS_LOGS)/standin_macros.log || \
	    { cat $(ECO_CHECKS_LOGS)/standin_macros.log; exit 1; }
	@cat $(ECO_CHECKS_LOGS)/standin_banned.log $(ECO_CHECKS_LOGS)/standin_share.log $(ECO_CHECKS_LOGS)/standin_macros.log
	@grep -qF '$(ECO_STANDIN_SHARE)' $(ECO_CHECKS_LOGS)/standin_share.log && \
	 grep -qF '$(ECO_STANDIN_COUNTS)' $(ECO_CHECKS_LOGS)/standin_share.log && \
	 grep -qF '(5 swapped in place,' $(ECO_CHECKS_LOGS)/standin_share.log || \
	    { echo "eco-check-standin: the share check did not count the stand-in's changes"; exit 1; }

# Small wrong edits of a copy of the ECO's final views. The stand-in serves
# while the ECO level is not built: ECO_CASE_BUILD=$(ECO_BUILD) runs them on it.
ECO_CASE_BUILD    ?= $(ECO_STANDIN)
ECO_CASES          = $(ECO_CHECKS_DIR)/cases
eco_case = python3 tests/cases/eco_bad_edits.py $(1) $(ECO_CASE_BUILD) $(ECO_CASES)/$(1) && \
	$(call expect_eco_fault,$(call eco_check_run,$(2),$(ECO_CASES)/$(1)),eco_$(1),$(3))

eco-check-case: kit-update $(if $(filter $(ECO_STANDIN),$(ECO_CASE_BUILD)),eco-check-standin)
	@$(call eco_case,plain_names,share,FAULT: ECO share)
	@$(call eco_case,banned_left,banned,FAULT: final.def: 1 instance of banned cell sg13g2_a22oi_1)
	@grep -F 'FAULT: final.v: 1 instance of banned cell sg13g2_a22oi_1' $(ECO_CHECKS_LOGS)/eco_banned_left.log
	@$(call eco_case,unknown_master,banned,FAULT: final.def: master sg13g2_inv_3 of 1 instance)
	@$(call eco_case,macro_moved,macros,FAULT: macro u_hist0.u_macro is)
	@$(call eco_case,spare_moved,spares,FAULT: spare spare_00_inv_1_0 is sg13g2_inv_1 FIXED)

# ----------------------------------------------------------------------------
# Extracted repair
# ----------------------------------------------------------------------------

# The stage's parasitics with every coupling grounded must stop it, and its
# own file must pass
ECO_EXTRACTED_SPEF = $(ECO_BUILD)/4_extracted_start.spef
eco_couplings_run  = $(ECO_ENV) CASE_SPEF=$(1) $(ROUTER_RUN) tests/cases/eco_spef_couplings.tcl

eco-extracted-case: $(ECO_BUILD)/4_extracted.odb
	@mkdir -p $(ECO_CHECKS_LOGS)
	python3 tests/cases/crosstalk_no_coupling.py $(ECO_EXTRACTED_SPEF) $(ECO_CHECKS_DIR)/no_coupling.spef
	@$(call expect_eco_fault,$(call eco_couplings_run,$(ECO_CHECKS_DIR)/no_coupling.spef),eco_no_coupling,holds no coupling capacitance)
	@$(call eco_couplings_run,$(ECO_EXTRACTED_SPEF)) > $(ECO_CHECKS_LOGS)/eco_couplings.log 2>&1 || \
	    { tail -20 $(ECO_CHECKS_LOGS)/eco_couplings.log; exit 1; }
	@grep -h '^ECO couplings:' $(ECO_CHECKS_LOGS)/eco_couplings.log
