# Holbaek-TPE: scan chains to the final database and the hand-off views.
# Included by the Makefile, whose stamp and run macros it uses.

VIEWS_DIR ?= build/views
CORNER_SCRIPTS := flow/scripts/corners.tcl

# The final database comes from the ECO stage, whose threshold swaps keep
# every route. ECO=0 takes the filled database as it is.
ECO ?= 1
FINAL_SOURCE := $(if $(filter 1,$(ECO)),5_4_eco,5_3_fill)

.PHONY: stitch cts shift_hold groute droute pin-check fill final eco views routed-image

# scan chains, stitched by placement
$(B)/3_3_scan_stitch.stamp: $(B)/3_2_place.odb FORCE
	$(call stamp,scan,$(B)/3_2_place.odb flow/scripts/open.tcl flow/scripts/scan_stitch.tcl)

$(B)/3_3_scan_stitch.odb: $(B)/3_3_scan_stitch.stamp
	$(call run,$(OPENROAD) flow/scripts/scan_stitch.tcl,3_3_scan_stitch)

stitch: $(B)/3_3_scan_stitch.odb

# clock trees and repair at both corners
$(B)/4_1_cts.stamp: $(B)/3_3_scan_stitch.odb FORCE
	$(call stamp,synthesis|routing,$(B)/3_3_scan_stitch.odb $(CORNER_SCRIPTS) flow/scripts/cts.tcl flow/scripts/clock_balance.tcl $(CONSTRAINTS))

$(B)/4_1_cts.odb: $(B)/4_1_cts.stamp
	$(call run,$(OPENROAD) flow/scripts/cts.tcl,4_1_cts)

cts: $(B)/4_1_cts.odb

# hold repair in scan shift
$(B)/4_2_shift_hold.stamp: $(B)/4_1_cts.odb FORCE
	$(call stamp,synthesis|routing,$(B)/4_1_cts.odb $(CORNER_SCRIPTS) flow/scripts/shift_hold.tcl $(CONSTRAINTS))

$(B)/4_2_shift_hold.odb: $(B)/4_2_shift_hold.stamp
	$(call run,$(OPENROAD) flow/scripts/shift_hold.tcl,4_2_shift_hold)

shift_hold: $(B)/4_2_shift_hold.odb

# global route
$(B)/5_1_global_route.stamp: $(B)/4_2_shift_hold.odb FORCE
	$(call stamp,synthesis|routing,$(B)/4_2_shift_hold.odb $(CORNER_SCRIPTS) flow/scripts/global_route.tcl flow/scripts/port_buffers.tcl flow/scripts/hold_cells.tcl $(CONSTRAINTS))

$(B)/5_1_global_route.odb: $(B)/5_1_global_route.stamp
	$(call run,$(OPENROAD) flow/scripts/global_route.tcl,5_1_global_route)

groute: $(B)/5_1_global_route.odb

# detailed route
$(B)/5_2_detail_route.stamp: $(B)/5_1_global_route.odb FORCE
	$(call stamp,routing|detail,$(B)/5_1_global_route.odb $(CORNER_SCRIPTS) flow/scripts/detail_route.tcl)

$(B)/5_2_detail_route.odb: $(B)/5_2_detail_route.stamp
	$(call run,$(OPENROAD) flow/scripts/detail_route.tcl,5_2_detail_route)

droute: $(B)/5_2_detail_route.odb

# every pin reached by its net's routes
# The check writes only its report, and a miss stops the flow there with the
# routed database kept for a look.
define pin_check
	$(call run,env PIN_CHECK_ODB=$(1) PIN_CHECK_REPORT=$@ $(OPENROAD) flow/scripts/pin_check.tcl,$(basename $(@F)))
endef

$(B)/5_2_pin_check.stamp: $(B)/5_2_detail_route.odb FORCE
	$(call stamp,design,$(B)/5_2_detail_route.odb flow/scripts/pin_check.tcl)

$(B)/reports/5_2_pin_check.rpt: $(B)/5_2_pin_check.stamp
	$(call pin_check,$(B)/5_2_detail_route.odb)

pin-check: $(B)/reports/5_2_pin_check.rpt

# filler cells
$(B)/5_3_fill.stamp: $(B)/5_2_detail_route.odb $(B)/reports/5_2_pin_check.rpt FORCE
	$(call stamp,routing,$(B)/5_2_detail_route.odb $(CORNER_SCRIPTS) flow/scripts/fill.tcl)

$(B)/5_3_fill.odb: $(B)/5_3_fill.stamp
	$(call run,$(OPENROAD) flow/scripts/fill.tcl,5_3_fill)

fill: $(B)/5_3_fill.odb

# ECO on the filled database
$(B)/5_3_fill.spef: $(B)/5_3_fill.odb flow/scripts/extract.tcl
	$(call run,env EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/scripts/extract.tcl,5_3_extract)

$(B)/5_4_eco.stamp: $(B)/5_3_fill.odb $(B)/5_3_fill.spef FORCE
	$(call stamp,synthesis|routing|detail,$(B)/5_3_fill.odb $(B)/5_3_fill.spef $(CORNER_SCRIPTS) flow/scripts/hold_cells.tcl flow/scripts/eco.tcl $(CONSTRAINTS))

$(B)/5_4_eco.odb: $(B)/5_4_eco.stamp
	$(call run,$(OPENROAD) flow/scripts/eco.tcl,5_4_eco)

eco: $(B)/5_4_eco.odb

# the ECO's delay cells are routed again
$(B)/5_4_pin_check.stamp: $(B)/5_4_eco.odb FORCE
	$(call stamp,design,$(B)/5_4_eco.odb flow/scripts/pin_check.tcl)

$(B)/reports/5_4_pin_check.rpt: $(B)/5_4_pin_check.stamp
	$(call pin_check,$(B)/5_4_eco.odb)

# final database, DEF, netlist and GDS
FINAL_CHECK := $(if $(filter 1,$(ECO)),$(B)/reports/5_4_pin_check.rpt)

$(B)/6_final.stamp: $(B)/$(FINAL_SOURCE).odb $(FINAL_CHECK) FORCE
	$(call stamp,routing,$(B)/$(FINAL_SOURCE).odb $(CORNER_SCRIPTS) flow/scripts/final.tcl,$(FINAL_SOURCE))

$(B)/6_final.odb: $(B)/6_final.stamp
	$(call run,env FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) flow/scripts/final.tcl,6_final)

$(B)/6_final.gds $(B)/6_final.v $(B)/6_final.def: $(B)/6_final.odb

final: $(B)/6_final.odb

# picture of the routed GDS
$(B)/images/routed.png: $(B)/6_final.gds flow/scripts/layout_image.py
	@mkdir -p $(@D)
	$(call run,klayout -zz -r flow/scripts/layout_image.py -rd gds=$< -rd png=$@ -rd width=800,routed_image)

routed-image: $(B)/images/routed.png

# hand-off views
# Each timing model and each mode's SDC is written in a session of its own:
# with several corners loaded, a fast model takes the slow clock-to-output.
VIEW_CORNERS := slow typical fast

$(VIEWS_DIR)/tpe_top.gds: $(B)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/tpe_top.v: $(B)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/tpe_top.lef: $(B)/6_final.odb flow/scripts/views.tcl
	@mkdir -p $(@D) $(B)/logs
	$(call run,env VIEW=lef VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/scripts/views.tcl,views_lef)

$(VIEWS_DIR)/tpe_top_%.lib $(VIEWS_DIR)/tpe_top_%.spef: $(B)/6_final.odb flow/scripts/views.tcl flow/scripts/liberty_supplies.tcl $(CONSTRAINTS)
	@mkdir -p $(@D) $(B)/logs
	$(call run,env VIEW=corner VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/scripts/views.tcl,views_$*)

$(VIEWS_DIR)/tpe_top_%.sdc: $(B)/6_final.odb $(VIEWS_DIR)/tpe_top_slow.spef flow/scripts/views.tcl $(CONSTRAINTS)
	@mkdir -p $(@D) $(B)/logs
	$(call run,env VIEW=mode SDC_FILE=flow/constraints/tpe_$*.sdc VIEW_MODE=$* VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/scripts/views.tcl,views_$*)

$(VIEWS_DIR)/tpe_top_pin_order.txt: $(B)/6_final.odb flow/scripts/pin_order.tcl
	@mkdir -p $(@D) $(B)/logs
	$(call run,env VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/scripts/pin_order.tcl,views_pin_order)

# The MBIST figures come from the specification, the mode controls from the constraints.
$(VIEWS_DIR)/tpe_top_test_ports.txt: $(B)/6_final.odb flow/scripts/test_ports.tcl $(CONSTRAINTS) doc/specification.rst
	@mkdir -p $(@D) $(B)/logs
	$(call run,env VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/scripts/test_ports.tcl,views_test_ports)

views: $(VIEWS_DIR)/tpe_top.gds $(VIEWS_DIR)/tpe_top.v $(VIEWS_DIR)/tpe_top.lef \
       $(VIEWS_DIR)/tpe_top_pin_order.txt $(VIEWS_DIR)/tpe_top_test_ports.txt \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tpe_top_$(corner).lib) \
       $(foreach mode,$(MODES),$(VIEWS_DIR)/tpe_top_$(mode).sdc)
