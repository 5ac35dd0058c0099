# ============================================================================
# held_drivers.mk  Held long-net drivers: check, bad case and report
# ============================================================================

HELD_LIST          = $(REPORTS)/held_drivers.tsv
HELD_CHECK         = scripts/check_held_drivers.tcl
HELD_CASE          = tests/cases/held_driver_weak.tcl
HELD_DIR           = build/held_drivers

# The release before, with its sign-off runs beside its levels
# (HELD_BEFORE/vsb_sync/final.odb, HELD_BEFORE/signoff/vsb_sync/parasitics)
HELD_BEFORE       ?= build/release_before
HELD_RUN          ?= build/signoff/$(DESIGN)
HELD_ECO_RUN      ?= build/signoff/$(DESIGN)_eco
HELD_CORNER        = slow_1p08V_125C

.PHONY: check-held-drivers check-held-drivers-handover check-held-drivers-eco check-held-drivers-case held-drivers-report held-drivers-report-eco

held_check = HELD_LIST=$(HELD_LIST) $(1) $(ROUTER_RUN) $(HELD_CHECK)

check-held-drivers: $(BUILD)/final.odb
	$(call run_logged,$(call held_check,CHECK_DB=$(BUILD)/final.odb CHECK_OUT=$(REPORTS)/held_drivers_check.tsv),check_held_drivers)
	@grep -h '^Check:' $(LOGS)/check_held_drivers.log

# The frozen level's final.def as the ECO reads it, with the updated kit's
# technology LEF, and then the ECO level's own database
check-held-drivers-handover: $(FROZEN_BUILD)/final.odb | kit-update
	$(call run_logged,$(call held_check,CHECK_DEF=$(FROZEN_BUILD)/final.def CHECK_TECH_LEF=$(KIT_UPDATE_OUT)/lef/sg13g2_tech.lef),check_held_drivers_handover)
	@grep -h '^Check:' $(LOGS)/check_held_drivers_handover.log

check-held-drivers-eco: eco check-held-drivers-handover
	$(call run_logged,$(call held_check,CHECK_DB=$(BUILD_ECO)/final.odb CHECK_OUT=$(BUILD_ECO)/reports/held_drivers_check.tsv),check_held_drivers_eco)
	@grep -h '^Check:' $(LOGS)/check_held_drivers_eco.log

# One driver back at drive 1 and one net without the rule
check-held-drivers-case: $(BUILD)/final.odb
	@$(call expect_fault,$(call held_check,CHECK_DB=$(BUILD)/final.odb CHECK_EDIT=$(HELD_CASE)),check_held_drivers_case,is sg13g2_sdfrbpq_1$(comma) below drive 2)
	@grep -F 'has no rule LONG_NET_NDR' $(LOGS)/check_held_drivers_case.log

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The listed nets timed with crosstalk on the release before and on this
# layout, each on its own sign-off run's parasitics at the slow corner.
# 1: level, 2: database before, 3: run before, 4: database after, 5: run after,
# 6: folder of the cell Liberty, 7: check table
define held_report
	@test -f $(2) || { echo "held drivers: no $(2) of the release before (HELD_BEFORE)"; exit 1; }
	@test -f $(strip $(5))/parasitics/$(HELD_CORNER).spef || { echo "held drivers: no parasitics in $(5)"; exit 1; }
	rm -rf $(HELD_DIR)/$(1)
	mkdir -p $(HELD_DIR)/$(1)
	tail -n +2 $(HELD_LIST) | cut -f 3 > $(HELD_DIR)/$(1)/nets.txt
	$(foreach side,before after,\
	    CROSSTALK_DB=$(strip $(if $(filter before,$(side)),$(2),$(4))) \
	    CROSSTALK_SPEF=$(strip $(if $(filter before,$(side)),$(3),$(5)))/parasitics/$(HELD_CORNER).spef \
	    CROSSTALK_SDC=$(FUNC_SDC) CROSSTALK_MODE=func CROSSTALK_CORNER=$(HELD_CORNER) \
	    CROSSTALK_LIBS="$(call crosstalk_libs,$(strip $(6)),$(HELD_CORNER))" \
	    CROSSTALK_OUT=$(HELD_DIR)/$(1)/$(side)_session.tsv \
	    CROSSTALK_NET_LIST=$(HELD_DIR)/$(1)/nets.txt CROSSTALK_NET_LIST_OUT=$(HELD_DIR)/$(1)/$(side).tsv \
	    $(ROUTER_RUN) scripts/crosstalk.tcl > $(HELD_DIR)/$(1)/$(side).log 2>&1 \
	    || { tail -20 $(HELD_DIR)/$(1)/$(side).log; exit 1; };)
	@grep -h '^CROSSTALK NET LIST' $(HELD_DIR)/$(1)/before.log $(HELD_DIR)/$(1)/after.log
	python3 scripts/held_drivers_report.py --level $(1) --list $(HELD_LIST) --check $(strip $(7)) \
	    --before $(HELD_DIR)/$(1)/before.tsv --after $(HELD_DIR)/$(1)/after.tsv --out $(HELD_DIR)/$(1)/report.txt
endef

held-drivers-report: THREADS = $(CROSSTALK_THREADS)
held-drivers-report: check-held-drivers
	$(call held_report,$(DESIGN),$(HELD_BEFORE)/$(DESIGN)/final.odb,$(HELD_BEFORE)/signoff/$(DESIGN),\
	    $(BUILD)/final.odb,$(HELD_RUN),$(PLATFORM_DIR)/lib,$(REPORTS)/held_drivers_check.tsv)

held-drivers-report-eco: THREADS = $(CROSSTALK_THREADS)
held-drivers-report-eco: check-held-drivers-eco
	$(call held_report,$(DESIGN)_eco,$(HELD_BEFORE)/$(DESIGN)_eco/final.odb,$(HELD_BEFORE)/signoff/$(DESIGN)_eco,\
	    $(BUILD_ECO)/final.odb,$(HELD_ECO_RUN),$(KIT_UPDATE_OUT)/lib,$(BUILD_ECO)/reports/held_drivers_check.tsv)
