# Inula-CLB build

DESIGN      ?= clb
BUILD       ?= build/$(DESIGN)
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
NUM_THREADS ?= 4
FLOW_HOME   ?= /opt/orfs/flow
SDC_FUNC    ?= constraints/$(DESIGN)_func.sdc
SDC_SHIFT   ?= constraints/$(DESIGN)_shift.sdc
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
MACROS      ?= fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

.PHONY: all
all: finish handoff

# ---------------------------------------------------------------------------
# Implementation flow: yosys and openroad, one database per stage in $(BUILD).
# A stage reruns when the content of its inputs changes, not their dates.
# ---------------------------------------------------------------------------

export FLOW_HOME
FLOW_ENV = FLOW_LIB=flow/lib BLOCK_DIR=flow/$(DESIGN) BUILD_DIR=$(BUILD) NUM_THREADS=$(NUM_THREADS) \
           SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) RTL_FILES="$(RTL_FILES)"
OPENROAD = $(FLOW_ENV) openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
STAMP = scripts/stamp.sh

SDC_FILES    = $(SDC_FUNC) $(SDC_SHIFT) $(sort $(wildcard constraints/$(DESIGN)_*.sdc))
FLOW_COMMON  = flow/lib/kit.tcl flow/lib/common.tcl flow/lib/legalize.tcl flow/$(DESIGN)/setup.tcl \
               $(wildcard flow/$(DESIGN)/held_cells.tcl flow/$(DESIGN)/port_strip.tcl) $(SDC_FILES)

$(BUILD):
	mkdir -p $@

.PHONY: FORCE
FORCE:

$(BUILD)/1_synth.stamp: FORCE | $(BUILD)
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	@$(STAMP) $@ $(RTL_FILES) flow/lib/kit.tcl flow/lib/synth.tcl flow/$(DESIGN)/setup.tcl -- "$(RTL_FILES)" "$$(yosys -V)"
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(FLOW_ENV) yosys -q -l $(BUILD)/1_synth.log -c flow/lib/synth.tcl

$(BUILD)/2_1_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/floorplan.tcl flow/lib/floorplan_helpers.tcl flow/$(DESIGN)/floorplan.tcl \
	    flow/$(DESIGN)/floorplan_pins.tcl flow/$(DESIGN)/port_strip.tcl
$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.stamp
	$(OPENROAD) -log $(BUILD)/2_1_floorplan.log flow/lib/floorplan.tcl

$(BUILD)/2_2_pdn.stamp: $(BUILD)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/pdn.tcl
$(BUILD)/2_2_pdn.odb: $(BUILD)/2_2_pdn.stamp
	$(OPENROAD) -log $(BUILD)/2_2_pdn.log flow/lib/pdn.tcl

$(BUILD)/3_1_global_place.stamp: $(BUILD)/2_2_pdn.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/global_place.tcl flow/$(DESIGN)/port_strip.tcl flow/$(DESIGN)/port_place.tcl -- $(NUM_THREADS)
$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.stamp
	$(OPENROAD) -log $(BUILD)/3_1_global_place.log flow/lib/global_place.tcl

$(BUILD)/3_2_scan.stamp: $(BUILD)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/scan.tcl flow/$(DESIGN)/clock_leaves.tcl flow/$(DESIGN)/clock_groups.tcl
$(BUILD)/3_2_scan.odb: $(BUILD)/3_2_scan.stamp
	$(OPENROAD) -log $(BUILD)/3_2_scan.log flow/lib/scan.tcl

$(BUILD)/3_3_place.stamp: $(BUILD)/3_2_scan.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/detail_place.tcl -- $(NUM_THREADS)
$(BUILD)/3_3_place.odb: $(BUILD)/3_3_place.stamp
	$(OPENROAD) -log $(BUILD)/3_3_place.log flow/lib/detail_place.tcl

$(BUILD)/4_1_cts.stamp: $(BUILD)/3_3_place.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/cts.tcl flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/clock_groups.tcl flow/$(DESIGN)/clock_balance.tcl -- $(NUM_THREADS)
$(BUILD)/4_1_cts.odb: $(BUILD)/4_1_cts.stamp
	$(OPENROAD) -log $(BUILD)/4_1_cts.log flow/lib/cts.tcl

$(BUILD)/4_cts.stamp: $(BUILD)/4_1_cts.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/cts_repair.tcl flow/lib/repair.tcl $(wildcard flow/$(DESIGN)/cts_repair.tcl) flow/$(DESIGN)/clock_balance.tcl -- $(NUM_THREADS)
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(OPENROAD) -log $(BUILD)/4_cts.log flow/lib/cts_repair.tcl

$(BUILD)/5_1_global_route.stamp: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/global_route.tcl flow/lib/repair.tcl -- $(NUM_THREADS)
$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.stamp
	$(OPENROAD) -log $(BUILD)/5_1_global_route.log flow/lib/global_route.tcl

$(BUILD)/5_2_route.stamp: $(BUILD)/5_1_global_route.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/detail_route.tcl -- $(NUM_THREADS)
$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.stamp
	$(OPENROAD) -log $(BUILD)/5_2_route.log flow/lib/detail_route.tcl

$(BUILD)/5_3_eco.stamp: $(BUILD)/5_2_route.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/eco.tcl flow/lib/eco_route.py flow/lib/eco_route.tcl flow/lib/extract.tcl \
	    flow/$(DESIGN)/eco.tcl -- $(NUM_THREADS)
$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.stamp
	$(OPENROAD) -log $(BUILD)/5_3_eco.log flow/$(DESIGN)/eco.tcl

$(BUILD)/5_4_swap.stamp: $(BUILD)/5_3_eco.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/$(DESIGN)/swap.tcl -- $(NUM_THREADS)
$(BUILD)/5_4_swap.odb: $(BUILD)/5_4_swap.stamp
	$(OPENROAD) -log $(BUILD)/5_4_swap.log flow/$(DESIGN)/swap.tcl
$(BUILD)/6_final.stamp: $(BUILD)/5_4_swap.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/finish.tcl flow/lib/pad_gaps.py flow/lib/eco_route.py
$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(OPENROAD) -log $(BUILD)/6_final.log flow/lib/finish.tcl

$(BUILD)/6_gds.stamp: $(BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $< flow/lib/gds.py -- $(MACROS)
$(BUILD)/6_final.gds: $(BUILD)/6_gds.stamp
	$(PYTHON_EXE) flow/lib/gds.py $(BUILD) $(DESIGN) $(MACROS)

# Each mode's constraints on a stage database, in a session of their own
$(BUILD)/%.func.ok: $(BUILD)/%.odb $(BUILD)/%.stamp flow/lib/check_constraints.tcl
	STAGE=$* MODE=func $(OPENROAD) -log $(BUILD)/$*.func.check.log flow/lib/check_constraints.tcl
	touch $@
$(BUILD)/%.shift.ok: $(BUILD)/%.odb $(BUILD)/%.stamp flow/lib/check_constraints.tcl
	STAGE=$* MODE=shift $(OPENROAD) -log $(BUILD)/$*.shift.check.log flow/lib/check_constraints.tcl
	touch $@

.PHONY: synth floorplan pdn global_place scan place cts global_route route eco swap finish
synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_1_floorplan.odb
pdn:          $(BUILD)/2_2_pdn.odb
global_place: $(BUILD)/3_1_global_place.odb
scan:         $(BUILD)/3_2_scan.odb
place:        $(BUILD)/3_3_place.odb $(BUILD)/3_3_place.func.ok $(BUILD)/3_3_place.shift.ok
cts:          $(BUILD)/4_cts.odb $(BUILD)/4_cts.func.ok $(BUILD)/4_cts.shift.ok
global_route: $(BUILD)/5_1_global_route.odb
route:        $(BUILD)/5_2_route.odb
eco:          $(BUILD)/5_3_eco.odb
swap:         $(BUILD)/5_4_swap.odb
finish:       $(BUILD)/6_final.gds

# Constraints and taps of the placed block, as sign-off reads them
.PHONY: early
early: $(BUILD)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_3_place.odb

# Floorplan and scan targets on the placed block. The second target feeds the check a
# core wider than the frozen outline, then a north strip deeper than the floorplan's, then a
# sideways limit that no port cell meets, and passes only if the check fails on each.
.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(BUILD)/3_3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl
check-floorplan-fails: $(BUILD)/3_3_place.odb
	@if CHECK_OVERRIDES="core_width=260.0" $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_fails.log 2>&1; then \
	    echo "check_floorplan passed a wrong outline"; exit 1; \
	else \
	    grep "FAIL setting_outline" $(BUILD)/check_floorplan_fails.log; \
	fi
	@if CHECK_OVERRIDES="target_strip_rows_north=20" $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_strip.log 2>&1; then \
	    echo "check_floorplan passed macros inside a deeper strip"; exit 1; \
	else \
	    grep -m 3 "FAIL strip north\|FAIL port_strip_north" $(BUILD)/check_floorplan_strip.log; \
	fi
	@if CHECK_OVERRIDES="target_port_sideways_um=0.1" $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_sideways.log 2>&1; then \
	    echo "check_floorplan passed port cells farther from their pins than it allows"; exit 1; \
	else \
	    grep -m 2 "FAIL port_buffers:\|FAIL port_strip_south" $(BUILD)/check_floorplan_sideways.log && echo "check_floorplan failed as it should"; \
	fi

# Release 1.0's floorplan database, built from that commit's own files in a folder of its own.
# Sign-off's frozen check holds the final block's outline and pins to it.
RELEASE_1_0     = 8d9fe28ca7a93e75a9852afa6061dc3bd7be710f
REFERENCE_DIR   = build/release-1.0
REFERENCE_FLOORPLAN = $(REFERENCE_DIR)/clb/2_1_floorplan.odb
.PHONY: reference-floorplan
reference-floorplan: $(REFERENCE_FLOORPLAN)
$(REFERENCE_FLOORPLAN):
	git cat-file -e $(RELEASE_1_0)^{commit} || { echo "commit $(RELEASE_1_0) of release 1.0 is not in this clone"; exit 1; }
	rm -rf $(REFERENCE_DIR) && mkdir -p $(REFERENCE_DIR)/src
	git archive $(RELEASE_1_0) | tar -x -C $(REFERENCE_DIR)/src
	$(MAKE) -C $(REFERENCE_DIR)/src floorplan BUILD=$(abspath $(REFERENCE_DIR))/clb NUM_THREADS=$(NUM_THREADS)

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Verification and sign-off
# ---------------------------------------------------------------------------

.PHONY: bench model ci-function ci-flow signoff

# Testbench on the RTL, as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Murphi models of the link and the transmit pipeline (outside CI, a few minutes each)
model:
	bash model/run.sh

# CI: function checks, mutants, coverage and the four-state reset simulation
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	$(MAKE) reset-x reset-x-fails short-edges-fails drc-full-fails

# CI: the flow through placement with its constraint checks, early sign-off and the
# floorplan check, which must also be seen to fail on a wrong setting
ci-flow: place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails

# The whole sign-off on a rebuilt design, then the project's own checks of what sign-off does
# not measure and the hand-off views. Each own check also runs once on a bad input and must
# fail there.
SIGNOFF_FLAGS ?=
OWN_CHECKS = scan-sim scan-sim-fails reset-x reset-x-fails measure measure-check measure-fails drc-full drc-full-fails short-edges-fails \
             power-ratio power-ratio-fails power-breakdown power-breakdown-fails clock-detours clock-detours-fails
signoff: finish $(REFERENCE_FLOORPLAN)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "own check $$check failed"; status=1; }; done; \
	$(MAKE) handoff || { echo "hand-off views failed"; status=1; }; \
	exit $$status

# Project checks that sign-off does not make, one file each
include $(sort $(wildcard mk/*.mk))
