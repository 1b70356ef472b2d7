# SCAN SHIFT SIMULATION
NETLIST ?= $(BUILD)/7_final.v
SCAN_THREADS ?= 4

.PHONY: scan-sim

# The final stage writes the netlist beside its database.
$(BUILD)/7_final.v: $(BUILD)/7_final.odb ;

scan-sim: $(NETLIST)
	@mkdir -p $(BUILD)/reports
	$(PYTHON) $(SCRIPTS)/scan_shift.py $(NETLIST) --work $(BUILD)/scan_sim --threads $(SCAN_THREADS) | tee $(BUILD)/reports/scan_shift.txt
