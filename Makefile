include flow/Makefile

SIGNOFF_CONFIG := signoff/bm3d_ht.toml
# Jobs of the full sign-off run (r11 ran it at 14)
SIGNOFF_JOBS ?= 14
# Mode of make signoff's sign-off run: --record writes the run's figures to runs/signoff.csv; --release applies the
# release bars instead and compares the figures with that file (from a clone beside the project folder, so that lock is
# judged too).
SIGNOFF_MODE ?= --record
CHECKS := build/checks

.PHONY: ci function coverage xcheck cases model-check early signoff own-checks

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CHECKS)/function

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(CHECKS)/coverage

xcheck:
	tests/xcheck/run_xcheck.sh $(CHECKS)/xcheck

model-check:
	$(PYTHON) model/check_model.py

# The committed cases must equal what the model writes from them today.
cases:
	$(PYTHON) model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# EARLY SIGN-OFF
early: $(BUILD)/4_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(CHECKS)/early

# FULL SIGN-OFF
# From a clean checkout: the flow to GDS and the views, the command's full run, then the project's own checks.
# Every part runs even when an earlier one fails, and the target fails if any did. With the default SIGNOFF_MODE the run
# is added to runs/signoff.csv, which is committed with the run's record. The power breakdown by group follows sign-off, on its
# parasitics and workload activity.
signoff: $(BUILD)/7_final.odb gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) || status=1; \
	$(MAKE) --no-print-directory power-breakdown SIGNOFF_POWER=$$(python3 -c 'import json; print(json.load(open("build/signoff/bm3d_ht/report.json"))["figures"]["power_mw"])' 2>/dev/null) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks: $(BUILD)/7_final.odb gds
	@status=0; \
	DATABASE=$(BUILD)/7_final.odb TECH_LEF=$(TECH_LEF) REQUIRE_CHAINS=1 $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_final.txt || status=1; \
	$(MAKE) --no-print-directory check-gds || status=1; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory scan-sim-4state || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: model-check cases function xcheck ci-flow early
