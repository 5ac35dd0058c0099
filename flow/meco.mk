# ============================================================================
# meco.mk  Metal-only ECO on the kit-update ECO's routed layout
# ============================================================================

# The change is a case in tests/cases: an RTL patch and the ECO list that
# maps it onto spare cells. The list names cells of the ECO level of commit
# ca975eb, so the Makefile of that commit includes this file and this one
# does not. It edits the ECO level's routed layout, read from
# BUILD_ECO, and writes its own level into BUILD_MECO.
BUILD_MECO     ?= build/vsb_sync_meco
MECO_CASE      ?= tests/cases/meco
MECO_LIST      ?= $(MECO_CASE)/eco_list.txt
MECO_PATCH      = $(MECO_CASE)/regs_skip_seen.patch
MECO_LOGS       = $(BUILD_MECO)/logs
MECO_STAMPS     = $(BUILD_MECO)/stamps
MECO_REPORTS    = $(BUILD_MECO)/reports
MECO_CHECKS     = $(BUILD_MECO)/checks
MECO_ENV        = BUILD_DIR=$(BUILD_MECO) ECO_BUILD=$(BUILD_ECO) KIT_UPDATE_DIR=$(ECO_KIT) MECO_LIST=$(MECO_LIST)

# The ECO level is read, never built here: a stage of it that make thought
# stale would be redone in place
MECO_START      = $(BUILD_ECO)/final.odb $(BUILD_ECO)/final.gds

define meco_stamp
	@mkdir -p $(MECO_STAMPS)
	@( printf '%s\n' '$(2)'; cat $(1) ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

meco_logged = mkdir -p $(MECO_LOGS) && { $(1) > $(MECO_LOGS)/$(2).log 2>&1 || { tail -40 $(MECO_LOGS)/$(2).log; exit 1; }; }

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

MECO_SETUP_FILES   = $(ECO_SETUP_FILES) flow/meco_setup.tcl
MECO_MAP_INPUTS    = $(MECO_START) $(MECO_LIST) $(MECO_SETUP_FILES) flow/meco_map.tcl $(ECO_KIT_VIEWS)
MECO_ROUTE_INPUTS  = $(MECO_STAMPS)/map $(MECO_SETUP_FILES) flow/meco_route.tcl flow/open_rings.tcl $(FUNC_SDC)
MECO_FINISH_INPUTS = $(MECO_STAMPS)/route $(MECO_SETUP_FILES) flow/meco_finish.tcl $(FUNC_SDC) $(SDC_ARRIVAL)
MECO_GDS_INPUTS    = $(MECO_STAMPS)/finish flow/gds.py

$(MECO_STAMPS)/map: FORCE
	@for file in $(MECO_START); do \
	    test -f $$file || { echo "meco: no $$file; the ECO level is built by make eco"; exit 1; }; done
	$(call meco_stamp,$(MECO_MAP_INPUTS),$(ROUTER_VERSION))
$(MECO_STAMPS)/route: $(MECO_STAMPS)/map FORCE
	$(call meco_stamp,$(MECO_ROUTE_INPUTS),$(ROUTER_VERSION))
$(MECO_STAMPS)/finish: $(MECO_STAMPS)/route FORCE
	$(call meco_stamp,$(MECO_FINISH_INPUTS),$(ROUTER_VERSION))
$(MECO_STAMPS)/gds: $(MECO_STAMPS)/finish FORCE
	$(call meco_stamp,$(MECO_GDS_INPUTS),$(LAYOUT_VERSION))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD_MECO)/1_map.odb: $(MECO_STAMPS)/map
	$(call meco_logged,$(MECO_ENV) $(ROUTER_RUN) flow/meco_map.tcl,1_map)
	@grep -E '^Map:' $(MECO_LOGS)/1_map.log
	@cat $(BUILD_MECO)/meco_spares.txt

$(BUILD_MECO)/2_route.odb: $(MECO_STAMPS)/route | $(BUILD_MECO)/1_map.odb
	$(call meco_logged,$(MECO_ENV) $(ROUTER_RUN) flow/meco_route.tcl,2_route)
	@grep -E '^Route:' $(MECO_LOGS)/2_route.log

$(BUILD_MECO)/3_final.odb: $(MECO_STAMPS)/finish | $(BUILD_MECO)/2_route.odb
	$(call meco_logged,$(MECO_ENV) $(ROUTER_RUN) flow/meco_finish.tcl,3_final)
	@cat $(MECO_REPORTS)/meco_paths_worst.txt
	@grep -E '^Paths:' $(MECO_LOGS)/3_final.log
	@head -3 $(MECO_REPORTS)/meco_final_corners.txt

$(BUILD_MECO)/final.odb: $(BUILD_MECO)/3_final.odb
	cp $(BUILD_MECO)/3_final.odb $@
	cp $(BUILD_MECO)/3_final.def $(BUILD_MECO)/final.def

$(BUILD_MECO)/final.v $(BUILD_MECO)/final_func.v: $(BUILD_MECO)/final.odb
	$(call meco_logged,$(MECO_ENV) NETLIST_STAGE=final $(ROUTER_RUN) flow/netlist.tcl,final_netlist)

$(BUILD_MECO)/final.gds: $(MECO_STAMPS)/gds | $(BUILD_MECO)/final.odb
	$(call meco_logged,$(ECO_GDS_RUN) --def $(BUILD_MECO)/final.def --out $@,4_gds)
	@grep -E '^GDS:' $(MECO_LOGS)/4_gds.log

# ----------------------------------------------------------------------------
# Changed RTL
# ----------------------------------------------------------------------------

# The patch is applied to a copy of the RTL, which is then synthesized with
# the updated Liberty as the level's reference netlist and the equivalence
# check's guide
MECO_RTL_DIR     = $(BUILD_MECO)/rtl
MECO_RTL_FILES   = $(patsubst rtl/%,$(MECO_RTL_DIR)/%,$(RTL_FILES))
MECO_SYNTH_DIR   = $(BUILD_MECO)/synthesis
MECO_SYNTH_ENV   = SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(MECO_SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) \
                   SYNTH_FILES="$(MECO_RTL_FILES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" \
                   SYNTH_PARAMETERS="$(RTL_PARAMETERS)" SYNTH_STDCELL_LIB=$(ECO_SYNTH_LIB)

$(MECO_STAMPS)/rtl: FORCE
	$(call meco_stamp,$(RTL_FILES) $(MECO_PATCH),$(RTL_FILES))
$(MECO_STAMPS)/synth: $(MECO_STAMPS)/rtl FORCE
	$(call meco_stamp,$(MECO_STAMPS)/rtl $(DESIGN_JSON) $(SYNTHESIS_SCRIPT) $(FUNC_SDC) $(SDC_ARRIVAL) $(ECO_SYNTH_LIB),$(SYNTHESIS_VERSION) $(RTL_PARAMETERS))

$(BUILD_MECO)/rtl.txt: $(MECO_STAMPS)/rtl
	rm -rf $(MECO_RTL_DIR)
	mkdir -p $(MECO_RTL_DIR)
	cp $(RTL_FILES) $(MECO_RTL_DIR)/
	patch -d $(BUILD_MECO) -p1 --forward --batch --no-backup-if-mismatch < $(MECO_PATCH)
	printf '%s\n' $(MECO_RTL_FILES) > $@

$(MECO_SYNTH_DIR)/synth.v: $(MECO_STAMPS)/synth | $(BUILD_MECO)/rtl.txt
	rm -rf $(MECO_SYNTH_DIR)
	mkdir -p $(MECO_SYNTH_DIR)
	$(call meco_logged,$(MECO_SYNTH_ENV) $(SYNTHESIS_RUN),synth)
	@$(SYNTHESIS_SUMMARY) $(MECO_LOGS)/synth.log

# The equivalence jobs, against the patched RTL and the unchanged one
include tools/meco.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The base-layer check is tests/base_layers.mk's
ifndef BASE_LAYERS_CHECK
include tests/base_layers.mk
endif

MECO_SIGNOFF_CONFIG  = signoff/vsb_sync_eco_meco.toml
MECO_SIGNOFF_OUT    ?= build/meco_signoff
MECO_SIGNOFF_THREADS = 4
MECO_SIGNOFF_VARS    = -D eco=$(BUILD_ECO) -D meco=$(BUILD_MECO) -D kit=$(ECO_KIT)
MECO_SIGNOFF_CHECKS  = frozen slack lvs drc equiv

# Each check prints its verdict line and gives its status, so that
# meco-check can run them all and count the failures
meco_base_layers_check = mkdir -p $(MECO_CHECKS) && \
	$(call base_layers_run,$(BASE_LAYERS_MAP),$(BUILD_ECO)/final.gds,$(BUILD_MECO)/final.gds) \
	    > $(MECO_CHECKS)/base_layers.log 2>&1; status=$$?; \
	grep -h '^BASE LAYERS' $(MECO_CHECKS)/base_layers.log || echo "BASE LAYERS FAIL: no verdict line (exit $$status)"; \
	test $$status -eq 0 && grep -q '^BASE LAYERS PASS' $(MECO_CHECKS)/base_layers.log

# One sign-off check a run, each in its own folder. --only ends in SIGNOFF
# PARTIAL, so the check's own line is read too.
meco_signoff_check = mkdir -p $(MECO_CHECKS) && \
	signoff run $(MECO_SIGNOFF_CONFIG) $(MECO_SIGNOFF_VARS) -j $(MECO_SIGNOFF_THREADS) --only $(1) \
	    --out $(MECO_SIGNOFF_OUT)_$(1) > $(MECO_CHECKS)/signoff_$(1).log 2>&1; status=$$?; \
	grep -E '^[A-Z/]+ +$(1) ' $(MECO_CHECKS)/signoff_$(1).log || echo "FAIL  $(1)  no line for the check (exit $$status)"; \
	tail -1 $(MECO_CHECKS)/signoff_$(1).log; \
	test $$status -eq 0 && grep -qE '^PASS +$(1) ' $(MECO_CHECKS)/signoff_$(1).log

MECO_CHECK_INPUTS    = $(BUILD_MECO)/final.gds $(BUILD_MECO)/final_func.v $(MECO_SYNTH_DIR)/synth.v

meco-base-layers: $(BUILD_MECO)/final.gds
	@$(meco_base_layers_check)

meco-signoff-%: $(MECO_CHECK_INPUTS)
	@$(call meco_signoff_check,$*)

.PHONY: meco meco-map meco-route meco-finish meco-gds meco-rtl meco-synth meco-check meco-base-layers
meco-map:    $(BUILD_MECO)/1_map.odb
meco-route:  $(BUILD_MECO)/2_route.odb
meco-finish: $(BUILD_MECO)/final.odb $(BUILD_MECO)/final.v
meco-gds:    $(BUILD_MECO)/final.gds
meco-rtl:    $(BUILD_MECO)/rtl.txt
meco-synth:  $(MECO_SYNTH_DIR)/synth.v
meco:        meco-finish meco-gds meco-synth

# Every check runs and prints its verdict, and the target fails if any did
meco-check: $(MECO_CHECK_INPUTS) $(MECO_EQUIVALENCE_JOBS)
	@failed=0; \
	( $(meco_base_layers_check) ) || failed=$$((failed + 1)); \
	( $(call meco_equivalence_check,$(MECO_EQUIVALENCE_DIR)/changed) ) || failed=$$((failed + 1)); \
	( $(meco_unchanged_check) ) || failed=$$((failed + 1)); \
	$(foreach check,$(MECO_SIGNOFF_CHECKS),( $(call meco_signoff_check,$(check)) ) || failed=$$((failed + 1));) \
	test $$failed -eq 0 || { echo "meco-check: $$failed of $(words base equivalence unchanged $(MECO_SIGNOFF_CHECKS)) checks failed"; exit 1; }

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Each bad list or edit in the case folder must stop its stage and name the
# fault: a type with no spare, a gate out of reach, a moved filler, changed
# paths that miss setup, and a wrong list that routes cleanly but fails the
# equivalence check
MECO_CASES       = $(BUILD_MECO)/cases
meco_case_env    = BUILD_DIR=$(MECO_CASES)/$(1) ECO_BUILD=$(BUILD_ECO) KIT_UPDATE_DIR=$(ECO_KIT) MECO_LIST=$(2)
meco_case_run    = mkdir -p $(MECO_CASES)/logs && { $(1) > $(MECO_CASES)/logs/$(2).log 2>&1 || \
	{ tail -20 $(MECO_CASES)/logs/$(2).log; echo "$(2): a stage failed on a good input"; exit 1; }; }
expect_meco_fault = mkdir -p $(MECO_CASES)/logs && if ( $(1) ) > $(MECO_CASES)/logs/$(2).log 2>&1; then \
	    echo "$(2): the check passed a bad input"; exit 1; fi && \
	grep -F -m 1 '$(3)' $(MECO_CASES)/logs/$(2).log || { tail -20 $(MECO_CASES)/logs/$(2).log; \
	    echo "$(2): the check failed without naming the fault"; exit 1; }

MECO_NO_TYPE_FAULT = map: no free sg13g2_nand3_1 is left for gate status_window
MECO_FAR_FAULT     = map: the nearest free sg13g2_and2_1 lies 265.2 um from gate far_gate, beyond 250 um
MECO_MOVED_FAULT   = route: 1 instances differ from the ECO level
MECO_SETUP_FAULT   = Paths: FAIL setup at slow through
MECO_SWAP_FAULT    = EQUIVALENCE FAIL

.PHONY: meco-case
meco-case: $(MECO_SYNTH_DIR)/synth.v $(BUILD_MECO)/rtl.txt
	@rm -rf $(MECO_CASES)
	@$(call expect_meco_fault,$(call meco_case_env,no_type,$(MECO_CASE)/bad_no_spare_type.txt) \
	    $(ROUTER_RUN) flow/meco_map.tcl,meco_no_type,$(MECO_NO_TYPE_FAULT))
	@$(call expect_meco_fault,$(call meco_case_env,far,$(MECO_CASE)/bad_far_gate.txt) \
	    $(ROUTER_RUN) flow/meco_map.tcl,meco_far,$(MECO_FAR_FAULT))
	@$(call meco_case_run,$(call meco_case_env,layout,$(MECO_LIST)) $(ROUTER_RUN) flow/meco_map.tcl,meco_layout_map)
	@$(call expect_meco_fault,$(call meco_case_env,layout,$(MECO_LIST)) MECO_EDIT=$(MECO_CASE)/moved_filler.tcl \
	    $(ROUTER_RUN) flow/meco_route.tcl,meco_moved_filler,$(MECO_MOVED_FAULT))
	@$(call meco_case_run,$(call meco_case_env,layout,$(MECO_LIST)) $(ROUTER_RUN) flow/meco_route.tcl,meco_layout_route)
	@$(call expect_meco_fault,$(call meco_case_env,layout,$(MECO_LIST)) MECO_EDIT=$(MECO_CASE)/setup_uncertainty.tcl \
	    $(ROUTER_RUN) flow/meco_finish.tcl,meco_setup_uncertainty,$(MECO_SETUP_FAULT))
	@$(foreach stage,map route finish,$(call meco_case_run,$(call meco_case_env,swapped,$(MECO_CASE)/bad_mux_swapped.txt) \
	    $(ROUTER_RUN) flow/meco_$(stage).tcl,meco_swapped_$(stage)) &&) true
	@$(call meco_case_run,$(call meco_case_env,swapped,$(MECO_CASE)/bad_mux_swapped.txt) NETLIST_STAGE=3_final \
	    $(ROUTER_RUN) flow/netlist.tcl,meco_swapped_netlist)
	@$(call meco_equivalence_job,$(MECO_CASES)/swapped/equivalence,$(MECO_RTL_FILES),$(MECO_CASES)/swapped/3_final_func.v)
	@$(call expect_meco_fault,$(call meco_equivalence_check,$(MECO_CASES)/swapped/equivalence),meco_swapped_equivalence,$(MECO_SWAP_FAULT))
