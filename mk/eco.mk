# ECO 1 on the release 1.1 database: SEQ_ERRORS counts error episodes (release 1.2)
#
# The released RTL, bench and scripts stay as they are. A copy of the sources takes the patch,
# is synthesized for equivalence, and the netlist edit is made on build/clb/6_final.odb.

ECO_BUILD   ?= build/eco1
ECO_PATCH    = eco/seq_errors.patch
ECO_SOURCES  = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py models/*.sv)) design.json
ECO_CONFIG   = signoff/clb_eco1.toml
ECO_COPY     = $(ECO_BUILD)/src
ECO_ENV      = $(FLOW_ENV) BUILD_DIR=$(ECO_BUILD) ECO_NETS=$(ECO_BUILD)/eco1.nets
ECO_OPENROAD = $(ECO_ENV) openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
ECO_PYTHON   = openroad -python -no_init -no_splash -exit

# A sub-make that measures the ECO's block sets BUILD to it, and then needs none of these rules
ifneq ($(abspath $(ECO_BUILD)),$(abspath $(BUILD)))

$(ECO_BUILD):
	mkdir -p $@

# patched copy of the sources, and its design description
$(ECO_BUILD)/src.stamp: FORCE | $(ECO_BUILD)
	@$(STAMP) $@ $(ECO_PATCH) $(ECO_SOURCES) scripts/eco_design.py
$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	cp -r rtl tb model models design.json $(ECO_COPY)
	patch -p1 --no-backup-if-mismatch -d $(ECO_COPY) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_COPY) $@

# synthesis of the copy, as the release's own
$(ECO_BUILD)/1_synth.stamp: $(ECO_BUILD)/design.json FORCE
	@$(STAMP) $@ $$(ls $(ECO_COPY)/rtl/*.sv | sort) flow/lib/kit.tcl flow/lib/synth.tcl flow/$(DESIGN)/setup.tcl -- "$$(yosys -V)"
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	$(ECO_ENV) RTL_FILES="$$(ls $(ECO_COPY)/rtl/*.sv | sort | tr '\n' ' ')" \
	    yosys -q -l $(ECO_BUILD)/1_synth.log -c flow/lib/synth.tcl

# netlist edit and placement on the released database
$(ECO_BUILD)/eco1_placed.stamp: $(BUILD)/6_final.odb FORCE | $(ECO_BUILD)
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/$(DESIGN)/eco1.tcl
$(ECO_BUILD)/eco1_placed.odb: $(ECO_BUILD)/eco1_placed.stamp
	ECO_BASE_DB=$(BUILD)/6_final.odb $(ECO_OPENROAD) -log $(ECO_BUILD)/eco1_placed.log flow/$(DESIGN)/eco1.tcl

# the gate's nets routed alone in a scratch copy, and spliced back
$(ECO_BUILD)/eco1_scratch.stamp: $(ECO_BUILD)/eco1_placed.odb FORCE
	@$(STAMP) $@ $< $(ECO_BUILD)/eco1.nets flow/lib/eco_route.py
$(ECO_BUILD)/eco1_scratch.odb: $(ECO_BUILD)/eco1_scratch.stamp
	$(ECO_PYTHON) flow/lib/eco_route.py hold $(ECO_BUILD)/eco1_placed.odb $@ $(ECO_BUILD)/eco1.nets

$(ECO_BUILD)/eco1_scratch_routed.stamp: $(ECO_BUILD)/eco1_scratch.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/eco_route.tcl -- $(NUM_THREADS)
$(ECO_BUILD)/eco1_scratch_routed.odb: $(ECO_BUILD)/eco1_scratch_routed.stamp
	ECO_SCRATCH_DB=$(ECO_BUILD)/eco1_scratch.odb ECO_ROUTED_DB=$@ \
	    $(ECO_OPENROAD) -log $(ECO_BUILD)/eco1_route.log flow/lib/eco_route.tcl

$(ECO_BUILD)/eco1_routed.stamp: $(ECO_BUILD)/eco1_scratch_routed.odb FORCE
	@$(STAMP) $@ $< $(ECO_BUILD)/eco1_placed.odb flow/lib/eco_route.py
$(ECO_BUILD)/eco1_routed.odb: $(ECO_BUILD)/eco1_routed.stamp
	$(ECO_PYTHON) flow/lib/eco_route.py splice $(ECO_BUILD)/eco1_placed.odb $(ECO_BUILD)/eco1_scratch_routed.odb \
	    $@ $(ECO_BUILD)/eco1.nets

# final database, views and GDS of the ECO
$(ECO_BUILD)/6_final.stamp: $(ECO_BUILD)/eco1_routed.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) flow/lib/eco_finish.tcl flow/lib/eco_route.py
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp
	ECO_ROUTED_DB=$(ECO_BUILD)/eco1_routed.odb $(ECO_OPENROAD) -log $(ECO_BUILD)/6_final.log flow/lib/eco_finish.tcl
	$(ECO_PYTHON) flow/lib/eco_route.py compare $(BUILD)/6_final.odb $@ $(ECO_BUILD)/eco1.changes.rpt
$(ECO_BUILD)/6_gds.stamp: $(ECO_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $< flow/lib/gds.py -- $(MACROS)
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_gds.stamp
	$(PYTHON_EXE) flow/lib/gds.py $(ECO_BUILD) $(DESIGN) $(MACROS)

endif

.PHONY: eco eco-synth eco-bench eco-ci-function eco-model-ref eco-checks eco-handoff
eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/1_synth.v
eco-synth: $(ECO_BUILD)/1_synth.v

# Function checks of the patched copy, as CI runs them beside the release's
eco-bench: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1-bench

eco-ci-function: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci-eco1
	$(MAKE) reset-x reset-x-fails RTL_DIR=$(abspath $(ECO_COPY))/rtl LOGIC_CHECKS=$(ECO_BUILD)/checks
	$(MAKE) eco-model-ref

# The patched reference model's own checks, which must also fail with the rule of release 1.1
eco-model-ref: $(ECO_BUILD)/design.json
	cd $(ECO_COPY)/model && python3 test_ref.py > ../../test_ref.log 2>&1 || { cat ../../test_ref.log; exit 1; }
	tail -1 $(ECO_BUILD)/test_ref.log
	@if (cd $(ECO_COPY)/model && python3 test_ref.py --break episodes > ../../test_ref_episodes.log 2>&1); then \
	    echo "test_ref.py --break episodes passed"; exit 1; fi
	@grep "^FAIL seq_error_episodes" $(ECO_BUILD)/test_ref_episodes.log

# The project's own checks and the hand-off views, on the ECO's database. The scan chains are
# release 1.1's, and the unrouted database for the extraction's failing case is its placement.
ECO_CHECK_VARS = BUILD=$(ECO_BUILD) SCAN_REPORT=$(BUILD)/scan_chains.rpt MEASURE_UNROUTED_DB=$(BUILD)/3_3_place.odb \
                 RTL_DIR=$(abspath $(ECO_COPY))/rtl BENCH_DIR=$(ECO_COPY)/tb
eco-checks: eco
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check $(ECO_CHECK_VARS) || { echo "own check $$check failed on the ECO"; status=1; }; done; \
	exit $$status
eco-handoff: eco
	$(MAKE) handoff $(ECO_CHECK_VARS)
