# ============================================================================
# tools.mk  Commands of the synthesis, layout, simulation and equivalence tools
# ============================================================================

THREADS          ?= 4

# Synthesis
SYNTHESIS         = gatesyn
SYNTHESIS_VERSION = $(shell $(SYNTHESIS) --version 2>&1 | head -1)
SYNTHESIS_SCRIPT  = tools/synth.tcl
SYNTHESIS_RUN     = SYNTH_THREADS=$(THREADS) $(SYNTHESIS) $(SYNTHESIS_SCRIPT)
SYNTHESIS_SUMMARY = grep -E '^Note: \[FLOW-04[02]\]'

# Place and route
ROUTER            = laypnr
ROUTER_STEPS      = tools/router_steps.tcl
# The steps' file counts as part of the router's version in every stage stamp
ROUTER_VERSION    = $(shell $(ROUTER) -version 2>&1 | head -1) $(shell sha256sum $(ROUTER_STEPS) | cut -c1-16)
ROUTER_RUN        = ROUTER_STEPS=$(ROUTER_STEPS) $(ROUTER) -threads $(THREADS) -no_splash -exit

# Pictures, which the router does not draw
PICTURE_RUN       = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# Simulation
SIMULATOR         = poppy
SIMULATOR_RUN     = $(SIMULATOR) sim

# Simulation checks, four-state, on two threads and a fixed seed. The kit's
# SRAM models start unknown and take FUNCTIONAL for their model without
# timing, and the standard cells are read as a library.
CELL_VERILOG      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_THREADS     = 2
CHECK_SIMULATE    = $(SIMULATOR_RUN) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1
CHECK_KIT_MODELS  = -D FUNCTIONAL \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                    $(CELL_VERILOG)/sg13g2_udp.v -v $(CELL_VERILOG)/sg13g2_stdcell.v
CHECK_TOP         = --top

# Netlists run with the cell models' specify blocks off, so without delays.
# poppy kept every scan chain intact on a copy of the placed netlist with one
# to four buffers added on its clock nets, where Icarus with the same models
# lost bits behind the buffers, so no clock-to-Q delay is added.
CHECK_NO_DELAYS   = -nospecify

# ----------------------------------------------------------------------------
# Equivalence of the flow's last netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real folder with its inputs one level below. The scan
# outputs leave the reference, the netlist is the flow's copy without them,
# and scan_en is held low, so the functional logic is compared.
EQUIVALENCE       = eqcheck
EQUIVALENCE_STAGE ?= 2_place
EQUIVALENCE_DIR   = $(BUILD)/equivalence
EQUIVALENCE_LIBS  = $(SLOW_LIBS)

comma := ,
empty :=
space := $(empty) $(empty)

$(EQUIVALENCE_DIR)/job.yaml: $(BUILD)/$(EQUIVALENCE_STAGE)_func.v $(BUILD)/synth.v $(RTL_FILES) tools/tools.mk
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	    $(foreach folder,$(RTL_INCLUDE),-I $(folder)) $(foreach setting,$(RTL_PARAMETERS),-G $(setting)) \
	    --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/findings.txt \
	    -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1
	cp $(BUILD)/$(EQUIVALENCE_STAGE)_func.v $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(BUILD)/stages $(EQUIVALENCE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'axi_aclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $@

.PHONY: eqcheck equivalence
eqcheck: equivalence
equivalence: $(EQUIVALENCE_DIR)/job.yaml
	cd $(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml
