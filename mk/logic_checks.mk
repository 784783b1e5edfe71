# Scan shift and four-state reset simulations, outside sign-off

LOGIC_CHECKS ?= $(BUILD)/checks
SCAN_DB      ?= $(BUILD)/6_final.odb
SCAN_REPORT  ?= $(BUILD)/scan_chains.rpt

.PHONY: scan-sim scan-sim-fails reset-x reset-x-fails

# The database and report are read as they stand and never rebuilt from here.
# SCAN_DB=$(BUILD)/3_3_place.odb checks the placed block, which has the same chains.
scan-sim:
	@scripts/scan_sim.sh $(SCAN_DB) $(SCAN_REPORT) $(LOGIC_CHECKS)/scan

scan-sim-fails:
	@scripts/scan_sim_fails.sh $(SCAN_DB) $(SCAN_REPORT) $(LOGIC_CHECKS)/scan_fails

reset-x:
	@scripts/reset_x.sh $(LOGIC_CHECKS)/reset_x

reset-x-fails:
	@mkdir -p $(LOGIC_CHECKS)
	@scripts/reset_x_fails.sh $(LOGIC_CHECKS)/reset_x_fails
