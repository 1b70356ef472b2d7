# FUNCTIONAL ECO ON A RELEASED LAYOUT
# Release 1.1's RTL, bench, cases and constraints stay as released, and its flow builds the base database in
# $(BUILD). A functional change is a list of patches in eco/, applied to a copy of the sources in $(ECO_SRC); the
# patched model then writes the copy's cases again. The ECO stage works on its base's final database in $(ECO_FLOW).
# The defaults give release 1.2, on release 1.1's database. Release 1.3 runs these rules in a sub-make with its own
# folder, all patches up to its own, and release 1.2's folders as its base (ECO13_MAKE in the Makefile).
ECO ?= build/eco
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO)/flow
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/design.patch
ECO_BASE_SOURCES := $(sort $(wildcard rtl/* tb/*.sv tb/models/* model/*.py) design.json $(shell find tests/cases -type f 2>/dev/null))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CONFIG := signoff/bm3d_ht_eco.toml
ECO_BASE_FLOW ?= $(BUILD)
ECO_BASE_SRC ?=
ECO_BASE_RTL := $(addprefix $(if $(ECO_BASE_SRC),$(ECO_BASE_SRC)/),$(RTL_FILES))

.PHONY: eco-source eco-synth eco-function

# SOURCES
$(ECO)/source.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_BASE_SOURCES),)

$(ECO_SRC)/design.json: $(ECO)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) model/check_model.py
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py
	diff -rq tests/cases $(ECO_SRC)/tests/cases > $(ECO)/changed_cases.txt || true
	@echo "cases that the patched model changed or added:"; cat $(ECO)/changed_cases.txt

eco-source: $(ECO_SRC)/design.json

# FUNCTION
# The patched design's bench in the eco configuration, as CI runs it
eco-function: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(CHECKS)/$(notdir $(ECO))_function

# SYNTHESIS of the patched RTL, with release 1.1's script and settings
$(ECO_FLOW)/synth.stamp: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL_FILES) $(wildcard $(ECO_SRC)/rtl/*.svh) $(SCRIPTS)/synth.tcl,$(ABC_DELAY) $(SYNTH_LIBS) $(SEQ_LIB))

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/synth.stamp | $(SS_LIBS)
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -c $(SCRIPTS)/synth.tcl > $(ECO_FLOW)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(ECO_FLOW)/logs/1_synth.log; exit 1; }
	@grep -A3 "Chip area" $(ECO_FLOW)/reports/synth_stat.txt | head -4

eco-synth: $(ECO_FLOW)/1_synth.v

# CHANGED CONES
# The base's and the patched RTL's netlists before technology mapping, compared register by register
ECO_LIBERTY := $(SS_LIBS) $(MACRO_LIBS)
# Start of the names of the cells and nets that an ECO brings in, one for each ECO on a database
ECO_PREFIX ?= eco

$(ECO_FLOW)/reference_base.stamp: FORCE
	$(call stamp,$(ECO_BASE_RTL) $(wildcard $(if $(ECO_BASE_SRC),$(ECO_BASE_SRC)/)rtl/*.svh) $(SCRIPTS)/eco_reference.tcl,$(CELL_LIBS))

$(ECO_FLOW)/reference_base.v: $(ECO_FLOW)/reference_base.stamp | $(SS_LIBS)
	@mkdir -p $(ECO_FLOW)/logs
	RTL_FILES="$(ECO_BASE_RTL)" OUTPUT=$@ $(YOSYS) -c $(SCRIPTS)/eco_reference.tcl > $(ECO_FLOW)/logs/reference_base.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/reference_base.log; exit 1; }

$(ECO_FLOW)/reference_eco.stamp: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL_FILES) $(wildcard $(ECO_SRC)/rtl/*.svh) $(SCRIPTS)/eco_reference.tcl,$(CELL_LIBS))

$(ECO_FLOW)/reference_eco.v: $(ECO_FLOW)/reference_eco.stamp | $(SS_LIBS)
	@mkdir -p $(ECO_FLOW)/logs
	RTL_FILES="$(ECO_RTL_FILES)" OUTPUT=$@ $(YOSYS) -c $(SCRIPTS)/eco_reference.tcl > $(ECO_FLOW)/logs/reference_eco.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/reference_eco.log; exit 1; }

$(ECO_FLOW)/cones.stamp: $(ECO_FLOW)/reference_base.v $(ECO_FLOW)/reference_eco.v $(ECO_FLOW)/1_synth.v FORCE
	$(call stamp,$(ECO_FLOW)/reference_base.v $(ECO_FLOW)/reference_eco.v $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/array_shapes.txt $(SCRIPTS)/eco_cones.py,$(ECO_LIBERTY) $(ECO_PREFIX))

$(ECO_FLOW)/eco_patch.txt: $(ECO_FLOW)/cones.stamp
	@mkdir -p $(ECO_FLOW)/reports
	$(PYTHON) $(SCRIPTS)/eco_cones.py $(ECO_FLOW)/reference_base.v $(ECO_FLOW)/reference_eco.v $(ECO_FLOW)/1_synth.v $@ \
	  --array-shapes $(ECO_FLOW)/array_shapes.txt --liberty $(ECO_LIBERTY) --report $(ECO_FLOW)/reports/eco_cones.txt \
	  --prefix $(ECO_PREFIX)

# PATCH, PLACEMENT AND GLOBAL ROUTES on the base's final database
# Spare clusters of SPARE_MASTERS (gates of the kinds that the patch used, tied low) lie on a grid of at most SPARE_PITCH um, so that every register is within
# SPARE_LIMIT um of one; the floorplan check holds SPARE_DISTANCE, which leaves 1 um for registers placed later.
SPARE_PITCH ?= 24
ECO_FLOP_MASTER ?= SDFHx3_ASAP7_75t_L
SPARE_LIMIT ?= 24
SPARE_DISTANCE ?= 25
# No spare flop: with its clock pin tied, OpenSTA's check_setup counts it as an unclocked register (86 of them on a
# trial on r27's database), and on a leaf of the tree it would change the released clock nets.
SPARE_MASTERS ?= NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L \
  XOR2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L BUFx2_ASAP7_75t_L

$(ECO_FLOW)/patch.stamp: $(ECO_BASE_FLOW)/7_final.odb $(ECO_FLOW)/eco_patch.txt FORCE
	$(call stamp,$(ECO_BASE_FLOW)/7_final.odb $(ECO_FLOW)/eco_patch.txt $(STAGE_COMMON) $(SDC_FUNC) $(SCRIPTS)/eco_patch.tcl $(SCRIPTS)/spare_cells.tcl,$(SPARE_PITCH) $(SPARE_LIMIT) $(SPARE_MASTERS) $(ECO_FLOP_MASTER))

$(ECO_FLOW)/8_patch.odb: $(ECO_FLOW)/patch.stamp
	@mkdir -p $(ECO_FLOW)/logs
	BUILD=$(ECO_FLOW) BASE_DATABASE=$(ECO_BASE_FLOW)/7_final.odb PATCH=$(ECO_FLOW)/eco_patch.txt OUTPUT=$@ NUM_THREADS=$(ECO_THREADS) \
	  SPARE_PITCH=$(SPARE_PITCH) SPARE_LIMIT=$(SPARE_LIMIT) SPARE_MASTERS="$(SPARE_MASTERS)" ECO_FLOP_MASTER=$(ECO_FLOP_MASTER) \
	  $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/eco_patch.tcl 2>&1 | tee $(ECO_FLOW)/logs/8_patch.log

# DETAILED ROUTE of the touched nets, and the base's finish (threshold voltage swaps, fill) on the result
$(ECO_FLOW)/patch_route.stamp: $(ECO_FLOW)/8_patch.odb FORCE
	$(call stamp,$(STAGE_COMMON) $(ECO_FLOW)/8_patch.odb $(SDC_FUNC) $(SCRIPTS)/eco_patch_route.tcl $(SCRIPTS)/rcx.tcl $(ECO_ACCESS_PINS),)

# A run that stops with DRT-1231 is repeated with the pins that it names, up to ECO_ROUTE_ROUNDS runs. The runs start
# from the pins at which run r28's routes stopped (flow/eco_access_pins.txt), each of which cost a run of 20 minutes.
ECO_ROUTE_ROUNDS ?= 4
ECO_ACCESS_PINS := flow/eco_access_pins.txt
$(ECO_FLOW)/7_eco.odb: $(ECO_FLOW)/patch_route.stamp $(ECO_ACCESS_PINS)
	@rm -f $@; cp $(ECO_ACCESS_PINS) $(ECO_FLOW)/reports/eco_access_pins.txt
	@for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
	  log=$(ECO_FLOW)/logs/8_patch_route_$$round.log; \
	  BUILD=$(ECO_FLOW) CORNERS="ss ff" NUM_THREADS=$(ROUTE_THREADS) ACCESS_PINS=$(ECO_FLOW)/reports/eco_access_pins.txt \
	    $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/eco_patch_route.tcl > $$log 2>&1; \
	  grep -v WARNING $$log | tail -5; \
	  test -s $@ && exit 0; \
	  grep -q "DRT-1231" $$log || { echo "eco route failed: see $$log"; exit 1; }; \
	  sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log >> $(ECO_FLOW)/reports/eco_access_pins.txt; \
	  echo "round $$round: DRT-1231 at $$(wc -l < $(ECO_FLOW)/reports/eco_access_pins.txt) pins so far"; \
	done; echo "eco route: still DRT-1231 after $(ECO_ROUTE_ROUNDS) runs"; exit 1

$(ECO_FLOW)/finish.stamp: $(ECO_FLOW)/7_eco.odb FORCE
	$(call stamp,$(STAGE_COMMON) $(ECO_FLOW)/7_eco.odb $(ECO_FLOW)/7_eco.spef $(SDC_FUNC) $(SCRIPTS)/finish.tcl $(SCRIPTS)/vt_swap.tcl $(SCRIPTS)/port_registers.tcl,$(VT_SWAP_MARGIN) $(VT_HOLD_MARGIN) $(PORT_HOLD_EXTRA) $(PORT_SETUP_EXTRA) $(VT_SLEW_MARGIN) $(ECO_HOLD_MARGIN) $(TT_LIBS))

$(ECO_FLOW)/7_final.odb: $(ECO_FLOW)/finish.stamp | $(TT_LIBS)
	BUILD=$(ECO_FLOW) CORNERS="ss tt ff" NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit \
	  $(SCRIPTS)/finish.tcl 2>&1 | tee $(ECO_FLOW)/logs/8_final.log

eco-final: $(ECO_FLOW)/7_final.odb

# GDS AND HAND-OFF VIEWS of release 1.2, by the base's rules with BUILD at the ECO's folder. The ECO's databases are
# marked as made there (make -o), so that the sub-make never rebuilds them by the base's stages.
ECO_KEEP = -o $(ECO_FLOW)/7_final.odb -o $(ECO_FLOW)/7_eco.odb
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_FLOW) $(ECO_KEEP)

# The ECO's folder takes the base's seven-layer technology LEF, which the GDS stream and the checks read there.
$(ECO_FLOW)/tech.lef: $(TECH_LEF)
	cp $< $@

.PHONY: eco-final eco-gds eco-views
eco-gds: $(ECO_FLOW)/7_final.odb $(ECO_FLOW)/tech.lef
	+$(ECO_MAKE) gds

eco-views: $(ECO_FLOW)/7_final.odb $(ECO_FLOW)/tech.lef
	+$(ECO_MAKE) views

# CLOCK FIGURES of the ECO's routes; the tree stage is release 1.1's, in $(BUILD).
$(ECO_FLOW)/reports/clock_eco.done: $(ECO_FLOW)/7_eco.odb | $(TT_LIBS)
	cp $(BUILD)/reports/clock_cts_ss.txt $(BUILD)/reports/clock_cts_tt.txt $(BUILD)/reports/clock_cts_ff.txt $(ECO_FLOW)/reports/
	$(call clock_targets,$(ECO_FLOW)/7_eco.odb,$(ECO_FLOW)/7_eco.spef,eco,$(ECO_FLOW))
	@touch $@

# FROZEN LIST
# What the ECO removed from its base and the flops that it added, for sign-off's [frozen] check. The list is
# committed as ECO_FROZEN, and make fails where a build gives another one.
ECO_FROZEN := signoff/bm3d_ht_eco_frozen.toml

$(ECO_FLOW)/frozen.toml: $(ECO_FLOW)/7_final.odb $(SCRIPTS)/eco_frozen.py
	$(PYTHON) $(SCRIPTS)/eco_frozen.py $(ECO_BASE_FLOW)/7_final.def $(ECO_FLOW)/7_final.def $@

.PHONY: eco-frozen
eco-frozen: $(ECO_FLOW)/frozen.toml
	@cmp -s $< $(ECO_FROZEN) || { diff $(ECO_FROZEN) $< | head -20; \
	  echo "the ECO's list for [frozen] differs from $(ECO_FROZEN)"; exit 1; }
	@echo "the ECO's list for [frozen] equals $(ECO_FROZEN)"

# SIGN-OFF of the ECO's layout by signoff-build (Makefile) in the ECO's folder
.PHONY: eco-signoff
eco-signoff: $(ECO_FLOW)/7_final.odb $(ECO_FLOW)/tech.lef eco-frozen $(ECO_FLOW)/reports/clock_eco.done
	+$(ECO_MAKE) signoff-build SIGNOFF_CONFIG=$(ECO_CONFIG) \
	  SIGNOFF_REPORT=build/signoff/$(basename $(notdir $(ECO_CONFIG)))/report.json \
	  SPARE_DISTANCE_UM=$(SPARE_DISTANCE) KEEP="$(ECO_KEEP)"
