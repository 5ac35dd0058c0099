# ============================================================================
# kit_update.mk  Kit views after the foundry's update
# ============================================================================

KIT_UPDATE_SCRIPT   = scripts/kit_update.py
KIT_UPDATE_OUT      = $(if $(OUT),$(OUT),build/kit_update)
KIT_UPDATE_CASE     = tests/cases/kit_update_no_metal3.lef
KIT_UPDATE_CASE_OUT = build/kit_update_case

.PHONY: kit-update kit-update-case

# Liberty, technology LEF, layer RC and extraction rules, with a manifest
kit-update:
	python3 $(KIT_UPDATE_SCRIPT) --out $(KIT_UPDATE_OUT)

# The update must stop on a technology LEF without Metal3, name the layer
# and write nothing
kit-update-case:
	@rm -rf $(KIT_UPDATE_CASE_OUT)
	@mkdir -p $(KIT_UPDATE_CASE_OUT)
	@if python3 $(KIT_UPDATE_SCRIPT) --source tech_lef=$(KIT_UPDATE_CASE) --out $(KIT_UPDATE_CASE_OUT) \
	        > $(KIT_UPDATE_CASE_OUT)/kit_update.log 2>&1; then \
	    echo "kit-update-case: the update passed a LEF without Metal3"; exit 1; fi
	@grep -F 'kit_update: FAIL: layer Metal3 is not in $(KIT_UPDATE_CASE)' $(KIT_UPDATE_CASE_OUT)/kit_update.log || \
	    { echo "kit-update-case: the update failed without naming Metal3"; cat $(KIT_UPDATE_CASE_OUT)/kit_update.log; exit 1; }
	@test ! -e $(KIT_UPDATE_CASE_OUT)/lef || { echo "kit-update-case: the failed update wrote views"; exit 1; }

# The routed design timed with the frozen and with the updated capacitance,
# and its banned cells counted
.PHONY: eco-trial
eco-trial: kit-update $(BUILD)/5_final.odb
	$(call run_logged,$(ROUTER_RUN) flow/eco_trial.tcl,eco_trial_frozen)
	$(call run_logged,KIT_UPDATE_DIR=$(KIT_UPDATE_OUT) $(ROUTER_RUN) flow/eco_trial.tcl,eco_trial_updated)
	@grep -h 'setup WNS' $(REPORTS)/eco_trial_frozen.txt $(REPORTS)/eco_trial_updated.txt
	@grep -h '^Banned:' $(LOGS)/eco_trial_updated.log
