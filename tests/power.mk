# ============================================================================
# power.mk  Power by unit and the workload's power windows
# ============================================================================

POWER_DIR          = build/power
POWER_RUN         ?= build/signoff/$(DESIGN)
POWER_NETLIST     ?= $(BUILD)/final.v
POWER_CASES        = tests/cases/power_units
POWER_UNITS        = python3 scripts/power_units.py
POWER_CASE_RUN     = $(POWER_UNITS) --report $(POWER_CASES)/report.json --netlist $(POWER_CASES)/netlist.v --instances

.PHONY: power-units power-units-case power-windows power-windows-case clock-levels

# Groups and units of a sign-off run's power (POWER_RUN names its folder)
power-units: $(POWER_NETLIST)
	@mkdir -p $(POWER_DIR)
	$(POWER_UNITS) --instances $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json \
	    --netlist $(POWER_NETLIST) --title "$(POWER_RUN)" | tee $(POWER_DIR)/units.txt
	@grep -q '^POWER UNITS PASS' $(POWER_DIR)/units.txt

# A buffer on a net that no gate drives, a short row and an instance that
# the netlist lacks must fail
power-units-case:
	@mkdir -p $(POWER_DIR)
	@$(POWER_CASE_RUN) $(POWER_CASES)/good.tsv | grep '^POWER UNITS PASS'
	@! $(POWER_CASE_RUN) $(POWER_CASES)/unknown_root.tsv > $(POWER_DIR)/unknown_root.log || { echo "power-units-case: a bad case passed"; exit 1; }
	@grep 'neither a free clock nor a gate output' $(POWER_DIR)/unknown_root.log
	@! $(POWER_CASE_RUN) $(POWER_CASES)/short_row.tsv > $(POWER_DIR)/short_row.log || { echo "power-units-case: a bad case passed"; exit 1; }
	@grep '5 fields, not 6' $(POWER_DIR)/short_row.log
	@! $(POWER_CASE_RUN) $(POWER_CASES)/other_netlist.tsv > $(POWER_DIR)/other_netlist.log || { echo "power-units-case: a bad case passed"; exit 1; }
	@grep 'the netlist is not the power run' $(POWER_DIR)/other_netlist.log

# ----------------------------------------------------------------------------
# Power windows of the workload
# ----------------------------------------------------------------------------

# The windows must match the activity run of sign-off's power check, which
# builds the bench with Verilator and seed 1. The simulator's own random
# sequence differs from Verilator's, so its workload ends 35 us later, and
# Verilator builds this bench too, with the same options.
WINDOWS_OBJ        = $(POWER_DIR)/windows_obj
WINDOWS_BENCH      = $(WINDOWS_OBJ)/bench
WINDOWS_THREADS   ?= 8

$(WINDOWS_BENCH): tests/power_windows_tb.sv tb/vsb_sync_tb.f $(RTL_FILES) $(wildcard tb/*.sv) model/vsb_model_pkg.sv
	@mkdir -p $(WINDOWS_OBJ)
	grep -v '^//' tb/vsb_sync_tb.f | sed 's|$$PDK_ROOT|$(PDK_ROOT)|g' > $(POWER_DIR)/windows.f
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --binary \
	    -j $(WINDOWS_THREADS) --Mdir $(WINDOWS_OBJ) --top-module power_windows_tb -o bench -Itb -Imodel \
	    -f $(POWER_DIR)/windows.f tests/power_windows_tb.sv > $(POWER_DIR)/windows_build.log 2>&1 || \
	    { tail -20 $(POWER_DIR)/windows_build.log; exit 1; }

power-windows: $(WINDOWS_BENCH)
	$(WINDOWS_BENCH) +verilator+seed+1 +test=workload +period_ns=8.445 > $(POWER_DIR)/windows.log 2>&1 || true
	@grep '^WINDOW' $(POWER_DIR)/windows.log
	@grep -q '^WINDOWS PASS' $(POWER_DIR)/windows.log

# A run that sends no estimate has no windows
power-windows-case: $(WINDOWS_BENCH)
	$(WINDOWS_BENCH) +verilator+seed+1 +test=clk_reset +period_ns=8.445 > $(POWER_DIR)/windows_case.log 2>&1 || true
	@grep '^WINDOWS FAIL' $(POWER_DIR)/windows_case.log

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Gates, buffers and cells in series to each sink of both clock trees
CLOCK_DB          ?= $(BUILD)/final.odb
clock-levels: $(CLOCK_DB)
	@mkdir -p $(POWER_DIR)
	$(call run_logged,CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(POWER_DIR)/clock_levels.txt $(ROUTER_RUN) flow/clock_levels.tcl,clock_levels)
	@cat $(POWER_DIR)/clock_levels.txt
