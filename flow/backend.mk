# ============================================================================
# backend.mk    Clock tree, routing, ECO, finishing and hand-off views
# ============================================================================

# The detailed router's result depends on its thread count, so the count is
# fixed here rather than taken from the machine.
export ROUTE_THREADS := 8

# Setup slack (ps) of the clock groups below which a global route is not
# worth a detailed route.
export GRT_SETUP_FLOOR := -50

BACKEND := flow/stage_report.tcl
VIEWS   := $(BUILD)/views

# The two settings above are stamped like files, so that the routing stages
# run again when they change.
ROUTE_SETTINGS := $(STAMPS)/route_settings.txt
$(ROUTE_SETTINGS): FORCE | $(STAMPS)
	@echo "ROUTE_THREADS=$(ROUTE_THREADS) GRT_SETUP_FLOOR=$(GRT_SETUP_FLOOR)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: cts route eco finish gds views backend

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

$(eval $(call stage,4_1_feedthrough,flow/feedthrough.tcl,$(BUILD)/3_place.odb,$(SDC) $(BACKEND)))
$(eval $(call stage,4_cts,flow/cts.tcl,$(BUILD)/4_1_feedthrough.odb,$(SDC) $(BACKEND) flow/clock_leaves.tcl))

cts: $(BUILD)/4_cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(eval $(call stage,5_1_grt,flow/global_route.tcl,$(BUILD)/4_cts.odb,$(SDC) $(BACKEND) $(ROUTE_SETTINGS)))
$(eval $(call stage,5_route,flow/detail_route.tcl,$(BUILD)/5_1_grt.odb,$(SDC) $(BACKEND) $(ROUTE_SETTINGS)))

route: $(BUILD)/5_route.odb

# ----------------------------------------------------------------------------
# ECO and finishing
# ----------------------------------------------------------------------------

# The ECO works on the routed block before fill, so that new cells find
# free sites, and its result is what the final database and GDS are made of.
$(eval $(call stage,6_1_eco,flow/eco.tcl,$(BUILD)/5_route.odb,$(SDC) $(BACKEND) $(ROUTE_SETTINGS)))
$(eval $(call stage,6_final,flow/finish.tcl,$(BUILD)/6_1_eco.odb,$(SDC) $(BACKEND)))

eco: $(BUILD)/6_1_eco.odb
finish: $(BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The layout picture for the run records is drawn from the streamed GDS.
$(eval $(call stamp,6_final_gds,$(BUILD)/6_final.odb flow/gds.py))
$(BUILD)/6_final.gds: $(STAMPS)/6_final_gds.sha | $(LOGS)
	rm -f $@
	klayout -zz -r flow/gds.py \
	  -rd platform_dir=$(PLATFORM_DIR) \
	  -rd in_def=$(BUILD)/6_final.def \
	  -rd out_gds=$@ \
	  -rd out_png=runs/$(VARIANT)_layout.png 2>&1 | tee $(LOGS)/6_final_gds.log

gds: $(BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Liberty and SPEF are written one corner a session, because with several
# corners loaded every model takes the slow corner's clock to output. Each
# corner gets a late view and an early one, whose output arcs come from a
# second session at the kit's minimum pin capacitances.
VIEW_CORNERS := SS TT FF
EARLY_LIB    := $(BUILD)/early_lib
KIT_LIBS      = $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach vt,$(ASAP7_USE_VT), \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*)))

$(eval $(call stamp,views,$(BUILD)/6_final.odb flow/views.tcl flow/common.tcl flow/config.mk $(SDC) \
	flow/clock_arc.py flow/early_liberty.py flow/early_view.py))
$(VIEWS)/$(DESIGN_NAME)_SS.lib: $(STAMPS)/views.sha $(BUILD)/6_final.gds | $(LOGS)
	rm -rf $(VIEWS) $(EARLY_LIB) && mkdir -p $(VIEWS) $(EARLY_LIB)
	for lib in $(foreach corner,$(VIEW_CORNERS),$(call KIT_LIBS,$(corner))); do \
	  python3 flow/early_liberty.py $$lib $(EARLY_LIB)/$$(basename $$lib .gz) >/dev/null || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  INPUT=$(BUILD)/6_final.odb OUTPUT=$(VIEWS) VIEW_CORNER=$$corner \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log || exit 1; \
	  INPUT=$(BUILD)/6_final.odb OUTPUT=$(VIEWS) VIEW_CORNER=$$corner VIEW_EARLY_LIB_DIR=$(EARLY_LIB) \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$${corner}_early.log || exit 1; \
	  for lib in $(VIEWS)/$(DESIGN_NAME)_$$corner.lib $(VIEWS)/$(DESIGN_NAME)_$${corner}_early_session.lib; do \
	    python3 flow/clock_arc.py $$lib s_hclk n_hclk || exit 1; \
	  done; \
	  python3 flow/early_view.py $(VIEWS)/$(DESIGN_NAME)_$$corner.lib \
	    $(VIEWS)/$(DESIGN_NAME)_$${corner}_early_session.lib $(VIEWS)/$(DESIGN_NAME)_$${corner}_early.lib || exit 1; \
	  rm $(VIEWS)/$(DESIGN_NAME)_$${corner}_early_session.lib; \
	done
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN_NAME).v
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN_NAME).gds

# The pin order, by query on the final database
$(eval $(call stamp,view_pins,$(BUILD)/6_final.odb flow/pin_order.tcl))
$(VIEWS)/$(DESIGN_NAME)_pins.rpt: $(STAMPS)/view_pins.sha $(VIEWS)/$(DESIGN_NAME)_SS.lib | $(LOGS)
	INPUT=$(BUILD)/6_final.odb OUTPUT=$@ $(OPENROAD) flow/pin_order.tcl 2>&1 | tee $(LOGS)/view_pins.log

# The SDC of each mode, read on the extracted final block and written out
VIEW_MODES := func shift
$(eval $(call stamp,view_sdc,$(BUILD)/6_final.odb flow/mode_sdc.tcl $(SDC)))
$(VIEWS)/$(DESIGN_NAME)_func.sdc: $(STAMPS)/view_sdc.sha $(VIEWS)/$(DESIGN_NAME)_SS.lib | $(LOGS)
	for mode in $(VIEW_MODES); do \
	  INPUT=$(BUILD)/6_final.odb SPEF=$(VIEWS)/$(DESIGN_NAME)_SS.spef SDC_FILE=$(CURDIR)/constraints/$(VARIANT)_$$mode.sdc \
	    OUTPUT=$(VIEWS)/$(DESIGN_NAME)_$$mode.sdc $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(LOGS)/view_sdc_$$mode.log || exit 1; \
	done

# The IR report of each rail on the sustained workload at the grade's
# period, with its drop maps for the run records. The run is named in the
# report. The SRAM power that the specification adds to the fake macros'
# Liberty scales with the clock: 4.0 and 3.0 mW at 1.0 GHz, 4.4 and 3.3 mW
# at 1.1 GHz.
IR_MACRO_ADDED_      = fakeram_256x64 4.0e-3 fakeregfile_128x64 3.0e-3
IR_MACRO_ADDED_1100  = fakeram_256x64 4.4e-3 fakeregfile_128x64 3.3e-3
IR_PERIOD_NS_        = 1.0
IR_PERIOD_NS_1100    = 0.909
RUN_NAME ?= commit $(shell git rev-parse --short HEAD 2>/dev/null)
IR_INPUTS := flow/ir_report.tcl flow/ir_map.py flow/klayout_view.py flow/workload_activity.sh scripts/gate_models.sh tb/pangani_wpc_tb.sv \
	model/wpc_ref_model.sv macros/fakeram_256x64.v macros/fakeregfile_128x64.v tests/xcheck/icg_model.v
$(eval $(call stamp,view_ir,$(BUILD)/6_final.odb $(IR_INPUTS)))
$(VIEWS)/$(DESIGN_NAME)_ir.rpt: $(STAMPS)/view_ir.sha $(VIEWS)/$(DESIGN_NAME)_func.sdc | $(LOGS)
	ODB=$(BUILD)/6_final.odb IR_WORK=$(BUILD)/ir THREADS=$(THREADS) PERIOD_NS=$(IR_PERIOD_NS_$(GRADE)) \
	  flow/workload_activity.sh 2>&1 | tee $(LOGS)/view_ir_activity.log
	ODB=$(BUILD)/6_final.odb IR_WORK=$(BUILD)/ir SPEF=$(VIEWS)/$(DESIGN_NAME)_TT.spef \
	  SDC=$(VIEWS)/$(DESIGN_NAME)_func.sdc OUTPUT=$(VIEWS) PICTURES=runs PICTURE_STEM=$(VARIANT) RUN_NAME="$(RUN_NAME)" THREADS=$(THREADS) \
	  MACRO_ADDED="$(IR_MACRO_ADDED_$(GRADE))" \
	  openroad -exit -no_init -no_splash -threads 1 flow/ir_report.tcl 2>&1 | tee $(LOGS)/view_ir.log

# The manifest names every view with its corner or mode.
VIEW_FILES := $(DESIGN_NAME)_SS.lib $(DESIGN_NAME)_pins.rpt $(DESIGN_NAME)_func.sdc $(DESIGN_NAME)_ir.rpt
$(VIEWS)/MANIFEST: $(addprefix $(VIEWS)/,$(VIEW_FILES)) flow/view_manifest.sh
	flow/view_manifest.sh $(VIEWS) > $@

views: $(VIEWS)/MANIFEST

backend: gds views
