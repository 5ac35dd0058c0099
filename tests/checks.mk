# ============================================================================
# checks.mk  Four-state reset check and scan shift simulation
# ============================================================================

CHECKS_DIR         = build/checks
CHECK_TIME_LIMIT   = 600

NETLIST           ?= $(BUILD)/2_place.v
SCAN_CHAINS       ?= $(BUILD)/scan_chains.txt
SCAN_CUT_CHAIN     = 4

.PHONY: xcheck xcheck-case xcheck-netlist scan-shift scan-shift-case scan-description-placed scan-description-case

# A run passes on exit 0 with its pass line in the log, and prints its log's
# last lines when it fails
run_check = mkdir -p $(CHECKS_DIR) && \
	{ timeout $(CHECK_TIME_LIMIT) $(1) > $(CHECKS_DIR)/$(2).log 2>&1 && grep -q '^$(3)' $(CHECKS_DIR)/$(2).log || \
	  { tail -30 $(CHECKS_DIR)/$(2).log; echo "$(2): FAIL"; exit 1; }; }

# A bad case must fail and name its fault
expect_check_fault = mkdir -p $(CHECKS_DIR) && \
	if timeout $(CHECK_TIME_LIMIT) $(1) > $(CHECKS_DIR)/$(2).log 2>&1; then \
	    echo "$(2): the check passed a bad design"; exit 1; fi && \
	grep -F '$(3)' $(CHECKS_DIR)/$(2).log || { tail -30 $(CHECKS_DIR)/$(2).log; \
	    echo "$(2): the check failed without naming the fault"; exit 1; }

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

XCHECK_BENCH       = tests/xcheck_tb.sv
XCHECK_RESET_CASE  = tests/cases/xcheck_reset_off.sv
XCHECK_CLEAR_CASE  = tests/cases/xcheck_no_clear.sv
XCHECK_RESET_FAULT = XCHECK: sync_lock is unknown
XCHECK_CLEAR_FAULT = XCHECK: sync_seg is unknown
XCHECK_RUN         = $(CHECK_SIMULATE) $(CHECK_KIT_MODELS) $(RTL_FILES) $(XCHECK_BENCH) $(CHECK_TOP) xcheck_tb
XCHECK_NETLIST_RUN = $(CHECK_SIMULATE) $(CHECK_NO_DELAYS) $(CHECK_KIT_MODELS) $(NETLIST) $(XCHECK_BENCH) \
                     $(CHECK_TOP) xcheck_tb

xcheck:
	@$(call run_check,$(XCHECK_RUN),xcheck,XCHECK PASS)
	@grep -h '^XCHECK PASS' $(CHECKS_DIR)/xcheck.log

# The same bench on a netlist, where no if or case statement hides an unknown
xcheck-netlist: $(NETLIST)
	@$(call run_check,$(XCHECK_NETLIST_RUN),xcheck_netlist,XCHECK PASS)
	@grep -h '^XCHECK PASS' $(CHECKS_DIR)/xcheck_netlist.log

# With the clk domain's reset held off its outputs stay unknown, and with the
# clear pass kept from the accumulator banks the segment strobe does
xcheck-case:
	@$(call expect_check_fault,$(XCHECK_RUN) $(XCHECK_RESET_CASE) $(CHECK_TOP) xcheck_reset_off,xcheck_reset_off,$(XCHECK_RESET_FAULT))
	@$(call expect_check_fault,$(XCHECK_RUN) $(XCHECK_CLEAR_CASE) $(CHECK_TOP) xcheck_no_clear,xcheck_no_clear,$(XCHECK_CLEAR_FAULT))

# ----------------------------------------------------------------------------
# Scan shift through every chain of a netlist
# ----------------------------------------------------------------------------

# The kit's cell models run in four states, so every flop reads unknown until
# the pattern reaches it and a stale value cannot pass for a shifted one
SCAN_SHIFT_BENCH   = tests/scan_shift_tb.sv
SCAN_PROBES_SCRIPT = scripts/scan_probes.py
SCAN_CUT_SCRIPT    = tests/cases/scan_cut_chain.tcl
SCAN_CUT_NETLIST   = $(CHECKS_DIR)/scan_cut_chain.v
SCAN_CUT_FAULT     = SCAN SHIFT: chain $(SCAN_CUT_CHAIN): the marker never reached scan_out[$(SCAN_CUT_CHAIN)]

# Each netlist is held to the scan description of its own level. The placed
# stage, which has no hand-off, gets its description from the check.
SCAN_PLACED        = $(CHECKS_DIR)/scan_2_place.txt
scan_routed        = $(if $(filter $(BUILD_ECO)/%,$(NETLIST)),$(ECO_HANDOFF),$(HANDOFF))/$(DESIGN)_scan.txt
SCAN_DESCRIPTION  ?= $(if $(filter $(BUILD)/2_place.v,$(NETLIST)),$(SCAN_PLACED),$(scan_routed))

# The probes of a run are written from its own description, into a folder of
# the run's own
scan_probes        = test -f $(1) || { echo "scan-shift: no scan description $(1)"; exit 1; } && \
                     mkdir -p $(CHECKS_DIR)/$(2) && python3 $(SCAN_PROBES_SCRIPT) $(1) $(CHECKS_DIR)/$(2)/scan_probes.svh
scan_shift_run     = $(CHECK_SIMULATE) $(CHECK_NO_DELAYS) $(CHECK_KIT_MODELS) -I $(CHECKS_DIR)/$(3) $(1) \
                     $(SCAN_SHIFT_BENCH) $(CHECK_TOP) scan_shift_tb +description=$(2)

scan-shift: $(NETLIST) $(filter $(SCAN_PLACED),$(SCAN_DESCRIPTION))
	@$(call scan_probes,$(SCAN_DESCRIPTION),scan_shift)
	@$(call run_check,$(call scan_shift_run,$(NETLIST),$(SCAN_DESCRIPTION),scan_shift),scan_shift,SCAN SHIFT PASS)
	@grep -h '^SCAN SHIFT' $(CHECKS_DIR)/scan_shift.log

# A copy of the netlist with one chain cut before its last flop
scan-shift-case: $(NETLIST) $(filter $(SCAN_PLACED),$(SCAN_DESCRIPTION))
	@$(call scan_probes,$(SCAN_DESCRIPTION),scan_shift_case)
	@tclsh $(SCAN_CUT_SCRIPT) $(NETLIST) $(SCAN_CHAINS) $(SCAN_CUT_CHAIN) $(SCAN_CUT_NETLIST)
	@$(call expect_check_fault,$(call scan_shift_run,$(SCAN_CUT_NETLIST),$(SCAN_DESCRIPTION),scan_shift_case),scan_shift_case,$(SCAN_CUT_FAULT))

# The placed stage's chains, traced as the hand-off traces the routed ones
scan-description-placed: $(SCAN_PLACED)

$(SCAN_PLACED): $(BUILD)/2_place.odb flow/scan_description.tcl $(SHIFT_SDC)
	@mkdir -p $(CHECKS_DIR)
	@SCAN_DB=$(BUILD)/2_place.odb SCAN_OUT=$@ $(ROUTER_RUN) flow/scan_description.tcl > $(CHECKS_DIR)/scan_2_place.log 2>&1 || \
	    { tail -20 $(CHECKS_DIR)/scan_2_place.log; echo "scan-description-placed: FAIL"; exit 1; }
	@grep -h '^Scan:' $(CHECKS_DIR)/scan_2_place.log

# A copy of the description with two flops of one chain swapped, run on the
# true netlist, must fail at both positions
SCAN_SWAP_SCRIPT   = tests/cases/scan_swap_flops.py
SCAN_SWAP_CHAIN    = 3
SCAN_SWAP_FIRST    = 120
SCAN_SWAP_SECOND   = 437
SCAN_SWAPPED       = $(CHECKS_DIR)/scan_swapped.txt
SCAN_SWAP_FAULT    = SCAN SHIFT: chain $(SCAN_SWAP_CHAIN) position

scan-description-case: $(NETLIST) $(filter $(SCAN_PLACED),$(SCAN_DESCRIPTION))
	@mkdir -p $(CHECKS_DIR)
	@python3 $(SCAN_SWAP_SCRIPT) $(SCAN_DESCRIPTION) $(SCAN_SWAP_CHAIN) $(SCAN_SWAP_FIRST) $(SCAN_SWAP_SECOND) $(SCAN_SWAPPED)
	@$(call scan_probes,$(SCAN_SWAPPED),scan_description_case)
	@$(call expect_check_fault,$(call scan_shift_run,$(NETLIST),$(SCAN_SWAPPED),scan_description_case),scan_description_case,$(SCAN_SWAP_FAULT) $(SCAN_SWAP_FIRST) flop)
	@grep -F '$(SCAN_SWAP_FAULT) $(SCAN_SWAP_SECOND) flop' $(CHECKS_DIR)/scan_description_case.log || \
	    { echo "scan_description_case: position $(SCAN_SWAP_SECOND) was not named"; exit 1; }
	@test $$(grep -o 'SCAN SHIFT: chain [0-9]* position [0-9]*' $(CHECKS_DIR)/scan_description_case.log | sort -u | wc -l) -eq 2 || \
	    { echo "scan_description_case: flops other than the two swapped ones were named"; exit 1; }

# ----------------------------------------------------------------------------
# Other lane counts
# ----------------------------------------------------------------------------

# The testbench runs on a copy of the top whose LANES default is changed, since
# the bench itself overrides no parameter. The bench reads LANES from the ID
# register, and the model's results do not depend on it.
LANES_OTHER        = 64 96
LANES_RUNS         = lag_range workload main_path
LANES_BENCH_FILES  = model/vsb_model_pkg.sv tb/vsb_stream_pkg.sv tb/vsb_channel_pkg.sv tb/axil_master.sv \
                     tb/vsb_est_sink.sv tb/vsb_sync_tb.sv
lanes_top          = $(CHECKS_DIR)/lanes_$(1)/vsb_sync.sv
lanes_run          = $(CHECK_SIMULATE) $(CHECK_KIT_MODELS) $(filter-out rtl/vsb_sync.sv,$(RTL_FILES)) \
                     $(call lanes_top,$(1)) $(LANES_BENCH_FILES) $(CHECK_TOP) vsb_sync_tb +test=$(2)

.PHONY: lanes-check
lanes-check:
	@for lanes in $(LANES_OTHER); do \
	    mkdir -p $(CHECKS_DIR)/lanes_$$lanes; \
	    sed 's/parameter int LANES = 48/parameter int LANES = '$$lanes'/' rtl/vsb_sync.sv > $(CHECKS_DIR)/lanes_$$lanes/vsb_sync.sv; \
	    grep -q "LANES = $$lanes" $(CHECKS_DIR)/lanes_$$lanes/vsb_sync.sv || { echo "lanes-check: no LANES default in rtl/vsb_sync.sv"; exit 1; }; \
	done
	@$(foreach lanes,$(LANES_OTHER),$(foreach run,$(LANES_RUNS),\
	    $(call run_check,$(call lanes_run,$(lanes),$(run)),lanes_$(lanes)_$(run),BENCH PASS) && \
	    echo "lanes-check: LANES $(lanes) +test=$(run) BENCH PASS" && )) true

# ----------------------------------------------------------------------------
# Model self-test
# ----------------------------------------------------------------------------

MODEL_SOURCE        = model/vsb_model_pkg.sv
MODEL_TEST_BENCH    = tests/model_selftest.sv
ROTATED_PN_CASE     = tests/cases/rotated_pn.sed
ROTATED_DIR         = $(CHECKS_DIR)/rotated_pn
ROTATED_MODEL       = $(ROTATED_DIR)/vsb_model_pkg.sv
MODEL_ROTATED_FAULT = MISMATCH PN511 first 32 bits
model_test_run      = $(CHECK_SIMULATE) $(1) $(MODEL_TEST_BENCH) $(CHECK_TOP) model_selftest

# Copies of sources with the preloads of the rotated PN511 and PN63, each
# checked to hold both of them
rotated_copy = mkdir -p $(ROTATED_DIR) && for file in $(1); do \
	    sed -f $(ROTATED_PN_CASE) $$file > $(ROTATED_DIR)/$$(basename $$file); \
	    grep -qF "9'b010000000" $(ROTATED_DIR)/$$(basename $$file) && grep -qF "6'b100111" $(ROTATED_DIR)/$$(basename $$file) || \
	        { echo "$$file: the PN preloads were not found"; exit 1; }; \
	done

.PHONY: model-test model-test-case standard-sync-case

model-test:
	@$(call run_check,$(call model_test_run,$(MODEL_SOURCE)),model_test,MODEL SELFTEST PASS)
	@grep -h '^MODEL SELFTEST' $(CHECKS_DIR)/model_test.log

model-test-case:
	@$(call rotated_copy,$(MODEL_SOURCE))
	@$(call expect_check_fault,$(call model_test_run,$(ROTATED_MODEL)),model_test_case,$(MODEL_ROTATED_FAULT))
	@grep -F 'MISMATCH PN63 all 63 bits' $(CHECKS_DIR)/model_test_case.log

# The design and the model, both with the rotated preloads, agree with each
# other, so only the run whose field sync is typed from the standard fails
ROTATED_RTL         = rtl/ref_gen.sv rtl/field_sync.sv
STANDARD_SYNC_FAULT = typed field sync 1 (parity 0): no sync_field
rotated_rtl_files   = $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(ROTATED_RTL)),$(ROTATED_DIR)/$(notdir $(file)),$(file)))
STANDARD_SYNC_CASE  = $(CHECK_SIMULATE) $(CHECK_KIT_MODELS) $(rotated_rtl_files) $(ROTATED_MODEL) \
                      $(filter-out $(MODEL_SOURCE),$(LANES_BENCH_FILES)) $(CHECK_TOP) vsb_sync_tb +test=standard_sync

standard-sync-case:
	@$(call rotated_copy,$(ROTATED_RTL) $(MODEL_SOURCE))
	@$(call expect_check_fault,$(STANDARD_SYNC_CASE),standard_sync_case,$(STANDARD_SYNC_FAULT))

# ----------------------------------------------------------------------------
# Memory test run on bad copies
# ----------------------------------------------------------------------------

# The testbench's run +test=mbist on copies of two RTL files or of the memory
# test cases, each in a folder of its own under $(MBIST_CASE_DIR). Release
# 1.4's unregistered start and abort let done rise one edge early, which the
# read placed 13,838 cycles after the start write sees. A test started
# despite abort and an abort flop set only while pending both start the test
# of a write with start and abort. The wrong record is one injection case's.
MBIST_CASE_DIR       = $(CHECKS_DIR)/mbist_bench
MBIST_RELEASE_PATCH  = tests/cases/mbist_release_1_4.patch
MBIST_ABORT_IGNORED  = tests/cases/mbist_abort_ignored.sed
MBIST_ABORT_PENDING  = tests/cases/mbist_abort_pending.sed
MBIST_WRONG_RECORD   = tests/cases/mbist_wrong_record.sed
MBIST_RELEASE_FAULT  = status read 13838 cycles after the start write: pending 0 running 0 done 1
MBIST_ABORT_FAULT    = status read valid with a start and abort: 0044 reads 00000002
MBIST_RECORD_FAULT   = read of 0048 gave 81005155 response 0, expected 81005156 response 0
MBIST_BENCH_CASES    = tb/vsb_sync_mbist.svh

# Copies of the files $(2) in the case folder $(1), each changed by the sed
# script $(3) and checked to differ from its source
mbist_sed_copy       = mkdir -p $(MBIST_CASE_DIR)/$(1) && for file in $(2); do \
	    sed -f $(3) $$file > $(MBIST_CASE_DIR)/$(1)/$$(basename $$file); \
	    ! cmp -s $$file $(MBIST_CASE_DIR)/$(1)/$$(basename $$file) || { echo "$$file: $(3) changed nothing"; exit 1; }; \
	done

# The RTL with the files $(2) taken from the case folder $(1)
mbist_case_rtl       = $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(2)),$(MBIST_CASE_DIR)/$(1)/$(notdir $(file)),$(file)))
mbist_case_run       = $(CHECK_SIMULATE) $(CHECK_KIT_MODELS) $(1) $(2) $(CHECK_TOP) vsb_sync_tb +test=mbist

.PHONY: mbist-bench-case
mbist-bench-case:
	@rm -rf $(MBIST_CASE_DIR) && mkdir -p $(MBIST_CASE_DIR)/release_1_4
	@cp rtl/regs.sv rtl/mbist_ctrl.sv $(MBIST_CASE_DIR)/release_1_4/
	@patch -d $(MBIST_CASE_DIR)/release_1_4 -p2 --batch --forward --no-backup-if-mismatch --quiet < $(MBIST_RELEASE_PATCH)
	@$(call expect_check_fault,$(call mbist_case_run,$(call mbist_case_rtl,release_1_4,rtl/regs.sv rtl/mbist_ctrl.sv),$(LANES_BENCH_FILES)),mbist_release_1_4,$(MBIST_RELEASE_FAULT))
	@$(call mbist_sed_copy,abort_ignored,rtl/mbist_ctrl.sv,$(MBIST_ABORT_IGNORED))
	@$(call expect_check_fault,$(call mbist_case_run,$(call mbist_case_rtl,abort_ignored,rtl/mbist_ctrl.sv),$(LANES_BENCH_FILES)),mbist_abort_ignored,$(MBIST_ABORT_FAULT))
	@$(call mbist_sed_copy,abort_pending,rtl/regs.sv,$(MBIST_ABORT_PENDING))
	@$(call expect_check_fault,$(call mbist_case_run,$(call mbist_case_rtl,abort_pending,rtl/regs.sv),$(LANES_BENCH_FILES)),mbist_abort_pending,$(MBIST_ABORT_FAULT))
	@$(call mbist_sed_copy,wrong_record,$(MBIST_BENCH_CASES),$(MBIST_WRONG_RECORD))
	@cp tb/vsb_sync_tb.sv $(MBIST_CASE_DIR)/wrong_record/
	@$(call expect_check_fault,$(call mbist_case_run,$(RTL_FILES),$(filter-out tb/vsb_sync_tb.sv,$(LANES_BENCH_FILES)) $(MBIST_CASE_DIR)/wrong_record/vsb_sync_tb.sv),mbist_wrong_record,$(MBIST_RECORD_FAULT))

# ----------------------------------------------------------------------------
# Withdrawn write and early field on bad copies
# ----------------------------------------------------------------------------

# The runs +test=axi_reset and +test=standard_sync on copies of axil_slave and
# capture that take a request without its handshake and start a field without
# the idle symbol count. The first applies a write whose valids fall with
# axi_aresetn, the second processes a field from symbols written before the
# capture stop.
REQUEST_CASE_DIR     = $(CHECKS_DIR)/request_bench
WITHDRAWN_PATCH      = tests/cases/axil_no_handshake.patch
EARLY_FIELD_PATCH    = tests/cases/capture_no_idle_count.patch
WITHDRAWN_FAULT      = a write withdrawn as axi_aresetn fell was applied: ECHO_THRESHOLD 00123456, expected 00080000
EARLY_FIELD_FAULT    = on-time symbols after the last beat of X, was processed

# The RTL with the file $(2) patched by $(3) in the case folder $(1)
request_case_rtl     = mkdir -p $(REQUEST_CASE_DIR)/$(1) && cp $(2) $(REQUEST_CASE_DIR)/$(1)/ && \
	patch -d $(REQUEST_CASE_DIR)/$(1) -p2 --batch --forward --no-backup-if-mismatch --quiet < $(3)
request_case_run     = $(CHECK_SIMULATE) $(CHECK_KIT_MODELS) \
	$(foreach file,$(RTL_FILES),$(if $(filter $(file),$(2)),$(REQUEST_CASE_DIR)/$(1)/$(notdir $(file)),$(file))) \
	$(LANES_BENCH_FILES) $(CHECK_TOP) vsb_sync_tb +test=$(3)

.PHONY: request-bench-case
request-bench-case:
	@rm -rf $(REQUEST_CASE_DIR)
	@$(call request_case_rtl,withdrawn,rtl/axil_slave.sv,$(WITHDRAWN_PATCH))
	@$(call expect_check_fault,$(call request_case_run,withdrawn,rtl/axil_slave.sv,axi_reset),request_withdrawn,$(WITHDRAWN_FAULT))
	@$(call request_case_rtl,early_field,rtl/capture.sv,$(EARLY_FIELD_PATCH))
	@$(call expect_check_fault,$(call request_case_run,early_field,rtl/capture.sv,standard_sync),request_early_field,$(EARLY_FIELD_FAULT))

# ----------------------------------------------------------------------------
# The README's test command
# ----------------------------------------------------------------------------

# Lock, design rules, the testbench on the RTL, its coverage and mutants, in the
# sign-off command's own folder for this run
TEST_CHECKS = lock,design,bench,coverage,mutants

.PHONY: test
test:
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_CHECKS) --out build/signoff_test
