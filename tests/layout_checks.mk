# ============================================================================
# layout_checks.mk  Wire loops of the routed design
# ============================================================================

LOOPS_DEF   ?= $(BUILD)/final.def
LOOPS_CASE   = tests/cases/loops_ring.def
LOOPS_LEFS   = --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach size,512x16 512x32,--lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
LOOPS_RUN    = python3 scripts/check_loops.py $(LOOPS_LEFS)

LOOPS_ECO_DEF ?= $(BUILD_ECO)/final.def

.PHONY: loops loops-eco loops-case rings-case

# The DEF is named, not built, so that the check never starts a layout stage
loops:
	@test -f $(LOOPS_DEF) || { echo "loops: no $(LOOPS_DEF)"; exit 1; }
	@$(call run_check,$(LOOPS_RUN) $(LOOPS_DEF),loops,LOOPS PASS)
	@grep -h '^LOOPS' $(CHECKS_DIR)/loops.log

loops-eco:
	@test -f $(LOOPS_ECO_DEF) || { echo "loops-eco: no $(LOOPS_ECO_DEF)"; exit 1; }
	@$(call run_check,$(LOOPS_RUN) $(LOOPS_ECO_DEF),loops_eco,LOOPS PASS)
	@grep -h '^LOOPS' $(CHECKS_DIR)/loops_eco.log

# One ring closed by a diode's pin and one by wire alone
loops-case:
	@$(call expect_check_fault,$(LOOPS_RUN) $(LOOPS_CASE),loops_case,Loop data_in Metal1 (40.80, 8.40) through pad_diode/A)
	@grep -F 'Loop ring Metal2 (30.24, 10.08) in wire alone' $(CHECKS_DIR)/loops_case.log

# The route stage's ring step on the loops case: the ring through the diode's
# pin is opened by taking out one via, and the ring of wire alone stays, so
# the loop check then names only that one
RINGS_CASE_DEF = $(CHECKS_DIR)/rings_case.def

rings-case:
	@mkdir -p $(CHECKS_DIR)
	@RINGS_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef RINGS_CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    RINGS_DEF=$(LOOPS_CASE) RINGS_OUT=$(RINGS_CASE_DEF) $(ROUTER_RUN) tests/rings_case.tcl \
	    > $(CHECKS_DIR)/rings_case_route.log 2>&1 || { tail -20 $(CHECKS_DIR)/rings_case_route.log; exit 1; }
	@grep -F 'Rings: data_in loses Via1_XY' $(CHECKS_DIR)/rings_case_route.log || \
	    { echo "rings-case: the ring through the diode's pin was not opened"; exit 1; }
	@$(call expect_check_fault,$(LOOPS_RUN) $(RINGS_CASE_DEF),rings_case,Loop ring Metal2 (30.24, 10.08) in wire alone)
	@! grep -F 'through pad_diode/A' $(CHECKS_DIR)/rings_case.log || \
	    { echo "rings-case: the ring through the diode's pin is still there"; exit 1; }
	@grep -h '^LOOPS' $(CHECKS_DIR)/rings_case.log
