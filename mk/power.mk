# Standard-cell idle-to-full power ratio, from testbench activity on a stage netlist

# The routed database once it exists, else the placed one with estimated wires
POWER_STAGE   ?= $(if $(wildcard $(BUILD)/6_final.odb),6_final,3_3_place)
POWER_CORNER  ?= TT
POWER_THREADS ?= 2
POWER_LIMIT   ?= 0.15
BENCH_DIR     ?= tb
POWER_DB       = $(BUILD)/$(POWER_STAGE).odb
POWER_DIR      = $(BUILD)/power/$(POWER_STAGE)

# The runs of design.json whose windows give idle and full load, at the core period
POWER_IDLE_RUN     = +test=idle +seed=7 +period_ns=1.0
POWER_WORKLOAD_RUN = +test=workload +period_ns=1.0

# Routed stages take the hand-off SPEF, or our own extraction when there is none
POWER_ROUTED   = $(filter 5_2_route 5_3_eco 6_final,$(POWER_STAGE))
POWER_SPEF    ?= $(if $(filter 6_final,$(POWER_STAGE)),$(firstword $(wildcard $(BUILD)/handoff/clb_tt.spef $(BUILD)/handoff/clb_ss.spef)))
POWER_PARASITICS = $(if $(POWER_ROUTED),$(or $(POWER_SPEF),$(POWER_DIR)/clb.spef),placement)

POWER_ENV = $(FLOW_ENV) NUM_THREADS=$(POWER_THREADS) POWER_STAGE=$(POWER_STAGE) POWER_DB=$(POWER_DB) \
            POWER_DIR=$(POWER_DIR) POWER_CORNER=$(POWER_CORNER) POWER_PARASITICS=$(POWER_PARASITICS)
POWER_OPENROAD = $(POWER_ENV) openroad -no_init -no_splash -exit -threads $(POWER_THREADS)

# The database is not a prerequisite, so that this never starts the flow
$(POWER_DIR)/netlist.stamp: FORCE
	@mkdir -p $(POWER_DIR)
	@$(STAMP) $@ $(POWER_DB) scripts/power_netlist.tcl
$(POWER_DIR)/clb.v: $(POWER_DIR)/netlist.stamp
	$(POWER_OPENROAD) -log $(POWER_DIR)/netlist.log scripts/power_netlist.tcl
$(POWER_DIR)/cells.v: $(POWER_DIR)/clb.v scripts/power_cells.py
	python3 scripts/power_cells.py $< $@ --macros $(MACROS)

$(POWER_DIR)/sim.stamp: $(POWER_DIR)/cells.v FORCE
	@$(STAMP) $@ $(POWER_DIR)/clb.v $(POWER_DIR)/cells.v scripts/power_sim.sh $(wildcard $(BENCH_DIR)/*.sv) $(wildcard models/*.sv)
$(POWER_DIR)/obj/sim: $(POWER_DIR)/sim.stamp
	BENCH_DIR=$(BENCH_DIR) NUM_THREADS=$(POWER_THREADS) sh scripts/power_sim.sh build $(POWER_DIR)

$(POWER_DIR)/idle.window: $(POWER_DIR)/obj/sim
	sh scripts/power_sim.sh run $(POWER_DIR) idle idle_start_ns idle_end_ns $(POWER_IDLE_RUN)
$(POWER_DIR)/workload.window: $(POWER_DIR)/obj/sim
	sh scripts/power_sim.sh run $(POWER_DIR) workload workload_start_ns workload_end_ns $(POWER_WORKLOAD_RUN)

$(POWER_DIR)/clb.spef: $(POWER_DIR)/netlist.stamp scripts/power_extract.tcl
	$(POWER_ENV) POWER_SPEF_OUT=$@ openroad -no_init -no_splash -exit -threads $(POWER_THREADS) \
	    -log $(POWER_DIR)/extract.log scripts/power_extract.tcl

# A hand-off SPEF is followed by content, so that its own rule is never started from here
$(POWER_DIR)/parasitics.stamp: $(if $(POWER_ROUTED),$(if $(POWER_SPEF),,$(POWER_DIR)/clb.spef)) FORCE
	@mkdir -p $(POWER_DIR)
	@$(STAMP) $@ $(filter-out placement,$(POWER_PARASITICS)) -- $(POWER_PARASITICS)

$(POWER_DIR)/%.$(POWER_CORNER).summary: $(POWER_DIR)/%.window $(POWER_DIR)/parasitics.stamp scripts/power_report.tcl
	rm -f $@
	POWER_RUN=$* $(POWER_OPENROAD) -log $(POWER_DIR)/$*.$(POWER_CORNER).log scripts/power_report.tcl
	test -f $@

POWER_SUMMARIES = $(POWER_DIR)/idle.$(POWER_CORNER).summary $(POWER_DIR)/workload.$(POWER_CORNER).summary
POWER_RATIO = python3 scripts/power_ratio.py --dir $(POWER_DIR) --corner $(POWER_CORNER) --limit $(POWER_LIMIT) \
              --macros $(MACROS)

# The ratio is judged on every call, so that a miss is never left standing as an up-to-date file
.PHONY: power-ratio power-ratio-fails
power-ratio: $(POWER_SUMMARIES)
	$(POWER_RATIO) --out $(POWER_DIR)/ratio_$(POWER_CORNER).rpt; status=$$?; \
	cp $(POWER_DIR)/ratio_$(POWER_CORNER).rpt $(BUILD)/power/ratio.rpt; exit $$status

# The workload's window fed as idle must fail, both as CHI traffic and as a ratio near 1
power-ratio-fails: $(POWER_SUMMARIES)
	@if $(POWER_RATIO) --idle workload --out $(BUILD)/power/ratio_fails.rpt > /dev/null; then \
	    echo "power_ratio passed the workload window as idle"; exit 1; \
	fi
	@grep -q "^FAIL: idle window: .* CHI flits" $(BUILD)/power/ratio_fails.rpt
	@grep -q "^MISS: ratio 1.000 is above the limit" $(BUILD)/power/ratio_fails.rpt
	@echo "power_ratio failed as it should, see $(BUILD)/power/ratio_fails.rpt"
