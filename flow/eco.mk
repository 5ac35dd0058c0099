# ============================================================================
# eco.mk  Kit-update ECO on the frozen routed layout
# ============================================================================

# The ECO edits the frozen level's routed layout, read from FROZEN_BUILD, and
# writes its own level into BUILD_ECO
FROZEN_BUILD   ?= $(BUILD)
BUILD_ECO      ?= build/vsb_sync_eco
ECO_LOGS        = $(BUILD_ECO)/logs
ECO_STAMPS      = $(BUILD_ECO)/stamps
ECO_REPORTS     = $(BUILD_ECO)/reports
ECO_KIT         = $(KIT_UPDATE_OUT)
ECO_KIT_VIEWS   = $(ECO_KIT)/lef/sg13g2_tech.lef $(ECO_KIT)/setRC.tcl $(ECO_KIT)/IHP_rcx_patterns.rules \
                  $(wildcard $(ECO_KIT)/lib/*.lib)
ECO_ENV         = BUILD_DIR=$(BUILD_ECO) FROZEN_BUILD=$(FROZEN_BUILD) KIT_UPDATE_DIR=$(ECO_KIT)
ECO_THREADS     = 4
ECO_ROUTE_THREADS = 6

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# As in the frozen flow, a stamp holds a hash of its stage's inputs and is
# rewritten only when that hash changes
define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@( printf '%s\n' '$(2)'; cat $(1) ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

eco_logged = mkdir -p $(ECO_LOGS) && { $(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -40 $(ECO_LOGS)/$(2).log; exit 1; }; }

ECO_SETUP_FILES  = flow/setup.tcl flow/corners.tcl flow/parasitics.tcl flow/eco_setup.tcl flow/eco_views.tcl flow/spares.tcl \
                   flow/held_drivers.tcl
ECO_SWAP_INPUTS   = $(FROZEN_BUILD)/final.def $(FROZEN_BUILD)/5_final_slow.spef $(ECO_SETUP_FILES) flow/eco_swap.tcl \
                    $(ECO_KIT_VIEWS) $(SLOW_LIBS) $(FUNC_SDC) $(SDC_ARRIVAL)
ECO_REPAIR_INPUTS = $(ECO_STAMPS)/swap $(ECO_SETUP_FILES) flow/eco_repair.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SDC_ARRIVAL)
ECO_ROUTE_INPUTS  = $(ECO_STAMPS)/repair $(ECO_SETUP_FILES) flow/eco_route.tcl flow/open_rings.tcl
ECO_EXTRACTED_INPUTS = $(ECO_STAMPS)/route $(ECO_SETUP_FILES) flow/eco_extracted_repair.tcl flow/open_rings.tcl \
                    flow/clock_balance.tcl $(FUNC_SDC) $(SDC_ARRIVAL)
ECO_FINISH_INPUTS = $(ECO_STAMPS)/extracted $(ECO_SETUP_FILES) flow/eco_finish.tcl flow/eco_timing.tcl flow/report.tcl \
                    $(FUNC_SDC) $(SHIFT_SDC) $(SDC_ARRIVAL)
ECO_GDS_INPUTS    = $(ECO_STAMPS)/finish flow/gds.py
ECO_HANDOFF_INPUTS = $(ECO_STAMPS)/gds $(ECO_SETUP_FILES) flow/handoff.tcl flow/scan_description.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(ECO_STAMPS)/swap: FORCE | kit-update $(FROZEN_BUILD)/final.odb $(FROZEN_BUILD)/final.gds
	$(call eco_stamp,$(ECO_SWAP_INPUTS),$(ROUTER_VERSION))
$(ECO_STAMPS)/repair: $(ECO_STAMPS)/swap FORCE
	$(call eco_stamp,$(ECO_REPAIR_INPUTS),$(ROUTER_VERSION))
$(ECO_STAMPS)/route: $(ECO_STAMPS)/repair FORCE
	$(call eco_stamp,$(ECO_ROUTE_INPUTS),$(ROUTER_VERSION) $(ECO_ROUTE_THREADS))
$(ECO_STAMPS)/extracted: $(ECO_STAMPS)/route FORCE
	$(call eco_stamp,$(ECO_EXTRACTED_INPUTS),$(ROUTER_VERSION) $(ECO_THREADS))
$(ECO_STAMPS)/finish: $(ECO_STAMPS)/extracted FORCE
	$(call eco_stamp,$(ECO_FINISH_INPUTS),$(ROUTER_VERSION))
$(ECO_STAMPS)/gds: $(ECO_STAMPS)/finish FORCE
	$(call eco_stamp,$(ECO_GDS_INPUTS),$(LAYOUT_VERSION))
$(ECO_STAMPS)/handoff: $(ECO_STAMPS)/gds FORCE
	$(call eco_stamp,$(ECO_HANDOFF_INPUTS),$(ROUTER_VERSION))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD_ECO)/1_swap.odb: $(ECO_STAMPS)/swap
	$(call eco_logged,$(ECO_ENV) $(ROUTER_RUN) flow/eco_swap.tcl,1_swap)
	@cat $(ECO_REPORTS)/eco_swap.txt

$(BUILD_ECO)/2_repair.odb: $(ECO_STAMPS)/repair | $(BUILD_ECO)/1_swap.odb
	$(call eco_logged,$(ECO_ENV) $(ROUTER_RUN) flow/eco_repair.tcl,2_repair)
	@cat $(ECO_REPORTS)/eco_repair.txt

$(BUILD_ECO)/3_route.odb: THREADS = $(ECO_ROUTE_THREADS)
$(BUILD_ECO)/3_route.odb: $(ECO_STAMPS)/route | $(BUILD_ECO)/2_repair.odb
	$(call eco_logged,$(ECO_ENV) $(ROUTER_RUN) flow/eco_route.tcl,3_route)
	@grep -E '^Route:' $(ECO_LOGS)/3_route.log

# Setup and hold repair on the routed layout's extracted parasitics with
# crosstalk counted, each round routed again and extracted
$(BUILD_ECO)/4_extracted.odb: THREADS = $(ECO_THREADS)
$(BUILD_ECO)/4_extracted.odb: $(ECO_STAMPS)/extracted | $(BUILD_ECO)/3_route.odb
	$(call eco_logged,$(ECO_ENV) $(ROUTER_RUN) flow/eco_extracted_repair.tcl,4_extracted)
	@grep -E '^Round' $(ECO_LOGS)/4_extracted.log || true
	@cat $(ECO_REPORTS)/eco_extracted.txt

# Checks and extraction, then the extracted timing of each mode in a session
# of its own
ECO_MODES       = func shift

$(BUILD_ECO)/5_final.odb: $(ECO_STAMPS)/finish | $(BUILD_ECO)/4_extracted.odb
	$(call eco_logged,$(ECO_ENV) $(ROUTER_RUN) flow/eco_finish.tcl,5_final)
	$(foreach mode,$(ECO_MODES),$(call eco_logged,$(ECO_ENV) ECO_MODE=$(mode) $(ROUTER_RUN) flow/eco_timing.tcl,5_final_$(mode)) &&) true
	@grep -E '^Final:' $(ECO_LOGS)/5_final.log
	@cat $(ECO_REPORTS)/eco_final.txt
	@head -3 $(foreach mode,$(ECO_MODES),$(ECO_REPORTS)/final_$(mode)_corners.txt)

$(BUILD_ECO)/final.odb: $(BUILD_ECO)/5_final.odb
	cp $(BUILD_ECO)/5_final.odb $@
	cp $(BUILD_ECO)/5_final.def $(BUILD_ECO)/final.def

$(BUILD_ECO)/final.v $(BUILD_ECO)/final_func.v: $(BUILD_ECO)/final.odb
	$(call eco_logged,$(ECO_ENV) NETLIST_STAGE=final $(ROUTER_RUN) flow/netlist.tcl,final_netlist)

# The merge reads the DEF with the updated technology LEF, by absolute path,
# since the layer map counts relative paths from the DEF's folder
ECO_GDS_RUN     = $(PYTHON_EXE) flow/gds.py --top $(DESIGN) --tech $(PLATFORM_DIR)/sg13g2.lyt \
                  --lef $(abspath $(ECO_KIT)/lef/sg13g2_tech.lef) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach size,512x16 512x32,--lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
                  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                  $(foreach size,512x16 512x32,--gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)

$(BUILD_ECO)/final.gds: $(ECO_STAMPS)/gds | $(BUILD_ECO)/final.odb
	$(call eco_logged,$(ECO_GDS_RUN) --def $(BUILD_ECO)/final.def --out $@,6_gds)
	@grep -E '^GDS:' $(ECO_LOGS)/6_gds.log

# Hand-off views by the frozen level's script, given the updated kit's
# Liberty, one corner a session
ECO_HANDOFF     = $(BUILD_ECO)/handoff

$(ECO_HANDOFF)/manifest.txt: $(ECO_STAMPS)/handoff | $(BUILD_ECO)/final.gds
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	$(foreach step,$(HANDOFF_STEPS),$(call eco_logged,$(ECO_ENV) HANDOFF_VIEWS=flow/eco_views.tcl \
	    HANDOFF_STEP=$(step) $(ROUTER_RUN) flow/handoff.tcl,handoff_$(step)) &&) true
	cp $(BUILD_ECO)/final.gds $(ECO_HANDOFF)/$(DESIGN).gds
	cd $(ECO_HANDOFF) && sha256sum * > manifest.txt
	@cat $@

# The unchanged RTL synthesized with the updated Liberty, as the reference
# netlist of the ECO level, whose cells the frozen synthesis no longer has
ECO_SYNTH_DIR    = $(BUILD_ECO)/synthesis
ECO_SYNTH_LIB    = $(ECO_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(SYNTHESIS_SCRIPT) $(FUNC_SDC) $(SDC_ARRIVAL) $(ECO_SYNTH_LIB)

$(ECO_STAMPS)/synth: FORCE | kit-update
	$(call eco_stamp,$(ECO_SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(RTL_FILES) $(RTL_PARAMETERS))

$(ECO_SYNTH_DIR)/synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call eco_logged,$(SYNTH_ENV) SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_STDCELL_LIB=$(ECO_SYNTH_LIB) $(SYNTHESIS_RUN),synth)
	@$(SYNTHESIS_SUMMARY) $(ECO_LOGS)/synth.log

.PHONY: eco eco-synth eco-swap eco-repair eco-route eco-extracted eco-finish eco-gds eco-handoff
eco-synth:   $(ECO_SYNTH_DIR)/synth.v
eco-swap:    $(BUILD_ECO)/1_swap.odb
eco-repair:  $(BUILD_ECO)/2_repair.odb
eco-route:   $(BUILD_ECO)/3_route.odb
eco-extracted: $(BUILD_ECO)/4_extracted.odb
eco-finish:  $(BUILD_ECO)/final.odb $(BUILD_ECO)/final.v
eco-gds:     $(BUILD_ECO)/final.gds
eco:         eco-finish eco-gds eco-synth
eco-handoff: $(ECO_HANDOFF)/manifest.txt
