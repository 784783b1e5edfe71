# Measurements of the final block and its hand-off views

# FINAL_STAGE=4_cts FINAL_PARASITICS=estimate runs the scripts on a block before routing,
# with placement estimates. measure-check fails such reports.
FINAL_STAGE      ?= 6_final
FINAL_PARASITICS ?= extracted
FINAL_DB          = $(BUILD)/$(FINAL_STAGE).odb
MEASURE_DIR      ?= $(BUILD)/measure
HANDOFF_DIR      ?= $(BUILD)/handoff
PHYSICAL_THREADS ?= 2
PHYSICAL_CORNERS  = ss ff
PHYSICAL_MODES    = func shift

PHYSICAL_RUN = $(FLOW_ENV) NUM_THREADS=$(PHYSICAL_THREADS) openroad -no_init -no_splash -exit -threads $(PHYSICAL_THREADS)
FINAL_ENV    = MEASURE_DB=$(FINAL_DB) MEASURE_DIR=$(MEASURE_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
               MEASURE_PARASITICS=$(FINAL_PARASITICS) MEASURE_LIMITS="$(MEASURE_LIMITS)"

# The stage's own rule is left alone, so that measuring never rebuilds the flow. The stamps
# follow the database's content and the settings instead.
$(MEASURE_DIR) $(HANDOFF_DIR):
	mkdir -p $@
$(HANDOFF_DIR)/final.stamp: FORCE | $(HANDOFF_DIR)
	@$(STAMP) $@ $(FINAL_DB) -- $(FINAL_STAGE)
$(MEASURE_DIR)/settings.stamp: $(HANDOFF_DIR)/final.stamp FORCE | $(MEASURE_DIR)
	@$(STAMP) $@ $< -- $(FINAL_PARASITICS) "$(MEASURE_LIMITS)"

ifeq ($(FINAL_PARASITICS),extracted)
FINAL_SPEF = $(HANDOFF_DIR)/clb_%.spef
endif

# parasitics, one session a corner
$(HANDOFF_DIR)/clb_%.spef: $(HANDOFF_DIR)/final.stamp scripts/handoff_spef.tcl $(FLOW_COMMON)
	CORNER=$* SPEF=$@ $(FINAL_ENV) $(PHYSICAL_RUN) -log $(HANDOFF_DIR)/spef_$*.log scripts/handoff_spef.tcl

# measurements
$(MEASURE_DIR)/clock_%.rpt: $(MEASURE_DIR)/settings.stamp scripts/clock_report.tcl $(FLOW_COMMON) $(FINAL_SPEF)
	rm -f $@
	CORNER=$* SPEF=$(HANDOFF_DIR)/clb_$*.spef $(FINAL_ENV) $(PHYSICAL_RUN) -log $(MEASURE_DIR)/clock_$*.log scripts/clock_report.tcl
$(MEASURE_DIR)/cells.rpt: $(MEASURE_DIR)/settings.stamp scripts/cell_report.tcl flow/lib/kit.tcl flow/$(DESIGN)/setup.tcl
	rm -f $@
	$(FINAL_ENV) $(PHYSICAL_RUN) -log $(MEASURE_DIR)/cells.log scripts/cell_report.tcl

# wire capacitance of the ports' pin nets at SS, from the routed SPEF or placement estimates
ifeq ($(FINAL_PARASITICS),extracted)
PIN_NET_SPEF = $(HANDOFF_DIR)/clb_ss.spef
else
PIN_NET_SPEF = $(MEASURE_DIR)/pin_nets_estimate.csv
endif
$(MEASURE_DIR)/pin_nets_estimate.csv: $(MEASURE_DIR)/settings.stamp scripts/pin_nets_estimate.tcl $(FLOW_COMMON)
	CORNER=ss PIN_NET_CSV=$@ $(FINAL_ENV) $(PHYSICAL_RUN) -log $(MEASURE_DIR)/pin_nets_estimate.log scripts/pin_nets_estimate.tcl
$(MEASURE_DIR)/pin_nets.rpt: $(MEASURE_DIR)/settings.stamp scripts/pin_nets.py $(PIN_NET_SPEF)
	rm -f $@
	python3 scripts/pin_nets.py $(PIN_NET_SPEF) $@ --corner ss --parasitics $(FINAL_PARASITICS)

MEASURE_REPORTS = $(PHYSICAL_CORNERS:%=$(MEASURE_DIR)/clock_%.rpt) $(MEASURE_DIR)/cells.rpt $(MEASURE_DIR)/pin_nets.rpt

.PHONY: measure measure-check measure-fails handoff
measure: $(MEASURE_REPORTS)
	@grep -h "^figure .* \(PASS\|MISS\)" $(MEASURE_REPORTS)

measure-check: $(MEASURE_REPORTS)
	tclsh scripts/measure_check.tcl $(MEASURE_DIR)

# Each script fed a bad input, in a folder of its own. Passes only when every one fails or
# reports the miss.
MEASURE_FAILS_DIR = $(MEASURE_DIR)/fails
MEASURE_UNROUTED_DB ?= $(BUILD)/3_3_place.odb
measure-fails: $(MEASURE_DIR)/settings.stamp $(FINAL_SPEF:%=$(HANDOFF_DIR)/clb_ss.spef)
	@rm -rf $(MEASURE_FAILS_DIR)
	@mkdir -p $(MEASURE_FAILS_DIR)
	@echo "extraction of the placed database"
	@if CORNER=ss MEASURE_DB=$(MEASURE_UNROUTED_DB) SPEF=$(MEASURE_FAILS_DIR)/placed.spef \
	    $(PHYSICAL_RUN) scripts/handoff_spef.tcl > $(MEASURE_FAILS_DIR)/placed_spef.log 2>&1; then \
	    echo "handoff_spef.tcl extracted an unrouted database"; exit 1; fi
	@grep "is not routed" $(MEASURE_FAILS_DIR)/placed_spef.log
	@echo "clock report with an SRAM clock pin off its net"
	@MEASURE_DB=$(FINAL_DB) OPEN_DB=$(MEASURE_FAILS_DIR)/open_clock.odb \
	    $(PHYSICAL_RUN) tests/cases/sram_clock_open.tcl > $(MEASURE_FAILS_DIR)/open_clock.log 2>&1
	@if CORNER=ss MEASURE_DB=$(MEASURE_FAILS_DIR)/open_clock.odb MEASURE_DIR=$(MEASURE_FAILS_DIR) MEASURE_PARASITICS=estimate \
	    $(PHYSICAL_RUN) scripts/clock_report.tcl > $(MEASURE_FAILS_DIR)/open_clock_report.log 2>&1; then \
	    echo "clock_report.tcl measured a block with an unclocked SRAM"; exit 1; fi
	@grep "is reached by no clock" $(MEASURE_FAILS_DIR)/open_clock_report.log
	@echo "clock and cell reports with limits below the figures"
	@CORNER=ss SPEF=$(HANDOFF_DIR)/clb_ss.spef $(FINAL_ENV) MEASURE_DIR=$(MEASURE_FAILS_DIR) \
	    MEASURE_LIMITS="insertion_delay_ps=1 skew_ps=1 hold_share=0 slvt_share=0" \
	    $(PHYSICAL_RUN) scripts/clock_report.tcl > $(MEASURE_FAILS_DIR)/clock_ss.log 2>&1
	@$(FINAL_ENV) MEASURE_DIR=$(MEASURE_FAILS_DIR) MEASURE_LIMITS="hold_share=0 slvt_share=0" \
	    $(PHYSICAL_RUN) scripts/cell_report.tcl > $(MEASURE_FAILS_DIR)/cells.log 2>&1
	@grep "^figure clk_insertion_max_flops .* MISS" $(MEASURE_FAILS_DIR)/clock_ss.rpt
	@grep "^figure hold_share .* MISS" $(MEASURE_FAILS_DIR)/cells.rpt
	@grep "^figure slvt_share .* MISS" $(MEASURE_FAILS_DIR)/cells.rpt
	@python3 scripts/pin_nets.py $(HANDOFF_DIR)/clb_ss.spef $(MEASURE_FAILS_DIR)/pin_nets.rpt --limit 0.001 \
	    > $(MEASURE_FAILS_DIR)/pin_nets.log 2>&1
	@grep "^figure pin_nets_over_limit .* MISS" $(MEASURE_FAILS_DIR)/pin_nets.rpt
	@echo "pin-net report on a SPEF without its port section"
	@sed '/^\*PORTS/,/^\*D_NET/{/^\*D_NET/!d}' $(HANDOFF_DIR)/clb_ss.spef > $(MEASURE_FAILS_DIR)/no_ports.spef
	@if python3 scripts/pin_nets.py $(MEASURE_FAILS_DIR)/no_ports.spef $(MEASURE_FAILS_DIR)/no_ports.rpt \
	    > $(MEASURE_FAILS_DIR)/no_ports.log 2>&1; then \
	    echo "pin_nets.py read a SPEF without ports"; exit 1; fi
	@grep "no \*PORTS section" $(MEASURE_FAILS_DIR)/no_ports.log
	@echo "measure-check on those reports"
	@if tclsh scripts/measure_check.tcl $(MEASURE_FAILS_DIR) > $(MEASURE_FAILS_DIR)/check.log 2>&1; then \
	    echo "measure_check.tcl passed reports with misses"; exit 1; fi
	@grep "MISS hold_share" $(MEASURE_FAILS_DIR)/check.log
	@grep "MISS pin_nets_over_limit" $(MEASURE_FAILS_DIR)/check.log
	@echo "pin order of an abstract with a pin outside the port table"
	@if tclsh scripts/handoff_lef_order.tcl tests/cases/lef_unknown_pin.lef doc/interface.rst \
	    $(MEASURE_FAILS_DIR)/unknown_pin.lef > $(MEASURE_FAILS_DIR)/lef_order.log 2>&1; then \
	    echo "handoff_lef_order.tcl took an unknown pin"; exit 1; fi
	@grep "debug_out is not in the port table" $(MEASURE_FAILS_DIR)/lef_order.log
	@echo "measure-fails: every script failed or reported the miss as it should"

# hand-off views
$(HANDOFF_DIR)/clb.v $(HANDOFF_DIR)/clb_pg.v $(HANDOFF_DIR)/clb_unordered.lef &: \
        $(HANDOFF_DIR)/final.stamp scripts/handoff_views.tcl
	$(FINAL_ENV) $(PHYSICAL_RUN) -log $(HANDOFF_DIR)/views.log scripts/handoff_views.tcl
$(HANDOFF_DIR)/clb.lef: $(HANDOFF_DIR)/clb_unordered.lef scripts/handoff_lef_order.tcl doc/interface.rst
	tclsh scripts/handoff_lef_order.tcl $< doc/interface.rst $@
$(HANDOFF_DIR)/clb_%.lib: $(MEASURE_DIR)/settings.stamp scripts/handoff_liberty.tcl $(FLOW_COMMON) $(FINAL_SPEF)
	CORNER=$* SPEF=$(HANDOFF_DIR)/clb_$*.spef $(FINAL_ENV) $(PHYSICAL_RUN) -log $(HANDOFF_DIR)/liberty_$*.log scripts/handoff_liberty.tcl
$(HANDOFF_DIR)/clb_shift_%.lib: $(MEASURE_DIR)/settings.stamp scripts/handoff_liberty.tcl $(FLOW_COMMON) $(FINAL_SPEF)
	MODE=shift CORNER=$* SPEF=$(HANDOFF_DIR)/clb_$*.spef $(FINAL_ENV) $(PHYSICAL_RUN) -log $(HANDOFF_DIR)/liberty_shift_$*.log scripts/handoff_liberty.tcl
$(HANDOFF_DIR)/clb_func.sdc $(HANDOFF_DIR)/clb_shift.sdc: $(HANDOFF_DIR)/clb_%.sdc: \
        $(MEASURE_DIR)/settings.stamp scripts/handoff_sdc.tcl $(FLOW_COMMON) $(FINAL_SPEF:%=$(HANDOFF_DIR)/clb_ss.spef)
	MODE=$* SPEF=$(HANDOFF_DIR)/clb_ss.spef $(FINAL_ENV) $(PHYSICAL_RUN) -log $(HANDOFF_DIR)/sdc_$*.log scripts/handoff_sdc.tcl
$(HANDOFF_DIR)/clb.gds: $(HANDOFF_DIR)/final.stamp
	test -f $(BUILD)/$(FINAL_STAGE).gds || { echo "no GDS of stage $(FINAL_STAGE)"; exit 1; }
	cp $(BUILD)/$(FINAL_STAGE).gds $@
$(HANDOFF_DIR)/%.rpt: $(MEASURE_DIR)/%.rpt
	cp $< $@

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,clb.v clb_pg.v clb.lef) \
                $(PHYSICAL_CORNERS:%=$(HANDOFF_DIR)/clb_%.lib) $(PHYSICAL_MODES:%=$(HANDOFF_DIR)/clb_%.sdc) \
                $(MEASURE_REPORTS:$(MEASURE_DIR)/%=$(HANDOFF_DIR)/%)
ifeq ($(FINAL_PARASITICS),extracted)
HANDOFF_VIEWS += $(PHYSICAL_CORNERS:%=$(HANDOFF_DIR)/clb_%.spef) $(HANDOFF_DIR)/clb.gds
endif

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)
ifneq ($(FINAL_PARASITICS),extracted)
	@echo "views of $(FINAL_STAGE) on placement estimates, without SPEF and GDS: not a hand-off"
endif

.NOTPARALLEL: measure measure-check measure-fails handoff

# Clock nets that global routing leaves far longer than their pins' span. The same check
# with every net held to its half-perimeter must fail.
CLOCK_DETOUR_DB ?= $(BUILD)/5_1_global_route.odb
CLOCK_DETOUR_RUN = DETOUR_DB=$(CLOCK_DETOUR_DB) $(PHYSICAL_RUN) scripts/clock_detours.tcl
.PHONY: clock-detours clock-detours-fails
clock-detours:
	@mkdir -p $(MEASURE_DIR)
	DETOUR_REPORT=$(MEASURE_DIR)/clock_detours.rpt $(CLOCK_DETOUR_RUN) -log $(MEASURE_DIR)/clock_detours.log
clock-detours-fails:
	@mkdir -p $(MEASURE_DIR)
	@if DETOUR_REPORT=$(MEASURE_DIR)/clock_detours_fails.rpt DETOUR_RATIO=1.0 DETOUR_EXCESS_UM=0 \
	    $(CLOCK_DETOUR_RUN) > $(MEASURE_DIR)/clock_detours_fails.log 2>&1; then \
	    echo "clock_detours.tcl passed with no room over the half-perimeter"; exit 1; fi
	@grep -q "clock nets detour" $(MEASURE_DIR)/clock_detours_fails.log
	@echo "clock_detours.tcl failed as it should, see $(MEASURE_DIR)/clock_detours_fails.rpt"
