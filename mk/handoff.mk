# Port clock arrival, the timing models' constraints and the integrator check

# This file is read before mk/physical.mk, so the defaults that name targets here are set
# again, to the same values.
HANDOFF_DIR      ?= $(BUILD)/handoff
MEASURE_DIR      ?= $(BUILD)/measure
FINAL_PARASITICS ?= extracted

HANDOFF_CORNERS = ss ff
ifeq ($(FINAL_PARASITICS),extracted)
PORT_CLOCK_SPEF = $(HANDOFF_DIR)/clb_%.spef
endif

# Arrival at the port registers and the block's own port slack, one session a corner
$(HANDOFF_DIR)/port_clock_%.csv $(HANDOFF_DIR)/port_clock_%.rpt $(HANDOFF_DIR)/port_slack_%.csv: \
        $(MEASURE_DIR)/settings.stamp scripts/port_clock.tcl $(FLOW_COMMON) $(PORT_CLOCK_SPEF)
	CORNER=$* SPEF=$(HANDOFF_DIR)/clb_$*.spef $(FINAL_ENV) $(PHYSICAL_RUN) -log $(HANDOFF_DIR)/port_clock_$*.log scripts/port_clock.tcl

# The same in the shift mode. make takes these rules before the functional ones for the
# shift files, whose stem is shorter here.
$(HANDOFF_DIR)/port_clock_shift_%.csv $(HANDOFF_DIR)/port_clock_shift_%.rpt $(HANDOFF_DIR)/port_slack_shift_%.csv: \
        $(MEASURE_DIR)/settings.stamp scripts/port_clock.tcl $(FLOW_COMMON) $(PORT_CLOCK_SPEF)
	MODE=shift CORNER=$* SPEF=$(HANDOFF_DIR)/clb_$*.spef $(FINAL_ENV) $(PHYSICAL_RUN) -log $(HANDOFF_DIR)/port_clock_shift_$*.log scripts/port_clock.tcl

# The timing model takes each input's slew from the port slack table, and writes its own
# constraints beside it.
$(HANDOFF_DIR)/clb_ss.lib: $(HANDOFF_DIR)/port_slack_ss.csv
$(HANDOFF_DIR)/clb_ff.lib: $(HANDOFF_DIR)/port_slack_ff.csv
$(HANDOFF_DIR)/clb_func_%.sdc: $(HANDOFF_DIR)/clb_%.lib
	@test -f $@ || { echo "scripts/handoff_liberty.tcl left no $@"; exit 1; }
$(HANDOFF_DIR)/clb_shift_ss.lib: $(HANDOFF_DIR)/port_slack_shift_ss.csv
$(HANDOFF_DIR)/clb_shift_ff.lib: $(HANDOFF_DIR)/port_slack_shift_ff.csv
$(HANDOFF_DIR)/clb_shift_%.sdc: $(HANDOFF_DIR)/clb_shift_%.lib
	@test -f $@ || { echo "scripts/handoff_liberty.tcl left no $@"; exit 1; }

HANDOFF_PORT_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/, \
                     port_clock_$(corner).csv port_clock_$(corner).rpt port_slack_$(corner).csv clb_func_$(corner).sdc))
handoff: $(HANDOFF_PORT_VIEWS)

.PHONY: port-clock port-clock-fails integrator-check integrator-check-fails integrator-check-shift
port-clock: $(HANDOFF_PORT_VIEWS)
	@cat $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/port_clock_%.csv)

# A copy of the block with the clock pin of one port register off its net, timed on placement
# estimates. Passes only when the script stops at that port.
PORT_CLOCK_FAILS_DIR = $(MEASURE_DIR)/port_clock_fails
port-clock-fails: $(HANDOFF_DIR)/final.stamp
	@rm -rf $(PORT_CLOCK_FAILS_DIR)
	@mkdir -p $(PORT_CLOCK_FAILS_DIR)
	@MEASURE_DB=$(FINAL_DB) OPEN_DB=$(PORT_CLOCK_FAILS_DIR)/open.odb \
	    $(PHYSICAL_RUN) tests/cases/port_clock_open.tcl > $(PORT_CLOCK_FAILS_DIR)/open.log 2>&1
	@if CORNER=ss $(FINAL_ENV) MEASURE_DB=$(PORT_CLOCK_FAILS_DIR)/open.odb MEASURE_PARASITICS=estimate \
	    HANDOFF_DIR=$(PORT_CLOCK_FAILS_DIR) $(PHYSICAL_RUN) scripts/port_clock.tcl > $(PORT_CLOCK_FAILS_DIR)/port_clock.log 2>&1; then \
	    echo "port_clock.tcl measured a block with an unclocked port register"; exit 1; fi
	@grep "phy_tx_valid reaches no clocked register" $(PORT_CLOCK_FAILS_DIR)/port_clock.log
	@test ! -f $(PORT_CLOCK_FAILS_DIR)/port_clock_ss.csv || { echo "port_clock.tcl left a table behind"; exit 1; }
	@echo "port-clock-fails: port_clock.tcl stopped at the unclocked register as it should"

# Timing at the ports from the views alone, in a session that reads no flow script, against the
# block's own port slack. A port must lie between the block's slack and its slack without
# derates, widened by the tolerance. The band is there because the model holds no OCV derate,
# and the 10 ps cover the model's approximations that do not depend on the pin net (see the
# integration notes, Integrator check).
INTEGRATOR_DIR          = $(HANDOFF_DIR)/integrator
INTEGRATOR_TOLERANCE_PS = 10
INTEGRATOR_RUN = FLOW_HOME=$(FLOW_HOME) CHECK_TOLERANCE_PS=$(INTEGRATOR_TOLERANCE_PS) \
                 openroad -no_init -no_splash -exit -threads $(PHYSICAL_THREADS) scripts/integrator_check.tcl
INTEGRATOR_VIEWS = $(addprefix $(HANDOFF_DIR)/,clb.v clb.lef) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/, \
                   clb_$(corner).lib clb_func_$(corner).sdc port_slack_$(corner).csv))
INTEGRATOR_SHIFT_VIEWS = $(addprefix $(HANDOFF_DIR)/,clb.v clb.lef) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/, \
                   clb_shift_$(corner).lib clb_shift_$(corner).sdc port_slack_shift_$(corner).csv))

integrator-check: $(INTEGRATOR_VIEWS)
	@mkdir -p $(INTEGRATOR_DIR)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    MODE=func CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(INTEGRATOR_DIR) $(INTEGRATOR_RUN) \
	        > $(INTEGRATOR_DIR)/check_$$corner.log 2>&1 || status=1; \
	    grep "^integrator check" $(INTEGRATOR_DIR)/check_$$corner.log || tail -3 $(INTEGRATOR_DIR)/check_$$corner.log; \
	done; \
	exit $$status

# The shift mode as sign-off holds it (scan_en at 1). OpenSTA passes no rising edge through a
# clock gate whose SE is held at 1, so most registers, and the ports they serve, have no
# timing in the block or in its model. The check fails on those ports and stays out of the
# sign-off run until it can compare them.
integrator-check-shift: $(INTEGRATOR_SHIFT_VIEWS)
	@mkdir -p $(INTEGRATOR_DIR)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    MODE=shift CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(INTEGRATOR_DIR) $(INTEGRATOR_RUN) \
	        > $(INTEGRATOR_DIR)/check_shift_$$corner.log 2>&1 || status=1; \
	    grep "^integrator check" $(INTEGRATOR_DIR)/check_shift_$$corner.log || tail -3 $(INTEGRATOR_DIR)/check_shift_$$corner.log; \
	done; \
	exit $$status

# The fast model handed over as the slow one, a mistake an integrator can make. Passes only
# when the slow check runs to its comparison and fails there.
INTEGRATOR_FAILS_DIR = $(MEASURE_DIR)/integrator_fails
integrator-check-fails: $(INTEGRATOR_VIEWS)
	@rm -rf $(INTEGRATOR_FAILS_DIR)
	@mkdir -p $(INTEGRATOR_FAILS_DIR)/views
	@for view in clb.v clb.lef clb_func_ss.sdc port_slack_ss.csv; do \
	    ln -s $(abspath $(HANDOFF_DIR))/$$view $(INTEGRATOR_FAILS_DIR)/views/$$view; done
	@ln -s $(abspath $(HANDOFF_DIR))/clb_ff.lib $(INTEGRATOR_FAILS_DIR)/views/clb_ss.lib
	@if MODE=func CORNER=ss HANDOFF_DIR=$(INTEGRATOR_FAILS_DIR)/views CHECK_DIR=$(INTEGRATOR_FAILS_DIR) $(INTEGRATOR_RUN) \
	    > $(INTEGRATOR_FAILS_DIR)/check.log 2>&1; then \
	    echo "integrator_check.tcl passed the fast model at the slow corner"; exit 1; fi
	@grep -E "^integrator check, mode func, corner ss, setup: FAIL, [0-9]+ ports compared, 0 unconstrained, [1-9][0-9]* outside" \
	    $(INTEGRATOR_FAILS_DIR)/check.log
	@echo "integrator-check-fails: the check failed on the wrong model as it should"

# Port clock tables of the integration notes, from this build's hand-off
INTEGRATION_RUN    ?=
INTEGRATION_COMMIT ?= $(shell git rev-parse --short HEAD)
.PHONY: integration-table
integration-table: $(HANDOFF_PORT_VIEWS)
	@test -n "$(INTEGRATION_RUN)" || { echo "name the run: make integration-table INTEGRATION_RUN=NAME"; exit 1; }
	python3 scripts/integration_table.py --handoff $(HANDOFF_DIR) --run "$(INTEGRATION_RUN)" --commit "$(INTEGRATION_COMMIT)"

# After the existing checks of make signoff
OWN_CHECKS += port-clock-fails integrator-check integrator-check-fails

.NOTPARALLEL: port-clock port-clock-fails integrator-check integrator-check-fails
