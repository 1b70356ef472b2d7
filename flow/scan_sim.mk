# SCAN SHIFT SIMULATION
NETLIST ?= $(BUILD)/7_final.v
SCAN_THREADS ?= 4

SCAN_WORK_4STATE ?= $(BUILD)/scan_sim_4state
SCAN_REPORT_4STATE ?= $(BUILD)/reports/scan_shift_4state.txt

.PHONY: scan-sim scan-sim-4state

# The final stage writes the netlist beside its database.
$(BUILD)/7_final.v: $(BUILD)/7_final.odb ;

scan-sim: $(NETLIST)
	@mkdir -p $(BUILD)/reports
	$(PYTHON) $(SCRIPTS)/scan_shift.py $(NETLIST) --work $(BUILD)/scan_sim --threads $(SCAN_THREADS) | tee $(BUILD)/reports/scan_shift.txt

# Icarus keeps X, so a flop that the pattern does not flush, or a scan path through an unknown
# value, shows as X at scan_out and fails the run. It runs on one core, about 18 minutes on
# run r11's netlist.
scan-sim-4state: $(NETLIST)
	@mkdir -p $(SCAN_WORK_4STATE) $(dir $(SCAN_REPORT_4STATE))
	$(PYTHON) $(SCRIPTS)/scan_shift.py $(NETLIST) --simulator icarus --work $(SCAN_WORK_4STATE) | tee $(SCAN_REPORT_4STATE)
