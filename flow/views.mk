VIEWS := $(BUILD)/views
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEW_SESSION = NUM_THREADS=$(ROUTE_THREADS) VIEWS=$(VIEWS) $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/views.tcl
SPEF_VIEWS := $(foreach corner,ss tt ff,$(VIEWS)/bm3d_ht_$(corner).spef)

.PHONY: gds views check-gds check-views check-abstract strap-share view-figures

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
	$(call stamp,$(BUILD)/7_final.odb $(SCRIPTS)/views.tcl $(SCRIPTS)/libraries.tcl $(SCRIPTS)/rcx.tcl $(SDC_FUNC) $(SDC_SHIFT),$(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(MACRO_LIBS))

$(VIEWS)/bm3d_ht.gds: $(BUILD)/7_final.gds
	@mkdir -p $(VIEWS)
	$(PYTHON_EXE) $(SCRIPTS)/check_gds_layers.py $<
	cp $< $@

$(VIEWS)/bm3d_ht.lef: $(BUILD)/views.stamp
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW=lef OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_lef.log

$(VIEWS)/bm3d_ht.v: $(BUILD)/views.stamp
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW=netlist OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_netlist.log

$(SPEF_VIEWS) &: $(BUILD)/views.stamp
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEW=spef OUTPUT="$(SPEF_VIEWS)" $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_spef.log

# One corner per session
$(VIEWS)/bm3d_ht_ss.lib: $(BUILD)/views.stamp $(VIEWS)/bm3d_ht_ss.spef | $(SS_LIBS)
	VIEW=liberty CORNERS=ss SDC=$(SDC_FUNC) OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_liberty_ss.log

$(VIEWS)/bm3d_ht_tt.lib: $(BUILD)/views.stamp $(VIEWS)/bm3d_ht_tt.spef | $(TT_LIBS)
	VIEW=liberty CORNERS=tt SDC=$(SDC_FUNC) OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_liberty_tt.log

$(VIEWS)/bm3d_ht_ff.lib: $(BUILD)/views.stamp $(VIEWS)/bm3d_ht_ff.spef | $(FF_LIBS)
	VIEW=liberty CORNERS=ff SDC=$(SDC_FUNC) OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_liberty_ff.log

# The mean clock arrival is measured at SS, TT and FF in one session and stated in the SDC beside its reference registers.
$(VIEWS)/bm3d_ht_func.sdc: $(BUILD)/views.stamp $(SPEF_VIEWS) | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	VIEW=sdc CORNERS="ss tt ff" SDC=$(SDC_FUNC) OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_sdc_func.log

$(VIEWS)/bm3d_ht_shift.sdc: $(BUILD)/views.stamp $(SPEF_VIEWS) | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	VIEW=sdc CORNERS="ss tt ff" SDC=$(SDC_SHIFT) OUTPUT=$@ $(VIEW_SESSION) 2>&1 | tee $(BUILD)/logs/8_views_sdc_shift.log

# CHECKS OF THE VIEWS
$(BUILD)/reports/lef_check.txt: $(VIEWS)/bm3d_ht.lef $(BUILD)/7_final.def $(SCRIPTS)/check_lef.py
	@mkdir -p $(BUILD)/reports
	$(PYTHON_EXE) $(SCRIPTS)/check_lef.py $< --def $(BUILD)/7_final.def --technology $(TECH_LEF) 2>&1 | tee $@.new
	mv $@.new $@

# The hand-off SDC is read back with the hand-off netlist and SPEF in a session that never sources /opt/signoff/sdc.tcl.
$(BUILD)/reports/sdc_%_readback.txt: $(VIEWS)/bm3d_ht_%.sdc $(VIEWS)/bm3d_ht.v $(SPEF_VIEWS) $(SCRIPTS)/check_sdc.tcl | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	@mkdir -p $(BUILD)/reports
	MODE=$* SDC=$< NETLIST=$(VIEWS)/bm3d_ht.v SPEF_DIR=$(VIEWS) NUM_THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/check_sdc.tcl 2>&1 | tee $@.new
	mv $@.new $@

check-views: $(BUILD)/reports/lef_check.txt $(BUILD)/reports/sdc_func_readback.txt $(BUILD)/reports/sdc_shift_readback.txt

# The abstract placed as a macro in a small floorplan of its own, with the kit's cells
check-abstract: $(VIEWS)/bm3d_ht.lef $(VIEWS)/bm3d_ht_tt.lib | $(TT_LIBS)
	@mkdir -p $(BUILD)/reports $(BUILD)/abstract
	ABSTRACT=$< BLOCK_LIBERTY=$(VIEWS)/bm3d_ht_tt.lib WORK=$(BUILD)/abstract NUM_THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/place_abstract.tcl 2>&1 | tee $(BUILD)/reports/abstract_placement.txt

# STRAP SHARE
$(VIEWS)/bm3d_ht_strap_share.txt: $(BUILD)/views.stamp $(SCRIPTS)/strap_share.tcl
	@mkdir -p $(VIEWS)
	DATABASE=$(BUILD)/7_final.odb $(OPENROAD) -no_init -no_splash -exit $(SCRIPTS)/strap_share.tcl 2>&1 | tee $@.new
	mv $@.new $@

strap-share: $(VIEWS)/bm3d_ht_strap_share.txt

views: $(addprefix $(VIEWS)/bm3d_ht,.gds .lef _ss.lib _tt.lib _ff.lib .v _func.sdc _shift.sdc _strap_share.txt) $(SPEF_VIEWS) check-views

# The integration notes' tables of the views (clock insertion, port arcs, SDC read-back, strap share)
view-figures: views
	$(PYTHON_EXE) $(SCRIPTS)/view_figures.py $(BUILD)
