# ============================================================================
# clock_latency.mk  Clock insertion of a routed level by corner
# ============================================================================

CLOCK_LATENCY_CORNERS  = slow typ fast
CLOCK_LATENCY_OUT     ?= $(BUILD)/reports
CLOCK_LATENCY_ECO_OUT ?= $(BUILD_ECO)/reports
CLOCK_LATENCY_KIT     ?= $(KIT_UPDATE_OUT)
CLOCK_LATENCY_TABLE    = tclsh scripts/clock_latency_table.tcl
CLOCK_LATENCY_ECO_ENV  = HANDOFF_VIEWS=flow/eco_views.tcl KIT_UPDATE_DIR=$(CLOCK_LATENCY_KIT)

.PHONY: clock-latency clock-latency-eco clock-latency-case

# One router session a corner, since the delays of corners loaded side by
# side mix, then the corners joined into one table. Arguments: the level's
# build folder, the output folder and the settings of its views.
clock_latency_session = { BUILD_DIR=$(1) LATENCY_CORNER=$(4) LATENCY_OUT=$(2)/clock_latency_$(4).tsv $(3) \
	$(ROUTER_RUN) flow/clock_latency.tcl > $(2)/clock_latency_$(4).log 2>&1 || \
	{ grep -h '^FAULT' $(2)/clock_latency_$(4).log || tail -20 $(2)/clock_latency_$(4).log; \
	  echo "clock-latency: the $(4) corner of $(1) failed"; exit 1; }; }

clock_latency = mkdir -p $(2) && \
	$(foreach corner,$(CLOCK_LATENCY_CORNERS),$(call clock_latency_session,$(1),$(2),$(3),$(corner)) &&) \
	$(CLOCK_LATENCY_TABLE) --out $(2)/clock_latency $(foreach corner,$(CLOCK_LATENCY_CORNERS),$(2)/clock_latency_$(corner).tsv)

# The database and hand-off parasitics are named, not built, so that a
# released level is read as it stands and no layout stage starts
clock-latency:
	@$(call clock_latency,$(BUILD),$(CLOCK_LATENCY_OUT),)

clock-latency-eco:
	@$(call clock_latency,$(BUILD_ECO),$(CLOCK_LATENCY_ECO_OUT),$(CLOCK_LATENCY_ECO_ENV))

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# axi_aclk held at its port reaches no register, and a level without its
# hand-off parasitics cannot be measured. Each must fail and name its fault.
CLOCK_LATENCY_CASE_OUT  ?= build/clock_latency_case
CLOCK_LATENCY_CASE_LEVEL = $(CLOCK_LATENCY_CASE_OUT)/no_parasitics
CLOCK_LATENCY_CASE_RUN   = LATENCY_CORNER=slow LATENCY_OUT=$(CLOCK_LATENCY_CASE_OUT)/case.tsv $(ROUTER_RUN) flow/clock_latency.tcl
CLOCK_LATENCY_HELD_FAULT = FAULT: clock axi_aclk reaches no register
CLOCK_LATENCY_SPEF_FAULT = FAULT: no parasitics $(CLOCK_LATENCY_CASE_LEVEL)/handoff/vsb_sync_slow.spef

expect_latency_fault = if $(1) > $(CLOCK_LATENCY_CASE_OUT)/$(2).log 2>&1; then \
	    echo "$(2): the check passed a bad input"; exit 1; fi && \
	grep -F '$(3)' $(CLOCK_LATENCY_CASE_OUT)/$(2).log || { tail -20 $(CLOCK_LATENCY_CASE_OUT)/$(2).log; \
	    echo "$(2): the check failed without naming the fault"; exit 1; }

clock-latency-case:
	@rm -rf $(CLOCK_LATENCY_CASE_OUT)
	@mkdir -p $(CLOCK_LATENCY_CASE_LEVEL)
	@$(call expect_latency_fault,BUILD_DIR=$(BUILD) LATENCY_EDIT=tests/cases/clock_latency_held_clock.sdc \
	    $(CLOCK_LATENCY_CASE_RUN),held_clock,$(CLOCK_LATENCY_HELD_FAULT))
	@ln -s $(abspath $(BUILD)/final.odb) $(CLOCK_LATENCY_CASE_LEVEL)/final.odb
	@$(call expect_latency_fault,BUILD_DIR=$(CLOCK_LATENCY_CASE_LEVEL) $(CLOCK_LATENCY_CASE_RUN),no_parasitics,$(CLOCK_LATENCY_SPEF_FAULT))
