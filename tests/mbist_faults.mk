# ============================================================================
# mbist_faults.mk  Memory test against a faulty SRAM model
# ============================================================================

MBIST_FAULT_DIR      = $(CHECKS_DIR)/mbist_faults
MBIST_FAULT_MODEL    = tests/mbist_fault_sram.sv
MBIST_FAULT_BENCH    = tests/mbist_fault_tb.sv
MBIST_FAULT_CASE     = tests/cases/mbist_fault_misplaced.txt
MBIST_FAULT_NETLIST ?= $(BUILD)/final.v

# The kit's cell models without its SRAM models, which the faulty model replaces
MBIST_CELL_MODELS    = $(filter-out $(SRAM_DIR)/verilog/%,$(CHECK_KIT_MODELS))

MBIST_FAULT_RUN      = $(CHECK_SIMULATE) $(MBIST_CELL_MODELS) $(RTL_FILES) $(MBIST_FAULT_MODEL) \
                       $(MBIST_FAULT_BENCH) $(CHECK_TOP) mbist_fault_tb
MBIST_NETLIST_RUN    = $(CHECK_SIMULATE) $(CHECK_NO_DELAYS) $(MBIST_CELL_MODELS) $(MBIST_FAULT_NETLIST) \
                       $(MBIST_FAULT_MODEL) $(MBIST_FAULT_BENCH) $(CHECK_TOP) mbist_fault_tb

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each fault at the first, a middle and the last word of acc_bank1 (16 bits)
# and hist1 (32 bits), written as macro:address:bit. Odd and even bits are
# both taken, so the masked-bit fault is found in each half of the bit-mask pass.
MBIST_FAULT_KINDS    = stuck_at_0 stuck_at_1 transition_up transition_down alias no_write coupling mask_ignored
MBIST_FAULT_SITES    = 1:0:0 1:277:9 1:511:15 5:0:31 5:300:17 5:511:2
MBIST_FAULT_RUNS     = good $(foreach kind,$(MBIST_FAULT_KINDS),$(addprefix $(kind):,$(MBIST_FAULT_SITES)))
MBIST_NETLIST_RUNS   = good coupling:5:300:17

# The bench runs once for each entry of $(2), with the command $(1). Each
# run's result line is printed, then the count, and the target fails unless
# every run passed.
define mbist_fault_loop
	@mkdir -p $(MBIST_FAULT_DIR)
	@passed=0; failed=0; start=$$SECONDS; \
	for run in $(2); do \
	    IFS=: read -r kind macro address bit <<< "$$run"; \
	    plusargs=""; \
	    if [ "$$run" != good ]; then \
	        plusargs="+fault=$$kind +fault_macro=$$macro +fault_address=$$address +fault_bit=$$bit"; \
	    fi; \
	    log=$(MBIST_FAULT_DIR)/$(3)_$${run//:/_}.log; \
	    if timeout $(CHECK_TIME_LIMIT) $(1) $$plusargs > $$log 2>&1 && grep -q '^MBIST FAULT PASS' $$log; then \
	        passed=$$((passed + 1)); \
	        grep -h '^MBIST FAULT PASS' $$log; \
	    else \
	        failed=$$((failed + 1)); \
	        grep -h -o 'MBIST FAULT FAIL: .*' $$log || { tail -5 $$log; echo "MBIST FAULT FAIL: $$run ended without a result ($$log)"; }; \
	    fi; \
	done; \
	echo "$(3): $$passed passed, $$failed failed in $$((SECONDS - start)) s"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(2))
endef

.PHONY: mbist-faults mbist-faults-netlist mbist-faults-case

mbist-faults:
	$(call mbist_fault_loop,$(MBIST_FAULT_RUN),$(MBIST_FAULT_RUNS),mbist_faults)

# The good run and one fault on the routed netlist
mbist-faults-netlist: $(MBIST_FAULT_NETLIST)
	$(call mbist_fault_loop,$(MBIST_NETLIST_RUN),$(MBIST_NETLIST_RUNS),mbist_faults_netlist)

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# Each line of the case is a run whose expected record is wrong, and the
# message that its failure must give
mbist-faults-case:
	@mkdir -p $(MBIST_FAULT_DIR)
	@test $$(grep -c '^+' $(MBIST_FAULT_CASE)) -gt 0 || { echo "mbist-faults-case: no runs in $(MBIST_FAULT_CASE)"; exit 1; }
	@number=0; \
	while read -r line; do \
	    number=$$((number + 1)); \
	    plusargs="$${line%% | *}"; \
	    message="$${line#* | }"; \
	    log=$(MBIST_FAULT_DIR)/mbist_faults_case_$$number.log; \
	    if timeout $(CHECK_TIME_LIMIT) $(MBIST_FAULT_RUN) $$plusargs > $$log 2>&1; then \
	        echo "mbist-faults-case: run $$number passed a wrong record ($$log)"; exit 1; \
	    fi; \
	    grep -F "MBIST FAULT FAIL: " $$log | grep -F "$$message" || { tail -5 $$log; \
	        echo "mbist-faults-case: run $$number failed without naming '$$message'"; exit 1; }; \
	done < <(grep '^+' $(MBIST_FAULT_CASE)); \
	echo "mbist-faults-case: $$number wrong records failed"
