# ============================================================================
# eco_checks.mk  Kit update test and checks of the ECO level
# ============================================================================

ECO_CHECKS_DIR     = build/eco_checks
ECO_CHECKS_LOGS    = $(ECO_CHECKS_DIR)/logs
CHECK_KIT_UPDATE   = scripts/check_kit_update.py

.PHONY: kit-update-test kit-update-test-case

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
