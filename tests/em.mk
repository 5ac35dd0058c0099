# ============================================================================
# em.mk  Electromigration of the supply grid of both levels
# ============================================================================

EM_DIR              = build/em
EM_CHECK            = python3 scripts/check_em.py
EM_TECH_LEF         = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
EM_ECO_TECH_LEF     = $(KIT_UPDATE_OUT)/lef/sg13g2_tech.lef

# Views searched for electromigration data of signal and clock nets
EM_SRAM_VIEWS       = $(foreach size,512x16 512x32,$(SRAM_DIR)/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef \
                          $(wildcard $(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_*.lib))
EM_VIEWS            = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(EM_SRAM_VIEWS) \
                      $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib)
EM_ECO_VIEWS        = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(EM_SRAM_VIEWS) $(wildcard $(KIT_UPDATE_OUT)/lib/*.lib)

# Sign-off runs on the workload, as make signoff leaves them
EM_RUN             ?= build/signoff/$(DESIGN)
EM_ECO_RUN         ?= build/signoff/$(DESIGN)_eco

# The sweep window is the workload's highest power. Its own currents come
# from a power and IR run of sign-off into a folder of its own, redone when
# the level's DEF differs from the one that run read. The workload's
# currents are also judged scaled to the window's power of release 1.1
# (r13) as an estimate.
EM_SWEEP_CONFIG     = signoff/vsb_sync_sweep.toml
EM_ECO_SWEEP_CONFIG = signoff/vsb_sync_eco_sweep.toml
EM_SWEEP_RUN       ?= $(EM_DIR)/sweep_frozen
EM_ECO_SWEEP_RUN   ?= $(EM_DIR)/sweep_eco
EM_SWEEP_MW         = 33.09
EM_ECO_SWEEP_MW     = 33.68

# The same window at the fast corner, whose supply and activity draw the most
# current, is judged beside the typical corner's
EM_FAST_CORNER      = fast_1p32V_m40C
EM_FAST_CONFIG      = signoff/vsb_sync_sweep_fast.toml
EM_ECO_FAST_CONFIG  = signoff/vsb_sync_eco_sweep_fast.toml
EM_FAST_RUN        ?= $(EM_DIR)/sweep_fast_frozen
EM_ECO_FAST_RUN    ?= $(EM_DIR)/sweep_fast_eco

.PHONY: em em-eco em-case em-extract em-mbist em-mbist-eco

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

# Supply shapes of a level's routed database, read by the router
em_shapes = mkdir -p $(EM_DIR)/$(1) && \
	{ EM_DB=$(2)/final.odb EM_SHAPES=$(EM_DIR)/$(1)/shapes.tsv $(ROUTER_RUN) flow/em_shapes.tcl \
	      > $(EM_DIR)/$(1)/shapes.log 2>&1 || { tail -20 $(EM_DIR)/$(1)/shapes.log; exit 1; }; } && \
	grep -h '^Shapes:' $(EM_DIR)/$(1)/shapes.log

# A sign-off run keeps a copy of the DEF that it read in layout/. It is
# redone when the DEF differs from that copy, or when a file of the fourth
# argument is newer than the run.
em_sweep = if ! cmp -s $(3) $(2)/layout/final.def || [ ! -f $(2)/report.json ] \
	    $(foreach file,$(4),|| [ $(file) -nt $(2)/report.json ]); then \
	    echo "em: currents of $(1) into $(2)"; \
	    signoff run $(1) --only power,ir --out $(2) -j $(THREADS) > $(EM_DIR)/$(notdir $(2)).log 2>&1 || \
	        { tail -20 $(EM_DIR)/$(notdir $(2)).log; exit 1; }; fi

em_same_layout = cmp -s $(1) $(2)/layout/final.def || { echo "em: $(2) is not a sign-off run of $(1)"; exit 1; }

# Arguments: level, build folder, technology LEF, workload run, sweep
# configuration, sweep run, sweep power of release 1.1, views, fast sweep
# configuration, fast sweep run
define em_level
	@test -f $(2)/final.odb || { echo "em: no $(2)/final.odb"; exit 1; }
	@test -f $(2)/final.def || { echo "em: no $(2)/final.def"; exit 1; }
	@test -f $(3) || { echo "em: no technology LEF $(3)"; exit 1; }
	@$(call em_shapes,$(1),$(2))
	@$(call em_same_layout,$(2)/final.def,$(4))
	@$(call em_sweep,$(5),$(6),$(2)/final.def)
	@$(call em_same_layout,$(2)/final.def,$(6))
	@$(call em_sweep,$(9),$(10),$(2)/final.def)
	@$(call em_same_layout,$(2)/final.def,$(10))
	@$(EM_CHECK) --lef $(3) --shapes $(EM_DIR)/$(1)/shapes.tsv --run $(4) --window "sweep window=$(6)" \
	    --scaled "sweep estimate=$(7)" --window "sweep fast=$(10)" --corner "sweep fast=$(EM_FAST_CORNER)" \
	    --views $(8) --title $(1) \
	    > $(EM_DIR)/$(1)/report.txt; status=$$?; cat $(EM_DIR)/$(1)/report.txt; exit $$status
	@tail -1 $(EM_DIR)/$(1)/report.txt | grep -q '^EM PASS'
endef

# The layouts are named, not built, so that the check never starts a stage
em:
	$(call em_level,$(DESIGN),$(BUILD),$(EM_TECH_LEF),$(EM_RUN),$(EM_SWEEP_CONFIG),$(EM_SWEEP_RUN),$(EM_SWEEP_MW),$(EM_VIEWS),$(EM_FAST_CONFIG),$(EM_FAST_RUN))

em-eco:
	$(call em_level,$(DESIGN)_eco,$(BUILD_ECO),$(EM_ECO_TECH_LEF),$(EM_ECO_RUN),$(EM_ECO_SWEEP_CONFIG),$(EM_ECO_SWEEP_RUN),$(EM_ECO_SWEEP_MW),$(EM_ECO_VIEWS),$(EM_ECO_FAST_CONFIG),$(EM_ECO_FAST_RUN))

# ----------------------------------------------------------------------------
# Memory test window
# ----------------------------------------------------------------------------

# Sign-off's power check runs the workload with the plusargs of one of the
# runs of its design description, so the memory test's configurations name a
# copy of design.json whose one run is the testbench's memory test run,
# restricted to its case mbist_pass. The bench and its files stay those of
# design.json. The window runs at the typical corner and at the fast one,
# whose currents are the highest.
EM_MBIST_JSON        = build/em/vsb_sync_mbist.json
EM_MBIST_BENCH       = tb/vsb_sync_tb.sv tb/vsb_sync_mbist.svh
EM_MBIST_RUN_ARGS    = +test=mbist
EM_MBIST_PLUSARGS    = +test=mbist +case=mbist_pass
EM_MBIST_CONFIG      = signoff/vsb_sync_mbist.toml
EM_MBIST_FAST_CONFIG = signoff/vsb_sync_mbist_fast.toml
EM_ECO_MBIST_CONFIG      = signoff/vsb_sync_eco_mbist.toml
EM_ECO_MBIST_FAST_CONFIG = signoff/vsb_sync_eco_mbist_fast.toml
EM_MBIST_RUN         ?= $(EM_DIR)/mbist_frozen
EM_MBIST_FAST_RUN    ?= $(EM_DIR)/mbist_fast_frozen
EM_ECO_MBIST_RUN     ?= $(EM_DIR)/mbist_eco
EM_ECO_MBIST_FAST_RUN ?= $(EM_DIR)/mbist_fast_eco

$(EM_MBIST_JSON): $(DESIGN_JSON) tests/em.mk
	@mkdir -p $(dir $@)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	    assert sys.argv[2] in bench["plusargs"], sys.argv[2] + " is not a run of " + sys.argv[1]; \
	    bench["plusargs"] = [sys.argv[3]]; json.dump(design, open(sys.argv[4], "w"), indent=2)' \
	    $(DESIGN_JSON) "$(EM_MBIST_RUN_ARGS)" "$(EM_MBIST_PLUSARGS)" $@

# Arguments: level, build folder, technology LEF, window configuration,
# window run, fast configuration, fast run, views
define em_mbist_level
	@test -f $(2)/final.odb || { echo "em: no $(2)/final.odb"; exit 1; }
	@test -f $(2)/final.def || { echo "em: no $(2)/final.def"; exit 1; }
	@test -f $(3) || { echo "em: no technology LEF $(3)"; exit 1; }
	@$(call em_shapes,$(1),$(2))
	@$(call em_sweep,$(4),$(5),$(2)/final.def,$(EM_MBIST_JSON) $(EM_MBIST_BENCH))
	@$(call em_same_layout,$(2)/final.def,$(5))
	@$(call em_sweep,$(6),$(7),$(2)/final.def,$(EM_MBIST_JSON) $(EM_MBIST_BENCH))
	@$(call em_same_layout,$(2)/final.def,$(7))
	@$(EM_CHECK) --lef $(3) --shapes $(EM_DIR)/$(1)/shapes.tsv --run $(5) --run-name "memory test" \
	    --window "memory test fast=$(7)" --corner "memory test fast=$(EM_FAST_CORNER)" \
	    --views $(8) --title "$(1) memory test" \
	    > $(EM_DIR)/$(1)/mbist_report.txt; status=$$?; cat $(EM_DIR)/$(1)/mbist_report.txt; exit $$status
	@tail -1 $(EM_DIR)/$(1)/mbist_report.txt | grep -q '^EM PASS'
endef

em-mbist: $(EM_MBIST_JSON)
	$(call em_mbist_level,$(DESIGN),$(BUILD),$(EM_TECH_LEF),$(EM_MBIST_CONFIG),$(EM_MBIST_RUN),$(EM_MBIST_FAST_CONFIG),$(EM_MBIST_FAST_RUN),$(EM_VIEWS))

em-mbist-eco: $(EM_MBIST_JSON)
	$(call em_mbist_level,$(DESIGN)_eco,$(BUILD_ECO),$(EM_ECO_TECH_LEF),$(EM_ECO_MBIST_CONFIG),$(EM_ECO_MBIST_RUN),$(EM_ECO_MBIST_FAST_CONFIG),$(EM_ECO_MBIST_FAST_RUN),$(EM_ECO_VIEWS))

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# The frozen level's shapes with a small extract of its workload currents,
# so that the cases need no sign-off run. The bad LEFs are written here from
# the installed one.
EM_CASES      = tests/cases/em
EM_CASE_DIR   = $(EM_DIR)/case
EM_CASE_RUN   = $(EM_CASES)/run
EM_MAKE_BAD   = python3 $(EM_CASES)/make_bad.py
EM_CASE_CHECK = $(EM_CHECK) --shapes $(EM_CASE_DIR)/shapes.tsv --title case

# Rewrites the committed extract from the frozen level's run and shapes
em-extract:
	@test -f $(EM_DIR)/$(DESIGN)/shapes.tsv || { echo "em-extract: run make em first"; exit 1; }
	python3 $(EM_CASES)/make_extract.py --lef $(EM_TECH_LEF) --shapes $(EM_DIR)/$(DESIGN)/shapes.tsv \
	    --run $(EM_RUN) --out $(EM_CASE_RUN)

# A bad case must fail and name its fault
expect_em_fault = if $(1) > $(EM_CASE_DIR)/$(2).log 2>&1; then \
	    echo "em-case $(2): the check passed a bad input"; exit 1; fi && \
	grep -F '$(3)' $(EM_CASE_DIR)/$(2).log || { tail -5 $(EM_CASE_DIR)/$(2).log; \
	    echo "em-case $(2): the check failed without naming the fault"; exit 1; }

EM_SCALED_FAULT  = EM FAIL: 24 rows over their limit: Metal1 VSS ratio 6.62 at (295.85, 332.64) (workload)
EM_DENSITY_FAULT = EM FAIL: the technology LEF gives no DCCURRENTDENSITY for
EM_ALL_LAYERS    = Metal1 Via1 Via2 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1, which the grid uses
EM_MOVED_FAULT   = EM FAIL: 1 of 132 VDD rows of $(EM_CASE_DIR)/moved_run match no shape
EM_VIA3_FAULT    = $(EM_DENSITY_FAULT) Via3, which the grid uses
EM_MISSING_FAULT = EM FAIL: currents $(EM_CASE_DIR)/no_vss_run/ir/VSS.current.csv cannot be read
EM_CORNER_FAULT  = EM FAIL: the workload run $(EM_CASE_RUN) was made at a corner that it does not name, not $(EM_FAST_CORNER)

em-case:
	@test -f $(BUILD)/final.odb || { echo "em-case: no $(BUILD)/final.odb"; exit 1; }
	@$(call em_shapes,case,$(BUILD))

# Extract with the installed LEF
	@$(EM_CASE_CHECK) --lef $(EM_TECH_LEF) --run $(EM_CASE_RUN) > $(EM_CASE_DIR)/good.log 2>&1 || \
	    { tail -5 $(EM_CASE_DIR)/good.log; echo "em-case: the extract fails with the installed LEF"; exit 1; }
	@tail -1 $(EM_CASE_DIR)/good.log

# Every density scaled to a hundredth, which only Metal1 exceeds
	@$(EM_MAKE_BAD) lef $(EM_TECH_LEF) $(EM_CASE_DIR)/scaled.lef --scale 0.01
	@$(call expect_em_fault,$(EM_CASE_CHECK) --lef $(EM_CASE_DIR)/scaled.lef --run $(EM_CASE_RUN),scaled,$(EM_SCALED_FAULT))

# No densities at all, and none on Via3 alone
	@$(EM_MAKE_BAD) lef $(EM_TECH_LEF) $(EM_CASE_DIR)/no_density.lef --drop all
	@$(call expect_em_fault,$(EM_CASE_CHECK) --lef $(EM_CASE_DIR)/no_density.lef --run $(EM_CASE_RUN),no_density,$(EM_DENSITY_FAULT) $(EM_ALL_LAYERS))
	@$(EM_MAKE_BAD) lef $(EM_TECH_LEF) $(EM_CASE_DIR)/no_via3.lef --drop Via3
	@$(call expect_em_fault,$(EM_CASE_CHECK) --lef $(EM_CASE_DIR)/no_via3.lef --run $(EM_CASE_RUN),no_via3,$(EM_VIA3_FAULT))

# A VDD TopVia1 row moved onto the VSS stripe beside it, and no VSS currents
	@$(EM_MAKE_BAD) run $(EM_CASE_RUN) $(EM_CASE_DIR)/moved_run --move VDD 86 37.8 0
	@$(call expect_em_fault,$(EM_CASE_CHECK) --lef $(EM_TECH_LEF) --run $(EM_CASE_DIR)/moved_run,moved,$(EM_MOVED_FAULT))
	@$(EM_MAKE_BAD) run $(EM_CASE_RUN) $(EM_CASE_DIR)/no_vss_run --without VSS
	@$(call expect_em_fault,$(EM_CASE_CHECK) --lef $(EM_TECH_LEF) --run $(EM_CASE_DIR)/no_vss_run,no_vss,$(EM_MISSING_FAULT))

# A run that is not of the corner asked for, as the extract names none
	@$(call expect_em_fault,$(EM_CASE_CHECK) --lef $(EM_TECH_LEF) --run $(EM_CASE_RUN) --corner "workload=$(EM_FAST_CORNER)",corner,$(EM_CORNER_FAULT))

	@echo "EM CASES PASS"
