include flow/Makefile
include flow/eco.mk

SIGNOFF_CONFIG := signoff/bm3d_ht.toml
# Jobs of the full sign-off run (r11 ran it at 14)
SIGNOFF_JOBS ?= 14
# Mode of make signoff's sign-off run: --record writes the run's figures to runs/signoff.csv; --release applies the
# release bars instead and compares the figures with that file (from a clone beside the project folder, so that lock is
# judged too).
SIGNOFF_MODE ?= --record
CHECKS := build/checks

.PHONY: ci function coverage xcheck cases model-check early signoff signoff-1.2 signoff-base signoff-build own-checks \
  base-digest own-checks-layout own-checks-verdict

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
# make signoff signs off release 1.3, the configuration that ships: from a clean checkout it builds release 1.1's base
# by 1.1's stages, compares the base's GDS with run r27's, applies release 1.2's ECO to it and release 1.3's ECO to
# 1.2's database (flow/eco.mk), and runs signoff-build on 1.3's folder. make signoff-1.2 and make signoff-base sign
# off release 1.2 and the base as they were released.
# signoff-build: from a clean checkout, the flow to GDS, then the command's full run with the views and the own checks
# that need no sign-off figure beside it (its output goes to SIGNOFF_LOG and is shown when it ends), then the power
# breakdown and the checks that compare with sign-off. Every part runs even when an earlier one fails, and the target
# fails if any did. With the default SIGNOFF_MODE the run is added to runs/signoff.csv, which is committed with the run's
# record. The power breakdown by group uses sign-off's parasitics and workload activity. The last line is the own
# checks' verdict. SIGNOFF_REPORT is the report of the run that SIGNOFF_CONFIG names.
SIGNOFF_REPORT ?= build/signoff/bm3d_ht/report.json
SIGNOFF_FOLDER = $(patsubst %/,%,$(dir $(SIGNOFF_REPORT)))
SIGNOFF_LOG = $(SIGNOFF_FOLDER).log
OWN_VERDICT = $(BUILD)/reports/own_checks.txt
OWN_STATUS = $(BUILD)/reports/own_status.txt

signoff-build: $(BUILD)/7_final.odb gds
	@status=0; \
	rm -f $(OWN_VERDICT) $(SIGNOFF_LOG); \
	mkdir -p $(dir $(SIGNOFF_FOLDER)); \
	echo "sign-off started in the background, output in $(SIGNOFF_LOG)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) > $(SIGNOFF_LOG) 2>&1 & signoff_job=$$!; \
	$(MAKE) --no-print-directory $(KEEP) views || status=1; \
	$(MAKE) --no-print-directory $(KEEP) own-checks-layout || status=1; \
	wait $$signoff_job || status=1; \
	cat $(SIGNOFF_LOG); \
	$(MAKE) --no-print-directory $(KEEP) power-breakdown SPEF=$(SIGNOFF_FOLDER)/parasitics/TT.spef \
	  ACTIVITY=$(SIGNOFF_FOLDER)/activity/activity.tcl \
	  SIGNOFF_POWER=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(SIGNOFF_REPORT) 2>/dev/null) || status=1; \
	$(MAKE) --no-print-directory $(KEEP) own-checks-verdict || status=1; \
	echo "sign-off: $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_REPORT) 2>/dev/null || echo no verdict) in $(SIGNOFF_REPORT)"; \
	tail -n 1 $(OWN_VERDICT) 2>/dev/null | grep '^OWN CHECKS ' || { echo "OWN CHECKS FAIL: no verdict in $(OWN_VERDICT)"; status=1; }; \
	exit $$status

# Sub-makes of signoff-build and own-checks pass KEEP on, which holds a build's databases as made (make -o).
KEEP ?=

signoff-base: signoff-build

# The base's GDS against run r27's digest (runs/r27_digests.txt, written by sha256sum from r27's build)
base-digest: gds
	cd $(BUILD) && sha256sum -c $(CURDIR)/runs/r27_digests.txt

signoff: $(BUILD)/7_final.odb base-digest $(ECO_FLOW)/7_final.odb $(ECO_SRC)/design.json
	+$(ECO13_MAKE) eco-signoff

signoff-1.2: $(BUILD)/7_final.odb base-digest
	+$(MAKE) --no-print-directory eco-signoff

# RELEASE 1.3
# The reset handshakes' change, as an ECO on release 1.2's database: the eco.mk rules in build/eco13, with every patch
# up to 1.3's applied to the frozen sources, and release 1.2's sources and database as the base.
ECO13_PATCHES := eco/1.3/rtl.patch eco/1.3/bench.patch eco/1.3/design.patch
ECO13_MAKE = $(MAKE) --no-print-directory ECO=build/eco13 ECO_PATCHES="$(ECO_PATCHES) $(ECO13_PATCHES)" \
  ECO_BASE_FLOW=$(ECO_FLOW) ECO_BASE_SRC=$(ECO_SRC) ECO_CONFIG=signoff/bm3d_ht_eco13.toml \
  ECO_FROZEN=signoff/bm3d_ht_eco13_frozen.toml ECO_PREFIX=eco13

.PHONY: eco13-source eco13-function eco13-synth eco13-final eco13-gds eco13-views eco13-frozen
eco13-source eco13-function eco13-synth:
	+$(ECO13_MAKE) $(patsubst eco13-%,eco-%,$@)

eco13-final eco13-gds eco13-views eco13-frozen: $(ECO_FLOW)/7_final.odb $(ECO_SRC)/design.json
	+$(ECO13_MAKE) $(patsubst eco13-%,eco-%,$@)

# Each own check runs even when an earlier one fails. A missed item that signoff/pending lists under its key (a key
# without a colon) is open; own_checks.py gives the verdict. own-checks-layout runs the checks of the layout and the
# netlist and writes their exit status to OWN_STATUS. own-checks-verdict compares the hand-off SDCs' read-backs with
# SIGNOFF_REPORT, so it runs after sign-off, and gives the verdict over both parts.
own-checks: own-checks-layout
	+$(MAKE) --no-print-directory $(KEEP) own-checks-verdict

own-checks-layout: $(BUILD)/7_final.odb gds
	@mkdir -p $(BUILD)/reports; \
	rm -f $(OWN_STATUS) $(BUILD)/reports/clock_targets_check.txt; \
	DATABASE=$(BUILD)/7_final.odb TECH_LEF=$(TECH_LEF) REQUIRE_CHAINS=1 $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_final.txt; \
	floorplan=$$?; \
	$(MAKE) --no-print-directory $(KEEP) check-gds; \
	gds=$$?; \
	$(MAKE) --no-print-directory $(KEEP) check-clock; \
	$(MAKE) --no-print-directory $(KEEP) scan-sim; \
	scan=$$?; \
	$(MAKE) --no-print-directory $(KEEP) scan-sim-4state; \
	scan_4state=$$?; \
	echo "final_floorplan=$$floorplan gds_layers=$$gds scan_shift=$$scan scan_shift_4state=$$scan_4state" > $(OWN_STATUS)

# A missing status file leaves each of its checks without a status, which fails.
own-checks-verdict:
	@mkdir -p $(BUILD)/reports; \
	rm -f $(BUILD)/reports/sdc_readback_check.txt; \
	$(PYTHON) $(SCRIPTS)/check_readback.py $(BUILD)/reports $(SIGNOFF_REPORT) --views $(VIEWS) --database $(BUILD)/7_final.odb \
	  2>&1 | tee $(BUILD)/reports/sdc_readback_check.txt; \
	$(PYTHON) $(SCRIPTS)/own_checks.py signoff/pending \
	  --status $$(cat $(OWN_STATUS) 2>/dev/null || echo final_floorplan= gds_layers= scan_shift= scan_shift_4state=) \
	  --items $(BUILD)/reports/clock_targets_check.txt $(BUILD)/reports/sdc_readback_check.txt 2>&1 | tee $(OWN_VERDICT)

# CONTINUOUS INTEGRATION
ci: model-check cases function eco-function eco13-function xcheck ci-flow early
