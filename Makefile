# ============================================================================
# Makefile  Synthesis and layout of vsb_sync
# ============================================================================

SHELL          := bash
.DELETE_ON_ERROR:

DESIGN          = vsb_sync
BUILD          ?= build/$(DESIGN)
LOGS            = $(BUILD)/logs
STAMPS          = $(BUILD)/stamps
REPORTS         = $(BUILD)/reports
export BUILD_DIR = $(BUILD)

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

DESIGN_JSON    ?= design.json
design_key      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
JSON_FILES     := $(call design_key,files)
JSON_INCLUDE   := $(call design_key,inc)
RTL_FILES      ?= $(JSON_FILES)
RTL_INCLUDE    ?= $(JSON_INCLUDE)
RTL_PARAMETERS ?=

FUNC_SDC        = constraints/vsb_sync.sdc
SHIFT_SDC       = constraints/vsb_sync_shift.sdc
SDC_ARRIVAL     = /opt/signoff/sdc.tcl
SIGNOFF_CONFIG  = signoff/vsb_sync.toml
ECO_SIGNOFF_CONFIG = signoff/vsb_sync_eco.toml

PLATFORM_DIR    = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
                  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

include tools/tools.mk
include flow/kit_update.mk
include tests/checks.mk
include tests/layout_checks.mk
include tests/eco_checks.mk
include flow/eco.mk
include tests/power.mk
include tests/clock_latency.mk
include tests/base_layers.mk
include tests/crosstalk.mk
include tests/em.mk
include tests/mbist_faults.mk
include tests/held_drivers.mk

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds a hash of its stage's input files and settings, and is
# rewritten only when that hash changes. A stage is therefore redone when the
# content of an input changes, never for its date alone. Each stamp hashes
# the stamp of the stage before, so a change runs on down the flow.
define stamp
	@mkdir -p $(STAMPS)
	@( printf '%s\n' '$(2)'; cat $(1) ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS        = $(DESIGN_JSON) $(RTL_FILES) $(SYNTHESIS_SCRIPT) $(FUNC_SDC) $(SDC_ARRIVAL) $(SLOW_LIBS)
FLOORPLAN_INPUTS    = $(STAMPS)/synth flow/setup.tcl flow/floorplan.tcl flow/pins.tcl doc/pin_order.csv \
                      flow/scan_insert.tcl flow/pdn.tcl $(FUNC_SDC)
GLOBAL_PLACE_INPUTS = $(STAMPS)/floorplan flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FUNC_SDC)
PLACE_INPUTS        = $(STAMPS)/global_place flow/setup.tcl flow/place.tcl flow/reset_tree.tcl flow/held_drivers.tcl \
                      flow/report.tcl $(FUNC_SDC)
CTS_INPUTS          = $(STAMPS)/place flow/setup.tcl flow/corners.tcl flow/clock.tcl flow/held_drivers.tcl flow/report.tcl \
                      $(FUNC_SDC) $(SDC_ARRIVAL)
ROUTE_INPUTS        = $(STAMPS)/cts flow/setup.tcl flow/corners.tcl flow/parasitics.tcl flow/route.tcl flow/held_drivers.tcl \
                      flow/open_rings.tcl flow/report.tcl $(FUNC_SDC)
FINISH_INPUTS       = $(STAMPS)/route flow/setup.tcl flow/corners.tcl flow/parasitics.tcl flow/finish.tcl flow/clock_balance.tcl \
                      flow/reset_tree.tcl flow/report.tcl flow/spares.tcl $(FUNC_SDC)
GDS_INPUTS          = $(STAMPS)/finish flow/gds.py
HANDOFF_INPUTS      = $(STAMPS)/gds flow/setup.tcl flow/corners.tcl flow/parasitics.tcl flow/handoff.tcl flow/spares.tcl \
                      flow/scan_description.tcl $(FUNC_SDC) $(SHIFT_SDC)

.PHONY: FORCE
$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(RTL_FILES) $(RTL_PARAMETERS))
$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(ROUTER_VERSION))
$(STAMPS)/global_place: $(STAMPS)/floorplan FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS),$(ROUTER_VERSION))
$(STAMPS)/place: $(STAMPS)/global_place FORCE
	$(call stamp,$(PLACE_INPUTS),$(ROUTER_VERSION))
$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call stamp,$(CTS_INPUTS),$(ROUTER_VERSION))
$(STAMPS)/route: $(STAMPS)/cts FORCE
	$(call stamp,$(ROUTE_INPUTS),$(ROUTER_VERSION) $(ROUTE_THREADS))
$(STAMPS)/finish: $(STAMPS)/route FORCE
	$(call stamp,$(FINISH_INPUTS),$(ROUTER_VERSION))
$(STAMPS)/gds: $(STAMPS)/finish FORCE
	$(call stamp,$(GDS_INPUTS),$(LAYOUT_VERSION))
$(STAMPS)/handoff: $(STAMPS)/gds FORCE
	$(call stamp,$(HANDOFF_INPUTS),$(ROUTER_VERSION))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage's log is printed in part when the stage fails
run_logged = mkdir -p $(LOGS) && { $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }; }

SYNTH_ENV = SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(BUILD) SYNTH_SDC=$(FUNC_SDC) SYNTH_FILES="$(RTL_FILES)" \
            SYNTH_INCLUDE="$(RTL_INCLUDE)" SYNTH_PARAMETERS="$(RTL_PARAMETERS)"

$(BUILD)/synth.v: $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "No RTL files: $(DESIGN_JSON) is missing or names none"; exit 1; }
	@mkdir -p $(BUILD)
	rm -rf $(BUILD)/stages
	$(call run_logged,$(SYNTH_ENV) $(SYNTHESIS_RUN),synth)
	$(call run_logged,$(SYNTH_ENV) SYNTH_COUNTS=1 $(SYNTHESIS_RUN),synth_counts)
	@$(SYNTHESIS_SUMMARY) $(LOGS)/synth.log
	@cat $(BUILD)/synth_counts.txt

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan | $(BUILD)/synth.v
	$(call run_logged,$(ROUTER_RUN) flow/floorplan.tcl,1_floorplan)
	@grep -E '^(Floorplan|Macro|Pins|Scan):' $(LOGS)/1_floorplan.log

$(BUILD)/2_1_global_place.odb: $(STAMPS)/global_place | $(BUILD)/1_floorplan.odb
	$(call run_logged,$(ROUTER_RUN) flow/global_place.tcl,2_1_global_place)
	@grep -E '^Scan:' $(LOGS)/2_1_global_place.log

$(BUILD)/2_place.odb: $(STAMPS)/place | $(BUILD)/2_1_global_place.odb
	$(call run_logged,$(ROUTER_RUN) flow/place.tcl,2_place)
	@grep -E '^(Reset|Held)' $(LOGS)/2_place.log
	@cat $(REPORTS)/place_summary.txt

$(BUILD)/%.v $(BUILD)/%_func.v: $(BUILD)/%.odb
	$(call run_logged,NETLIST_STAGE=$* $(ROUTER_RUN) flow/netlist.tcl,$*_netlist)

$(REPORTS)/%.png: $(BUILD)/%.odb
	@mkdir -p $(REPORTS)
	$(call run_logged,PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl,$*_picture)

# Detailed routing alone runs on more threads
ROUTE_THREADS   = 8
$(BUILD)/4_route.odb: THREADS = $(ROUTE_THREADS)

# The layout merge and its version
PYTHON_EXE     ?= python3
LAYOUT_VERSION  = $(shell $(PYTHON_EXE) -c 'import klayout.db; print("klayout", klayout.db.__version__)' 2>&1)
GDS_RUN         = $(PYTHON_EXE) flow/gds.py --top $(DESIGN) --tech $(PLATFORM_DIR)/sg13g2.lyt \
                  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach size,512x16 512x32,--lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
                  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                  $(foreach size,512x16 512x32,--gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)

$(BUILD)/3_cts.odb: $(STAMPS)/cts | $(BUILD)/2_place.odb
	$(call run_logged,$(ROUTER_RUN) flow/clock.tcl,3_cts)
	@grep -E '^Clock:' $(LOGS)/3_cts.log
	@head -4 $(REPORTS)/cts_corners.txt

$(BUILD)/4_route.odb: $(STAMPS)/route | $(BUILD)/3_cts.odb
	$(call run_logged,$(ROUTER_RUN) flow/route.tcl,4_route)
	@grep -E '^Route:' $(LOGS)/4_route.log
	@head -2 $(REPORTS)/route_corners.txt

$(BUILD)/5_final.odb: $(STAMPS)/finish | $(BUILD)/4_route.odb
	$(call run_logged,$(ROUTER_RUN) flow/finish.tcl,5_final)
	@grep -E '^(Final|Reset depth):' $(LOGS)/5_final.log

$(BUILD)/final.odb: $(BUILD)/5_final.odb
	cp $(BUILD)/5_final.odb $@
	cp $(BUILD)/5_final.def $(BUILD)/final.def

$(BUILD)/final.gds: $(STAMPS)/gds | $(BUILD)/final.odb
	$(call run_logged,$(GDS_RUN) --def $(BUILD)/final.def --out $@,6_gds)
	@grep -E '^GDS:' $(LOGS)/6_gds.log

# Hand-off views, each corner's timing view from a session of its own
HANDOFF         = $(BUILD)/handoff
HANDOFF_STEPS   = abstract func shift slow typ fast scan

$(HANDOFF)/manifest.txt: $(STAMPS)/handoff | $(BUILD)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(foreach step,$(HANDOFF_STEPS),$(call run_logged,HANDOFF_STEP=$(step) $(ROUTER_RUN) flow/handoff.tcl,handoff_$(step)) &&) true
	cp $(BUILD)/final.gds $(HANDOFF)/$(DESIGN).gds
	cd $(HANDOFF) && sha256sum * > manifest.txt
	@cat $@

# The pin order of the routed block, kept in doc/ for integration
PIN_ORDER       = doc/pin_order.csv

.PHONY: pin-order
pin-order: $(BUILD)/final.odb
	python3 scripts/pin_order.py $(BUILD)/final.def --out $(PIN_ORDER)

# Layout pictures of both routed levels, kept small in doc/ for the README
.PHONY: pictures
SMALL_PICTURE = convert $(1) -resize 900x -colors 128 $(2)
pictures: $(REPORTS)/final.png $(BUILD_ECO)/reports/final.png $(REPORTS)/spares.png
	$(call SMALL_PICTURE,$(REPORTS)/final.png,doc/layout.png)
	$(call SMALL_PICTURE,$(BUILD_ECO)/reports/final.png,doc/layout_eco.png)
	$(call SMALL_PICTURE,$(REPORTS)/spares.png,doc/spares.png)

# The macros and the spare islands alone
$(REPORTS)/spares.png: $(BUILD)/final.odb
	$(call run_logged,PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ PICTURE_ONLY='spare_*' \
	    $(PICTURE_RUN) flow/picture.tcl,spares_picture)

$(BUILD_ECO)/reports/final.png: $(BUILD_ECO)/final.odb
	@mkdir -p $(BUILD_ECO)/reports
	$(call run_logged,PICTURE_DEF=$(BUILD_ECO)/final.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl,eco_final_picture)

# IR feed points where the chip's TopMetal2 rails cross the block's stripes
POWER_SOURCES   = signoff/vsb_sync_power.toml

.PHONY: synth floorplan global-place place picture cts route finish gds handoff power-sources signoff
synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/1_floorplan.odb
global-place: $(BUILD)/2_1_global_place.odb
place:        $(BUILD)/2_place.odb $(REPORTS)/2_place.png
picture:      $(REPORTS)/2_place.png
cts:          $(BUILD)/3_cts.odb
route:        $(BUILD)/4_route.odb
finish:       $(BUILD)/final.odb $(BUILD)/final.v $(REPORTS)/final.png
gds:          $(BUILD)/final.gds
handoff:      $(HANDOFF)/manifest.txt eco-handoff

power-sources: $(BUILD)/final.odb
	$(call run_logged,POWER_SOURCES=$(POWER_SOURCES) $(ROUTER_RUN) flow/power_sources.tcl,power_sources)
	@grep -E '^Power:' $(LOGS)/power_sources.log

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS, the kit update and the ECO included, the own
# checks run on the routed netlists, and then the sign-off command runs on
# each level in turn at the release bars, so that coverage and mutants count
# the design's own testbench alone, nothing may stay open and the main figures
# are compared with runs/signoff.csv. A release run cannot also write that
# record, so a change that moves the figures is recorded by a run of its own
# (signoff run CONFIG --record). SIGNOFF OPEN also exits 0, so the verdict
# line is read.
# The crosstalk and electromigration analyses read the parasitics and the
# supply currents of these sign-off runs, so they come last.
SIGNOFF_THREADS    = 12
SIGNOFF_LOGS       = build/signoff_logs

signoff_level = mkdir -p $(SIGNOFF_LOGS) && \
	signoff run -j $(SIGNOFF_THREADS) $(1) --release 2>&1 | tee $(SIGNOFF_LOGS)/$(2).log && \
	tail -1 $(SIGNOFF_LOGS)/$(2).log | grep -q '^SIGNOFF PASS' || { echo "signoff: level $(2) is not signed off"; exit 1; }

signoff:
	$(MAKE) finish gds handoff power-sources pin-order
	$(MAKE) eco eco-handoff pictures
	$(MAKE) check-floorplan check-macro-clocks check-macro-clocks-eco check-macro-clocks-case xcheck kit-update-test eco-check \
	    eco-extracted-case
	$(MAKE) check-held-drivers check-held-drivers-eco check-held-drivers-case
	$(MAKE) xcheck-netlist scan-shift scan-description-case NETLIST=$(BUILD)/final.v
	$(MAKE) xcheck-netlist scan-shift NETLIST=$(BUILD_ECO)/final.v
	$(MAKE) mbist-faults mbist-faults-case mbist-faults-netlist
	$(MAKE) mbist-faults-netlist MBIST_FAULT_NETLIST=$(BUILD_ECO)/final.v
	$(MAKE) loops loops-eco loops-case rings-case base-layers-case
	$(MAKE) clock-latency clock-latency-eco clock-latency-case
	$(call signoff_level,$(SIGNOFF_CONFIG),vsb_sync)
	$(call signoff_level,$(ECO_SIGNOFF_CONFIG),vsb_sync_eco)
	$(MAKE) crosstalk crosstalk-eco crosstalk-case em em-eco em-case em-mbist em-mbist-eco

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = scripts/check_floorplan.tcl
CHECK_STAGE     = flow/check_stage.tcl

.PHONY: early-eco ci-flow check-floorplan check-cases check-floorplan-case check-outline-case check-stage-case early \
        check-macro-clocks check-macro-clocks-eco check-macro-clocks-case

# Synthesis through global placement, held to its constraints, macros and supplies
ci-flow: $(BUILD)/2_1_global_place.odb
	$(call run_logged,CHECK_DB=$(BUILD)/2_1_global_place.odb $(ROUTER_RUN) $(CHECK_STAGE),check_stage)
	@grep -h '^Check:' $(LOGS)/check_stage.log

check-floorplan: $(BUILD)/1_floorplan.odb $(BUILD)/2_place.odb
	$(call run_logged,CHECK_DB=$(BUILD)/1_floorplan.odb CHECK_STAGE=floorplan $(ROUTER_RUN) $(CHECK_FLOORPLAN),check_floorplan_1)
	$(call run_logged,CHECK_DB=$(BUILD)/2_place.odb CHECK_STAGE=place $(ROUTER_RUN) $(CHECK_FLOORPLAN),check_floorplan_2)
	@grep -h '^Check:' $(LOGS)/check_floorplan_1.log $(LOGS)/check_floorplan_2.log

# Both clock pins of each SRAM on one net, after the tree and at the end
CHECK_MACRO_CLOCKS = scripts/check_macro_clocks.tcl

check-macro-clocks: $(BUILD)/3_cts.odb $(BUILD)/final.odb
	$(call run_logged,CHECK_DB=$(BUILD)/3_cts.odb $(ROUTER_RUN) $(CHECK_MACRO_CLOCKS),check_macro_clocks_cts)
	$(call run_logged,CHECK_DB=$(BUILD)/final.odb $(ROUTER_RUN) $(CHECK_MACRO_CLOCKS),check_macro_clocks_final)
	@grep -h '^Check: build' $(LOGS)/check_macro_clocks_cts.log $(LOGS)/check_macro_clocks_final.log

check-macro-clocks-eco: eco
	$(call run_logged,CHECK_DB=$(BUILD_ECO)/final.odb $(ROUTER_RUN) $(CHECK_MACRO_CLOCKS),check_macro_clocks_eco)
	@grep -h '^Check: build' $(LOGS)/check_macro_clocks_eco.log

# Each check must fail on its bad case in tests/cases and name the fault
expect_fault = mkdir -p $(LOGS) && if $(1) > $(LOGS)/$(2).log 2>&1; then \
	    echo "$(2): the check passed a bad design"; exit 1; fi && \
	grep -F '$(3)' $(LOGS)/$(2).log || { echo "$(2): the check failed without naming the fault"; exit 1; }

check-floorplan-case: $(BUILD)/2_place.odb
	@$(call expect_fault,CHECK_DB=$(BUILD)/2_place.odb CHECK_STAGE=place CHECK_EDIT=tests/cases/floorplan_moved_pin.tcl \
	    $(ROUTER_RUN) $(CHECK_FLOORPLAN),check_floorplan_case,FAULT: pin smp_data[0] lies on the north edge)

check-outline-case: $(BUILD)/2_place.odb
	@$(call expect_fault,CHECK_DB=$(BUILD)/2_place.odb CHECK_STAGE=place CHECK_EDIT=tests/cases/floorplan_wider_die.tcl \
	    $(ROUTER_RUN) $(CHECK_FLOORPLAN),check_outline_case,FAULT: die is 0.00 0.00 1680.48 1205.82 um)

check-stage-case: $(BUILD)/2_1_global_place.odb
	@$(call expect_fault,CHECK_DB=$(BUILD)/2_1_global_place.odb CHECK_EDIT=tests/cases/stage_broken.tcl \
	    $(ROUTER_RUN) $(CHECK_STAGE),check_stage_case,FAULT: constraints: [WARNING STA-0366])
	@grep -F 'is not on VDD' $(LOGS)/check_stage_case.log

check-macro-clocks-case: $(BUILD)/3_cts.odb
	@$(call expect_fault,CHECK_DB=$(BUILD)/3_cts.odb CHECK_EDIT=tests/cases/macro_clock_split.tcl \
	    $(ROUTER_RUN) $(CHECK_MACRO_CLOCKS),check_macro_clocks_case,FAULT: u_hist1.u_macro A_CLK on u_hist1_clock)

check-cases: check-floorplan-case check-outline-case check-stage-case kit-update-case

# Sign-off's early run on the placed design, and on the ECO's layout
early: $(BUILD)/2_place.odb
	@test -f $(SIGNOFF_CONFIG) || { echo "No $(SIGNOFF_CONFIG)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/2_place.def

early-eco: eco
	@test -f $(ECO_SIGNOFF_CONFIG) || { echo "No $(ECO_SIGNOFF_CONFIG)"; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(BUILD_ECO)/final.def

.PHONY: clean
clean:
	rm -rf $(BUILD)
