# ============================================================================
# crosstalk.mk  Slack of both routed levels without and with crosstalk
# ============================================================================

CROSSTALK_DIR       = build/crosstalk
CROSSTALK_RUN      ?= build/signoff/$(DESIGN)
CROSSTALK_ECO_RUN  ?= build/signoff/$(DESIGN)_eco
CROSSTALK_MODES     = func shift
CROSSTALK_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CROSSTALK_THREADS   = 2
CROSSTALK_REPORT    = python3 scripts/crosstalk_report.py
CROSSTALK_NETS_FROM = func_slow_1p08V_125C
CROSSTALK_NETS_SPEF = slow_1p08V_125C.spef

crosstalk_sdc       = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
crosstalk_sram      = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
crosstalk_libs      = $(1)/sg13g2_stdcell_$(2).lib \
                      $(foreach size,512x16 512x32,$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(call crosstalk_sram,$(2)).lib)

# One router session for each mode and corner, six side by side. A session
# that fails leaves no table, and the report then fails on the missing one.
# 1: level, 2: routed database, 3: sign-off run, 4: folder of the cell Liberty
define crosstalk_sessions
	rm -rf $(CROSSTALK_DIR)/$(1)
	mkdir -p $(CROSSTALK_DIR)/$(1)
	$(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),\
	    ( CROSSTALK_DB=$(2) CROSSTALK_SPEF=$(3)/parasitics/$(corner).spef \
	      CROSSTALK_SDC=$(call crosstalk_sdc,$(mode)) CROSSTALK_MODE=$(mode) CROSSTALK_CORNER=$(corner) \
	      CROSSTALK_LIBS="$(call crosstalk_libs,$(4),$(corner))" CROSSTALK_OUT=$(CROSSTALK_DIR)/$(1)/$(mode)_$(corner).tsv \
	      $(ROUTER_RUN) scripts/crosstalk.tcl \
	      > $(CROSSTALK_DIR)/$(1)/$(mode)_$(corner).log 2>&1 || rm -f $(CROSSTALK_DIR)/$(1)/$(mode)_$(corner).tsv ) &)) \
	wait
	@grep -h '^CROSSTALK' $(CROSSTALK_DIR)/$(1)/*.log || true
	$(call crosstalk_nets,$(2),$(CROSSTALK_DIR)/$(1))
endef

# Routed neighbours of the nets that the slow functional session slows most.
# A failed run leaves no table, and the report then fails on it.
# 1: routed database, 2: folder of the sessions
crosstalk_nets = CROSSTALK_DB=$(1) CROSSTALK_TABLE=$(2)/$(CROSSTALK_NETS_FROM).tsv CROSSTALK_NETS_OUT=$(2)/nets.tsv \
	$(ROUTER_RUN) scripts/crosstalk_nets.tcl > $(2)/nets.log 2>&1 || rm -f $(2)/nets.tsv; \
	grep -h '^CROSSTALK NETS' $(2)/nets.log || true

crosstalk_report = $(CROSSTALK_REPORT) --level $(1) --run $(2) --def $(3) --sessions $(CROSSTALK_DIR)/$(1) \
	--modes "$(CROSSTALK_MODES)" --corners "$(CROSSTALK_CORNERS)" --out $(CROSSTALK_DIR)/$(1)/report.txt \
	--nets $(CROSSTALK_DIR)/$(1)/nets.tsv --nets-spef $(2)/parasitics/$(CROSSTALK_NETS_SPEF)

.PHONY: crosstalk crosstalk-eco crosstalk-case
crosstalk crosstalk-eco crosstalk-case: THREADS = $(CROSSTALK_THREADS)

crosstalk: $(BUILD)/final.odb
	$(call crosstalk_sessions,$(DESIGN),$(BUILD)/final.odb,$(CROSSTALK_RUN),$(PLATFORM_DIR)/lib)
	$(call crosstalk_report,$(DESIGN),$(CROSSTALK_RUN),$(BUILD)/final.def)

crosstalk-eco: $(BUILD_ECO)/final.odb
	$(call crosstalk_sessions,$(DESIGN)_eco,$(BUILD_ECO)/final.odb,$(CROSSTALK_ECO_RUN),$(KIT_UPDATE_OUT)/lib)
	$(call crosstalk_report,$(DESIGN)_eco,$(CROSSTALK_ECO_RUN),$(BUILD_ECO)/final.def)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# The flow's own parasitics stand in for a sign-off run. With the coupling
# grounded the session must stop, and the report must fail on a mode or a
# corner without its table and on a net table that is missing or unread.
CROSSTALK_CASE_DIR  = $(CROSSTALK_DIR)/case
CROSSTALK_OWN_SPEF  = slow_1p08V_125C:5_final_slow typ_1p20V_25C:5_final fast_1p32V_m40C:5_final_fast
crosstalk_own_spef  = $(BUILD)/$(patsubst $(1):%,%,$(filter $(1):%,$(CROSSTALK_OWN_SPEF))).spef
crosstalk_case_run  = CROSSTALK_DB=$(BUILD)/final.odb CROSSTALK_SPEF=$(2) CROSSTALK_SDC=$(FUNC_SDC) CROSSTALK_MODE=func \
	CROSSTALK_CORNER=$(1) CROSSTALK_LIBS="$(call crosstalk_libs,$(PLATFORM_DIR)/lib,$(1))" \
	CROSSTALK_OUT=$(CROSSTALK_CASE_DIR)/func_$(1).tsv $(ROUTER_RUN) scripts/crosstalk.tcl
crosstalk_case_report = $(CROSSTALK_REPORT) --level case --run $(CROSSTALK_CASE_DIR) --def $(BUILD)/final.def \
	--sessions $(CROSSTALK_CASE_DIR) --modes "$(1)" --corners "$(CROSSTALK_CORNERS)" --out $(CROSSTALK_CASE_DIR)/report.txt \
	--nets $(CROSSTALK_CASE_DIR)/$(or $(2),nets.tsv) --nets-spef $(call crosstalk_own_spef,slow_1p08V_125C)

crosstalk-case: $(BUILD)/final.odb
	rm -rf $(CROSSTALK_CASE_DIR)
	mkdir -p $(CROSSTALK_CASE_DIR)
	python3 tests/cases/crosstalk_no_coupling.py $(BUILD)/5_final_slow.spef $(CROSSTALK_CASE_DIR)/no_coupling.spef
	@$(call expect_fault,$(call crosstalk_case_run,slow_1p08V_125C,$(CROSSTALK_CASE_DIR)/no_coupling.spef),crosstalk_no_coupling,holds no coupling capacitance)
	$(foreach corner,$(CROSSTALK_CORNERS),$(call crosstalk_case_run,$(corner),$(call crosstalk_own_spef,$(corner))) \
	    > $(CROSSTALK_CASE_DIR)/func_$(corner).log 2>&1 &) wait
	@grep -h '^CROSSTALK DONE' $(CROSSTALK_CASE_DIR)/func_*.log
	@$(call expect_fault,$(call crosstalk_case_report,func shift),crosstalk_no_mode,shift slow_1p08V_125C has no table)

# A net table that is missing or has a line cut short must fail the report
	$(call crosstalk_nets,$(BUILD)/final.odb,$(CROSSTALK_CASE_DIR))
	@$(call expect_fault,$(call crosstalk_case_report,func,no_nets.tsv),crosstalk_no_nets,func slow_1p08V_125C has no net table)
	python3 tests/cases/crosstalk_bad_nets.py $(CROSSTALK_CASE_DIR)/nets.tsv $(CROSSTALK_CASE_DIR)/cut_nets.tsv
	@$(call expect_fault,$(call crosstalk_case_report,func,cut_nets.tsv),crosstalk_cut_nets,is not understood: victim)
	rm $(CROSSTALK_CASE_DIR)/func_typ_1p20V_25C.tsv
	@$(call expect_fault,$(call crosstalk_case_report,func),crosstalk_no_corner,func typ_1p20V_25C has no table)
