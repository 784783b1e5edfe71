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

# Routed stages take typical-corner parasitics: for the final block the TT extraction beside
# the hand-off SPEFs (the kit has one set of extraction rules, so its wires read as the SS
# and FF files do), and for earlier routed stages our own extraction
POWER_ROUTED   = $(filter 5_2_route 5_3_eco 5_4_swap 6_final,$(POWER_STAGE))
POWER_SPEF    ?= $(if $(filter 6_final,$(POWER_STAGE)),$(HANDOFF_DIR)/clb_tt.spef)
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

$(POWER_DIR)/parasitics.stamp: $(if $(POWER_ROUTED),$(or $(POWER_SPEF),$(POWER_DIR)/clb.spef)) FORCE
	@mkdir -p $(POWER_DIR)
	@$(STAMP) $@ $(filter-out placement,$(POWER_PARASITICS)) -- $(POWER_PARASITICS)

$(POWER_DIR)/%.$(POWER_CORNER).summary: $(POWER_DIR)/%.window $(POWER_DIR)/parasitics.stamp scripts/power_report.tcl
	rm -f $@
	POWER_RUN=$* $(POWER_OPENROAD) -log $(POWER_DIR)/$*.$(POWER_CORNER).log scripts/power_report.tcl
	test -f $@

POWER_SUMMARIES = $(POWER_DIR)/idle.$(POWER_CORNER).summary $(POWER_DIR)/workload.$(POWER_CORNER).summary
# Release 1.2's routed block in run power-base (runs/power_1.rst), the baseline of the power
# recovery: full load may be at most 90% of it, idle at most its own
POWER_BASELINE_FULL_MW ?= 27.146
POWER_BASELINE_IDLE_MW ?= 2.537
POWER_RATIO = python3 scripts/power_ratio.py --dir $(POWER_DIR) --corner $(POWER_CORNER) --limit $(POWER_LIMIT) \
              --macros $(MACROS) --baseline-full $(POWER_BASELINE_FULL_MW) --baseline-idle $(POWER_BASELINE_IDLE_MW)

# The ratio is judged on every call, so that a miss is never left standing as an up-to-date file
.PHONY: power-ratio power-ratio-fails
power-ratio: $(POWER_SUMMARIES)
	$(POWER_RATIO) --out $(POWER_DIR)/ratio_$(POWER_CORNER).rpt; status=$$?; \
	cp $(POWER_DIR)/ratio_$(POWER_CORNER).rpt $(BUILD)/power/ratio.rpt; exit $$status

# The workload's window fed as idle must fail, as CHI traffic, as a ratio near 1 and as idle
# power above the baseline's; and the block must fail against a baseline of four fifths of
# its own full-load power, which it can't come within 90% of
power-ratio-fails: $(POWER_SUMMARIES)
	@if $(POWER_RATIO) --idle workload --out $(BUILD)/power/ratio_fails.rpt > /dev/null; then \
	    echo "power_ratio passed the workload window as idle"; exit 1; \
	fi
	@grep -q "^FAIL: idle window: .* CHI flits" $(BUILD)/power/ratio_fails.rpt
	@grep -q "^MISS: ratio 1.000 is above the limit" $(BUILD)/power/ratio_fails.rpt
	@grep -q "^MISS: idle .* mW is above the baseline's" $(BUILD)/power/ratio_fails.rpt
	@full=$$(awk '$$1 == "full" && $$2 == "mW" {print $$3}' $(BUILD)/power/ratio.rpt); \
	if [ -z "$$full" ]; then echo "no full-load figure in $(BUILD)/power/ratio.rpt"; exit 1; fi; \
	low=$$(python3 -c "print(round(0.8 * $$full, 3))"); \
	if $(POWER_RATIO) --baseline-full $$low --out $(BUILD)/power/ratio_fails_full.rpt > /dev/null; then \
	    echo "power_ratio passed a full load above 90% of the baseline"; exit 1; \
	fi; \
	grep -q "^MISS: full load .* mW is above 90% of the baseline's" $(BUILD)/power/ratio_fails_full.rpt
	@echo "power_ratio failed as it should, see $(BUILD)/power/ratio_fails.rpt and ratio_fails_full.rpt"

# Power by group (clock network, registers, combinational logic by unit, hold buffers,
# leakage by threshold voltage) in both windows, from every instance's power. The same
# script judges the baseline and each trial, on the same kind of stage and parasitics.
POWER_BREAKDOWN = $(BUILD)/power/breakdown_$(POWER_STAGE).rpt
$(POWER_DIR)/%.$(POWER_CORNER).instances.json: $(POWER_DIR)/%.window $(POWER_DIR)/parasitics.stamp scripts/power_breakdown.tcl
	rm -f $@
	POWER_RUN=$* $(POWER_OPENROAD) -log $(POWER_DIR)/$*.$(POWER_CORNER).breakdown.log scripts/power_breakdown.tcl
	test -s $@

.PHONY: power-breakdown power-breakdown-fails
power-breakdown: $(POWER_DIR)/idle.$(POWER_CORNER).instances.json $(POWER_DIR)/workload.$(POWER_CORNER).instances.json
	python3 scripts/power_breakdown.py --dir $(POWER_DIR) --corner $(POWER_CORNER) \
	    --label "$(POWER_STAGE), parasitics $(notdir $(POWER_PARASITICS))" \
	    --out $(POWER_BREAKDOWN) --json $(POWER_BREAKDOWN:.rpt=.json)

# A copy of the runs with one instance left out of the full-load netlist must fail
power-breakdown-fails: power-breakdown
	@rm -rf $(BUILD)/power/breakdown_fails && mkdir -p $(BUILD)/power/breakdown_fails
	@for run in idle workload; do \
	    cp $(POWER_DIR)/$$run.$(POWER_CORNER).instances.json $(POWER_DIR)/$$run.$(POWER_CORNER).clockpins.json \
	       $(POWER_DIR)/$$run.$(POWER_CORNER).netlist.txt $(BUILD)/power/breakdown_fails/; \
	    ln -s $(abspath $(POWER_DIR))/$$run.vcd $(BUILD)/power/breakdown_fails/$$run.vcd; done
	@sed -i '0,/^inst /{/^inst /d}' $(BUILD)/power/breakdown_fails/workload.$(POWER_CORNER).netlist.txt
	@if python3 scripts/power_breakdown.py --dir $(BUILD)/power/breakdown_fails --corner $(POWER_CORNER) --label fails \
	    --out $(BUILD)/power/breakdown_fails/breakdown.rpt > $(BUILD)/power/breakdown_fails/log 2>&1; then \
	    echo "power_breakdown passed with an instance left out"; exit 1; fi
	@grep -q "^FAIL: .*not in the netlist" $(BUILD)/power/breakdown_fails/log
	@echo "power_breakdown failed as it should, see $(BUILD)/power/breakdown_fails/log"
