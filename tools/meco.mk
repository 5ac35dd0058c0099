# ============================================================================
# meco.mk  Equivalence jobs of the metal-only ECO
# ============================================================================

# The metal-only ECO's netlist is proved equal to the patched RTL, and must
# not be proved equal to the unchanged RTL, which shows that the proof sees
# the change. Both jobs follow the equivalence job of tools.mk: the real
# folder, inputs one level below, scan outputs off both sides, scan_en held
# low. The cells are the updated kit's, and the synthesis of the patched RTL
# guides both searches.
MECO_EQUIVALENCE_DIR  = $(BUILD_MECO)/equivalence
MECO_EQUIVALENCE_LIBS = $(abspath $(ECO_SYNTH_LIB) $(wordlist 2,$(words $(SLOW_LIBS)),$(SLOW_LIBS)))
MECO_REGISTER_CELLS   = sg13g2_sdfrbpq_1 sg13g2_slgcp_1
MECO_EQUIVALENCE_JOBS = $(MECO_EQUIVALENCE_DIR)/changed/job.yaml $(MECO_EQUIVALENCE_DIR)/unchanged/job.yaml

# $(1) job folder, $(2) RTL files of the reference, $(3) netlist
define meco_equivalence_job
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(MECO_EQUIVALENCE_LIBS),--lib $(lib)) \
	    $(foreach folder,$(RTL_INCLUDE),-I $(folder)) $(foreach setting,$(RTL_PARAMETERS),-G $(setting)) \
	    --remove-port scan_out --findings $(1)/in/findings.txt \
	    -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(3) $(1)/in/net.v
	cp -r $(MECO_SYNTH_DIR)/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(MECO_EQUIVALENCE_LIBS),'$(lib)'))]"; \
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
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef

$(MECO_EQUIVALENCE_DIR)/changed/job.yaml: $(BUILD_MECO)/final_func.v $(MECO_SYNTH_DIR)/synth.v $(BUILD_MECO)/rtl.txt tools/meco.mk
	$(call meco_equivalence_job,$(MECO_EQUIVALENCE_DIR)/changed,$(MECO_RTL_FILES),$(BUILD_MECO)/final_func.v)

$(MECO_EQUIVALENCE_DIR)/unchanged/job.yaml: $(BUILD_MECO)/final_func.v $(MECO_SYNTH_DIR)/synth.v $(RTL_FILES) tools/meco.mk
	$(call meco_equivalence_job,$(MECO_EQUIVALENCE_DIR)/unchanged,$(RTL_FILES),$(BUILD_MECO)/final_func.v)

# Only exit 0 proves the change. Against the unchanged RTL, exit 1 (a
# difference found) shows the change. The difference needs a skipped field,
# thousands of cycles after reset, which the search does not reach, so it
# ends with exit 2 and names the registers that have no partner. That also
# passes, if the registers on which compared points rest are exactly the
# ECO's new ones: the proof then fails on the change and on nothing else.
# Any other exit is a refusal or a run that could not start.
meco_equivalence_run = cd "$$(realpath $(1))" && rm -f run.log eqcheck.log report.json && \
	$(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict:' run.log | tail -1 | sed 's/^.*Verdict:/  verdict:/'

meco_equivalence_check = $(call meco_equivalence_run,$(1)); \
	if test $$status -eq 0; then echo "EQUIVALENCE PASS: the metal-only ECO netlist equals the patched RTL"; \
	else echo "EQUIVALENCE FAIL: the netlist against the patched RTL ended with exit $$status"; false; fi

meco_new_registers = $$(awk '$(foreach cell,$(MECO_REGISTER_CELLS),$$2 == "$(cell)" ||) 0 { print $$3 }' $(abspath $(BUILD_MECO))/meco_spares.txt | sort | tr '\n' ' ')
meco_unmatched     = $$(sed -n 's/^.*registers without partner (none found): //p' run.log | tr -d ',' | \
	                    tr ' ' '\n' | grep -v -e '^candidate$$' -e '^$$' | sort | tr '\n' ' ')

meco_unchanged_check = $(call meco_equivalence_run,$(MECO_EQUIVALENCE_DIR)/unchanged); \
	expected="$(meco_new_registers)"; unmatched="$(meco_unmatched)"; \
	if test $$status -eq 1; then \
	    echo "UNCHANGED RTL PASS: the netlist differs from the unchanged RTL"; \
	elif test $$status -eq 2 && test -n "$$expected" && test "$$unmatched" = "$$expected" && \
	        grep -q 'points rest on registers without partner' run.log; then \
	    echo "UNCHANGED RTL PASS: not proved equal (exit 2); the points left rest only on the new $$unmatched"; \
	else echo "UNCHANGED RTL FAIL: exit $$status, registers without partner: $${unmatched:-none}, new: $${expected:-none}"; false; fi

.PHONY: meco-equivalence meco-equivalence-unchanged
meco-equivalence: $(MECO_EQUIVALENCE_DIR)/changed/job.yaml
	@$(call meco_equivalence_check,$(MECO_EQUIVALENCE_DIR)/changed)

meco-equivalence-unchanged: $(MECO_EQUIVALENCE_DIR)/unchanged/job.yaml
	@$(meco_unchanged_check)
