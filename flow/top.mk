# Top: clock tree, routing, the last repairs, then fill and GDS with the routed slice
# Included at the end of flow/layout.mk

TOP_SLICE_VIEWS ?= $(SLICE_LAYOUT)
TOP_LATE_SCRIPTS := flow/platform.tcl flow/slice/settings.tcl flow/top/settings.tcl
top_late_env = LQP_RESULTS=$(TOP_LAYOUT) LQP_SDC=$(TOP_SDC) LQP_SLICE_VIEWS=$(TOP_SLICE_VIEWS)
top_slice_views = $(foreach corner,slow fast,$(TOP_SLICE_VIEWS)/lqp_slice_$(corner).lib)

.PHONY: cts-top route-top eco-top final-top routed-picture-top

$(TOP_LAYOUT)/3_cts.odb: $(TOP_LAYOUT)/2_place.odb flow/top/cts.tcl $(TOP_LATE_SCRIPTS) $(TOP_SDC) $(top_slice_views)
	$(call layout_step,$(top_late_env),flow/top/cts.tcl,$(TOP_LAYOUT)/3_cts.log)

$(TOP_LAYOUT)/4_route.odb: $(TOP_LAYOUT)/3_cts.odb flow/top/route.tcl
	$(call layout_step,$(top_late_env),flow/top/route.tcl,$(TOP_LAYOUT)/4_route.log)

$(TOP_LAYOUT)/5_eco.odb: $(TOP_LAYOUT)/4_route.odb flow/top/eco.tcl
	$(call layout_step,$(top_late_env),flow/top/eco.tcl,$(TOP_LAYOUT)/5_eco.log)

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/5_eco.odb flow/top/finish.tcl $(TOP_SLICE_VIEWS)/final.gds
	$(call layout_step,$(top_late_env),flow/top/finish.tcl,$(TOP_LAYOUT)/6_finish.log)

$(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.odb: $(TOP_LAYOUT)/final.gds ;

cts-top: $(TOP_LAYOUT)/3_cts.odb
route-top: $(TOP_LAYOUT)/4_route.odb
eco-top: $(TOP_LAYOUT)/5_eco.odb
final-top: $(TOP_LAYOUT)/final.gds

# Picture of the routed top
routed-picture-top: $(TOP_LAYOUT)/final.gds
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen LQP_DEF=$(TOP_LAYOUT)/final.def LQP_EXTRA_LEF=$(TOP_SLICE_VIEWS)/lqp_slice.lef \
	  LQP_PICTURE=$(PICTURES)/top_routed.png $(OPENROAD) -exit flow/pictures.tcl

# Bump feed points of the top's sign-off, written into the [power] table of its configuration
.PHONY: bumps-top
bumps-top: $(TOP_LAYOUT)/1_floorplan.odb
	$(PYTHON) flow/pdn/bumps.py $(TOP_LAYOUT)/1_floorplan.def signoff/lqp_top.common.toml

# Pin positions of both routed levels, the record of the base revision's frozen pins
.PHONY: pin-tables
pin-tables: $(SLICE_LAYOUT)/final.def $(TOP_LAYOUT)/final.def
	mkdir -p doc/pins
	$(PYTHON) flow/pin_table.py $(SLICE_LAYOUT)/final.def doc/pins/lqp_slice.csv
	$(PYTHON) flow/pin_table.py $(TOP_LAYOUT)/final.def doc/pins/lqp_top.csv
