# ============================================================================
# base_layers.mk  Base layers kept by a metal-only ECO
# ============================================================================

BASE_LAYERS_CHECK   = scripts/check_base_layers.py
BASE_LAYERS_TECH    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
BASE_LAYERS_CELLS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
BASE_LAYERS_MAP     = $(BASE_LAYERS_TECH)/sg13g2.map
BASE_LAYERS_THREADS = 4

BASE_BEFORE        ?=
BASE_AFTER         ?=

# Map, GDS before and GDS after
base_layers_run     = $(PYTHON_EXE) $(BASE_LAYERS_CHECK) --threads $(BASE_LAYERS_THREADS) \
                      --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --layer-map $(1) \
                      --layer-properties $(BASE_LAYERS_TECH)/sg13g2.lyp \
                      --cell-gds $(BASE_LAYERS_CELLS)/gds/sg13g2_stdcell.gds $(2) $(3)

.PHONY: base-layers base-layers-case

# Both files are named, not built, so that the check never starts a layout
# stage
base-layers:
	@test -n "$(BASE_BEFORE)" -a -n "$(BASE_AFTER)" || \
	    { echo "base-layers: name the GDS before and after the ECO with BASE_BEFORE=... BASE_AFTER=..."; exit 1; }
	@$(call run_check,$(call base_layers_run,$(BASE_LAYERS_MAP),$(BASE_BEFORE),$(BASE_AFTER)),base_layers,BASE LAYERS PASS)
	@cat $(CHECKS_DIR)/base_layers.log

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Two rows of kit cells with wires above them. The metal-only change must
# pass, and each other case must fail on its own fault.
BASE_CASES          = $(CHECKS_DIR)/base_layers_cases
BASE_CASES_RUN      = $(PYTHON_EXE) tests/cases/base_layers/make_cases.py \
                      --cell-gds $(BASE_LAYERS_CELLS)/gds/sg13g2_stdcell.gds \
                      --cell-lef $(BASE_LAYERS_CELLS)/lef/sg13g2_stdcell.lef \
                      --layer-properties $(BASE_LAYERS_TECH)/sg13g2.lyp --out $(BASE_CASES)
base_case_run       = $(call base_layers_run,$(BASE_LAYERS_MAP),$(BASE_CASES)/before.gds,$(BASE_CASES)/$(1).gds)

BASE_MOVED_FAULT    = BASE LAYERS FAIL: 6 of 7 layers differ, first Activ.drawing 1/0 at (0.000, -0.150) to (1.920, 3.195) um
BASE_RESIZED_FAULT  = BASE LAYERS FAIL: 6 of 7 layers differ, first Activ.drawing 1/0 at (2.185, 4.365) to (3.840, 7.710) um
BASE_REMOVED_FAULT  = BASE LAYERS FAIL: 6 of 7 layers differ, first Activ.drawing 1/0 at (18.240, -0.150) to (19.680, 3.930) um
BASE_EDITED_FAULT   = BASE LAYERS FAIL: 1 of 7 layers differs, first Cont.drawing 6/0 at (2.770, 1.065) to (2.930, 1.225) um
BASE_WIRES_FAULT    = BASE LAYERS FAIL: 6 core layers drawn in neither file, such as Activ.drawing 1/0
BASE_NO_FILE_FAULT  = BASE LAYERS FAIL: no GDS file $(BASE_CASES)/missing.gds
BASE_NO_MAP_FAULT   = BASE LAYERS FAIL: no layer map $(BASE_CASES)/missing.map

base-layers-case:
	@mkdir -p $(CHECKS_DIR)
	@$(BASE_CASES_RUN) > $(CHECKS_DIR)/base_layers_cases.log 2>&1 || \
	    { cat $(CHECKS_DIR)/base_layers_cases.log; echo "base-layers-case: the cases were not written"; exit 1; }
	@$(call run_check,$(call base_case_run,after),base_layers_metal_only,BASE LAYERS PASS)
	@grep -h '^BASE LAYERS' $(CHECKS_DIR)/base_layers_metal_only.log
	@$(call expect_check_fault,$(call base_case_run,moved),base_layers_moved,$(BASE_MOVED_FAULT))
	@$(call expect_check_fault,$(call base_case_run,resized),base_layers_resized,$(BASE_RESIZED_FAULT))
	@$(call expect_check_fault,$(call base_case_run,removed),base_layers_removed,$(BASE_REMOVED_FAULT))
	@grep -F 'drawn in before only' $(CHECKS_DIR)/base_layers_removed.log
	@$(call expect_check_fault,$(call base_case_run,cell_edited),base_layers_cell_edited,$(BASE_EDITED_FAULT))
	@$(call expect_check_fault,$(call base_layers_run,$(BASE_LAYERS_MAP),$(BASE_CASES)/wires_only.gds,$(BASE_CASES)/wires_only.gds),base_layers_wires_only,$(BASE_WIRES_FAULT))
	@$(call expect_check_fault,$(call base_case_run,missing),base_layers_no_file,$(BASE_NO_FILE_FAULT))
	@$(call expect_check_fault,$(call base_layers_run,$(BASE_CASES)/missing.map,$(BASE_CASES)/before.gds,$(BASE_CASES)/after.gds),base_layers_no_map,$(BASE_NO_MAP_FAULT))
