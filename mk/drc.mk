# The short-edge deck (signoff/short_edges.drc), which sign-off runs on the block as an own
# deck, on test layouts: each rule must mark its own pair 1 nm too close, and nothing may be
# marked on the pairs at exactly the rules' spacing.

PYTHON_EXE      ?= python3
SHORT_EDGES_DIR ?= $(BUILD)/short_edges

.PHONY: short-edges-fails
short-edges-fails:
	rm -rf $(SHORT_EDGES_DIR) && mkdir -p $(SHORT_EDGES_DIR)
	$(PYTHON_EXE) scripts/short_edges_cases.py write $(SHORT_EDGES_DIR)
	for case in bad good; do \
	    klayout -b -r signoff/short_edges.drc -rd input=$(abspath $(SHORT_EDGES_DIR))/$$case.gds -rd top_cell=cases \
	        -rd report=$(abspath $(SHORT_EDGES_DIR))/$$case.lyrdb > $(SHORT_EDGES_DIR)/$$case.log 2>&1 \
	        || { tail -5 $(SHORT_EDGES_DIR)/$$case.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/short_edges_cases.py judge $(SHORT_EDGES_DIR)
	@# the judge itself, on the two reports swapped, must fail
	mkdir -p $(SHORT_EDGES_DIR)/swapped
	cp $(SHORT_EDGES_DIR)/cases.json $(SHORT_EDGES_DIR)/swapped/
	cp $(SHORT_EDGES_DIR)/good.lyrdb $(SHORT_EDGES_DIR)/swapped/bad.lyrdb
	cp $(SHORT_EDGES_DIR)/bad.lyrdb $(SHORT_EDGES_DIR)/swapped/good.lyrdb
	@if $(PYTHON_EXE) scripts/short_edges_cases.py judge $(SHORT_EDGES_DIR)/swapped > $(SHORT_EDGES_DIR)/swapped.log; then \
	    echo "the judge passed swapped reports"; exit 1; \
	else \
	    tail -1 $(SHORT_EDGES_DIR)/swapped.log; echo "the judge failed swapped reports, as it should"; \
	fi

# The kit's deck on the whole die (sign-off reads a sample of its windows). Rules whose markers
# are counted and not judged are listed, each with its reason, in scripts/drc_full_counted.txt.
# drc-full-fails gives the script a strap crossing whose V7 cut stands out of the M8, and
# passes only if the script fails there on V7.AUX.1.
DRC_FULL_DIR  ?= $(BUILD)/drc_full
DRC_FULL_JOBS ?= 8

.PHONY: drc-full drc-full-fails
drc-full: $(BUILD)/6_final.gds
	rm -rf $(DRC_FULL_DIR)
	$(PYTHON_EXE) scripts/drc_full.py $(BUILD)/6_final.gds $(DESIGN) $(DRC_FULL_DIR) $(DRC_FULL_JOBS) scripts/drc_full_counted.txt
drc-full-fails:
	rm -rf $(DRC_FULL_DIR)_fails && mkdir -p $(DRC_FULL_DIR)_fails
	$(PYTHON_EXE) scripts/drc_full.py case $(DRC_FULL_DIR)_fails/case.gds
	@if $(PYTHON_EXE) scripts/drc_full.py $(DRC_FULL_DIR)_fails/case.gds case $(DRC_FULL_DIR)_fails/run 1 \
	        scripts/drc_full_counted.txt > $(DRC_FULL_DIR)_fails/run.log 2>&1; then \
	    echo "drc_full passed a V7 cut outside its M8"; exit 1; \
	elif grep "FAIL V7.AUX.1" $(DRC_FULL_DIR)_fails/run.log; then \
	    echo "drc_full failed on the bad input, as it should"; \
	else \
	    tail -5 $(DRC_FULL_DIR)_fails/run.log; echo "drc_full failed without naming V7.AUX.1"; exit 1; \
	fi
