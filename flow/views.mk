VIEWS := $(BUILD)/views
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEW_SESSION = NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl

.PHONY: gds views check-gds

# GDS
$(BUILD)/gds.stamp: $(BUILD)/7_final.odb FORCE
	$(call stamp,$(BUILD)/7_final.def $(TECH_LEF) $(SCRIPTS)/stream_gds.py,$(CELL_GDS) $(CELL_LEFS) $(MACRO_LEFS))

$(BUILD)/7_final.gds: $(BUILD)/gds.stamp
	@mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) $(SCRIPTS)/stream_gds.py $(BUILD)/7_final.def $@ --top bm3d_ht --cell-gds $(CELL_GDS) 2>&1 | tee $(BUILD)/logs/7_gds.log

gds: $(BUILD)/7_final.gds

check-gds: $(BUILD)/7_final.gds
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) $(SCRIPTS)/check_gds_layers.py $< 2>&1 | tee $(BUILD)/reports/gds_layers.txt

# HAND-OFF VIEWS
# Every view is written in its own session from the final database.
$(BUILD)/views.stamp: $(BUILD)/7_final.odb FORCE
	$(call stamp,$(BUILD)/7_final.odb $(SCRIPTS)/views.tcl $(SCRIPTS)/libraries.tcl $(SDC_FUNC) $(SDC_SHIFT),$(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS))

$(VIEWS)/bm3d_ht.gds: $(BUILD)/7_final.gds
	@mkdir -p $(VIEWS)
	$(PYTHON_EXE) $(SCRIPTS)/check_gds_layers.py $<
	cp $< $@

$(VIEWS)/bm3d_ht.lef: $(BUILD)/views.stamp
	@mkdir -p $(VIEWS)
	VIEW=lef OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_lef.log

$(VIEWS)/bm3d_ht.v: $(BUILD)/views.stamp
	@mkdir -p $(VIEWS)
	VIEW=netlist OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_netlist.log

$(VIEWS)/bm3d_ht.spef: $(BUILD)/views.stamp
	@mkdir -p $(VIEWS)
	VIEW=spef OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_spef.log

# One corner per session
$(VIEWS)/bm3d_ht_ss.lib: $(BUILD)/views.stamp $(VIEWS)/bm3d_ht.spef | $(SS_LIBS)
	VIEW=liberty CORNER=ss CORNER_LIBS="$(SS_LIBS)" SDC=$(SDC_FUNC) SPEF=$(VIEWS)/bm3d_ht.spef OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_liberty_ss.log

$(VIEWS)/bm3d_ht_ff.lib: $(BUILD)/views.stamp $(VIEWS)/bm3d_ht.spef | $(FF_LIBS)
	VIEW=liberty CORNER=ff CORNER_LIBS="$(FF_LIBS)" SDC=$(SDC_FUNC) SPEF=$(VIEWS)/bm3d_ht.spef OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_liberty_ff.log

$(VIEWS)/bm3d_ht_func.sdc: $(BUILD)/views.stamp $(VIEWS)/bm3d_ht.spef | $(SS_LIBS) $(FF_LIBS)
	VIEW=sdc SDC=$(SDC_FUNC) SPEF=$(VIEWS)/bm3d_ht.spef OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_sdc_func.log

$(VIEWS)/bm3d_ht_shift.sdc: $(BUILD)/views.stamp $(VIEWS)/bm3d_ht.spef | $(SS_LIBS) $(FF_LIBS)
	VIEW=sdc SDC=$(SDC_SHIFT) SPEF=$(VIEWS)/bm3d_ht.spef OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_sdc_shift.log

views: $(addprefix $(VIEWS)/bm3d_ht,.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)
