# Sign-off report for the hand-off, and the floorplan picture of the README

# The run is named as its record names it, for example REPORT_RUN=signoff-7. The report is
# written from the reports as they stand, so run it after make signoff and signoff --release.
REPORT_RUN    ?=
REPORT_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)
REPORT_OUT    ?= doc/signoff_report.rst
REPORT_FLAGS  ?=
SIGNOFF_JSON  ?= build/signoff/$(DESIGN)/report.json

SIGNOFF_REPORT = python3 scripts/signoff_report.py --measure $(MEASURE_DIR) --handoff $(HANDOFF_DIR) \
                 --power $(BUILD)/power --signoff-json $(SIGNOFF_JSON) --config $(SIGNOFF_CONFIG)

.PHONY: signoff-report signoff-report-fails floorplan-picture

signoff-report:
	@test -n "$(REPORT_RUN)" || { echo "name the run: make signoff-report REPORT_RUN=NAME"; exit 1; }
	$(SIGNOFF_REPORT) --run "$(REPORT_RUN)" --commit $(REPORT_COMMIT) $(REPORT_FLAGS) --out $(REPORT_OUT)

# The measurement reports copied twice, once without cells.rpt and once with a figure line
# damaged. Passes only when the script refuses both and names the file and the line.
REPORT_FAILS_DIR = $(BUILD)/report_fails
signoff-report-fails:
	@rm -rf $(REPORT_FAILS_DIR)
	@mkdir -p $(REPORT_FAILS_DIR)/removed $(REPORT_FAILS_DIR)/damaged
	@cp $(MEASURE_DIR)/*.rpt $(MEASURE_DIR)/settings.stamp $(REPORT_FAILS_DIR)/removed/
	@cp $(MEASURE_DIR)/*.rpt $(MEASURE_DIR)/settings.stamp $(REPORT_FAILS_DIR)/damaged/
	@rm $(REPORT_FAILS_DIR)/removed/cells.rpt
	@sed -i 's/^\(figure clk_skew_flops ss \)[0-9.]*/\1sixty/' $(REPORT_FAILS_DIR)/damaged/clock_ss.rpt
	@grep -q "^figure clk_skew_flops ss sixty " $(REPORT_FAILS_DIR)/damaged/clock_ss.rpt
	@for input in removed damaged; do \
	    if $(SIGNOFF_REPORT) --measure $(REPORT_FAILS_DIR)/$$input --run "$$input input" --commit $(REPORT_COMMIT) \
	        $(REPORT_FLAGS) --out $(REPORT_FAILS_DIR)/$$input.rst > $(REPORT_FAILS_DIR)/$$input.log 2>&1; then \
	        echo "signoff_report.py wrote a report from the $$input input"; exit 1; \
	    fi; \
	done
	@grep "removed/cells.rpt: missing file" $(REPORT_FAILS_DIR)/removed.log
	@grep "damaged/clock_ss.rpt: line [0-9]*: cannot parse 'figure clk_skew_flops ss sixty" $(REPORT_FAILS_DIR)/damaged.log
	@echo "signoff_report.py refused both inputs as it should"

# Cells and macros of the final DEF, without wires
FLOORPLAN_DEF ?= $(BUILD)/6_final.def
floorplan-picture:
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FLOORPLAN_DEF) --rtl rtl --out runs/clb_floorplan.png
