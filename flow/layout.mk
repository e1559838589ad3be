# Floorplan, scan and placement of the slice and the top
# Included after tools/tools.mk, which defines PNR and OPENROAD

LAYOUT_DIR ?= build/layout
SLICE_LAYOUT := $(LAYOUT_DIR)/lqp_slice
TOP_LAYOUT := $(LAYOUT_DIR)/lqp_top
SLICE_NETLIST ?= build/synth/lqp_slice/lqp_slice.v
TOP_NETLIST ?= build/synth/lqp_top/lqp_top.v
SLICE_SDC ?= flow/constraints/lqp_slice.sdc
TOP_SDC ?= flow/constraints/lqp_top.sdc
COMMON_SCRIPTS := flow/platform.tcl flow/pins.tcl $(wildcard flow/scan/*.tcl) rtl/lqp_pkg.sv
SLICE_LATE_SCRIPTS := $(addprefix flow/slice/,cts.tcl route.tcl eco.tcl finish.tcl views.tcl)
SLICE_SCRIPTS := $(COMMON_SCRIPTS) $(filter-out $(SLICE_LATE_SCRIPTS),$(wildcard flow/slice/*.tcl)) flow/pdn/slice.tcl
TOP_LATE_STAGES := $(addprefix flow/top/,cts.tcl route.tcl eco.tcl finish.tcl)
TOP_SCRIPTS := $(COMMON_SCRIPTS) flow/slice/settings.tcl $(filter-out $(TOP_LATE_STAGES),$(wildcard flow/top/*.tcl)) flow/pdn/top.tcl
PICTURES := doc/pictures

slice_env = LQP_RESULTS=$(SLICE_LAYOUT) LQP_NETLIST=$(SLICE_NETLIST) LQP_SDC=$(SLICE_SDC)
top_env = LQP_RESULTS=$(TOP_LAYOUT) LQP_NETLIST=$(TOP_NETLIST) LQP_SDC=$(TOP_SDC) LQP_SLICE_VIEWS=$(SLICE_LAYOUT)
check_slice = LQP_LEVEL=slice LQP_DEF=$(SLICE_LAYOUT)/2_place.def
check_top = LQP_LEVEL=top LQP_DEF=$(TOP_LAYOUT)/2_place.def LQP_SLICE_LEF=$(SLICE_LAYOUT)/lqp_slice.lef

# Runs one layout step and shows the end of its log if it fails
define layout_step
	@mkdir -p $(@D)
	$(1) $(PNR) -exit $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

.PHONY: place-slice place-top power-top strip-route-top
.PHONY: cts-slice route-slice eco-slice final-slice views-slice
.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad layout-pictures routed-picture-slice

# Slice: floorplan with scan flops, placement with stitched chains, then the views for the top
$(SLICE_LAYOUT)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SCRIPTS)
	$(call layout_step,$(slice_env),flow/slice/floorplan.tcl,$(SLICE_LAYOUT)/1_floorplan.log)

$(SLICE_LAYOUT)/2_place.odb: $(SLICE_LAYOUT)/1_floorplan.odb
	$(call layout_step,$(slice_env),flow/slice/place.tcl,$(SLICE_LAYOUT)/2_place.log)

# Early views of the placed slice, kept apart from the routed views that the top reads
$(SLICE_LAYOUT)/lqp_slice_placed.lef: $(SLICE_LAYOUT)/2_place.odb
	$(call layout_step,$(slice_env),flow/slice/abstract.tcl,$(SLICE_LAYOUT)/3_abstract.log)

place-slice: $(SLICE_LAYOUT)/lqp_slice_placed.lef

# Slice: clock tree, routing, the last repairs, then fill, GDS and the views at each corner
$(SLICE_LAYOUT)/3_cts.odb: $(SLICE_LAYOUT)/2_place.odb flow/slice/cts.tcl flow/slice/settings.tcl $(SLICE_SDC)
	$(call layout_step,$(slice_env),flow/slice/cts.tcl,$(SLICE_LAYOUT)/3_cts.log)

$(SLICE_LAYOUT)/4_route.odb: $(SLICE_LAYOUT)/3_cts.odb flow/slice/route.tcl
	$(call layout_step,$(slice_env),flow/slice/route.tcl,$(SLICE_LAYOUT)/4_route.log)

$(SLICE_LAYOUT)/5_eco.odb: $(SLICE_LAYOUT)/4_route.odb flow/slice/eco.tcl
	$(call layout_step,$(slice_env),flow/slice/eco.tcl,$(SLICE_LAYOUT)/5_eco.log)

$(SLICE_LAYOUT)/final.gds: $(SLICE_LAYOUT)/5_eco.odb flow/slice/finish.tcl
	$(call layout_step,$(slice_env),flow/slice/finish.tcl,$(SLICE_LAYOUT)/6_finish.log)

$(SLICE_LAYOUT)/final.def $(SLICE_LAYOUT)/final.odb: $(SLICE_LAYOUT)/final.gds ;

# One session a corner, so that no view takes another corner's delays
$(SLICE_LAYOUT)/lqp_slice_fast.lib: $(SLICE_LAYOUT)/final.gds flow/slice/views.tcl
	$(call layout_step,$(slice_env) LQP_CORNER=slow,flow/slice/views.tcl,$(SLICE_LAYOUT)/7_views_slow.log)
	$(call layout_step,$(slice_env) LQP_CORNER=typical,flow/slice/views.tcl,$(SLICE_LAYOUT)/7_views_typical.log)
	$(call layout_step,$(slice_env) LQP_CORNER=fast,flow/slice/views.tcl,$(SLICE_LAYOUT)/7_views_fast.log)

$(SLICE_LAYOUT)/lqp_slice_slow.lib $(SLICE_LAYOUT)/lqp_slice_typical.lib: $(SLICE_LAYOUT)/lqp_slice_fast.lib ;

cts-slice: $(SLICE_LAYOUT)/3_cts.odb
route-slice: $(SLICE_LAYOUT)/4_route.odb
eco-slice: $(SLICE_LAYOUT)/5_eco.odb
final-slice: $(SLICE_LAYOUT)/final.gds
views-slice: $(SLICE_LAYOUT)/lqp_slice_fast.lib

# Top
$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_LAYOUT)/lqp_slice_fast.lib $(TOP_SCRIPTS)
	$(call layout_step,$(top_env),flow/top/floorplan.tcl,$(TOP_LAYOUT)/1_floorplan.log)

$(TOP_LAYOUT)/1_power.log: $(TOP_LAYOUT)/1_floorplan.odb
	$(call layout_step,$(top_env),flow/top/power.tcl,$(TOP_LAYOUT)/1_power.log.new)
	mv $(TOP_LAYOUT)/1_power.log.new $@

$(TOP_LAYOUT)/2_place.odb: $(TOP_LAYOUT)/1_floorplan.odb
	$(call layout_step,$(top_env),flow/top/place.tcl,$(TOP_LAYOUT)/2_place.log)

$(TOP_LAYOUT)/3_groute.odb: $(TOP_LAYOUT)/2_place.odb
	$(call layout_step,$(top_env),flow/top/route_strip.tcl,$(TOP_LAYOUT)/3_groute.log)

place-top: $(TOP_LAYOUT)/2_place.odb
power-top: $(TOP_LAYOUT)/1_power.log

# The grid analysis must fail on a grid with no M6-to-M7 vias over u_slice1
BAD_GRID := $(TOP_LAYOUT)/bad_grid
.PHONY: power-top-bad
power-top-bad: $(TOP_LAYOUT)/1_floorplan.odb
	mkdir -p $(BAD_GRID)
	LQP_GOOD_ODB=$(TOP_LAYOUT)/1_floorplan.odb LQP_BAD_ODB=$(BAD_GRID)/1_floorplan.odb LQP_BAD_SLICE=u_slice1 \
	  $(PNR) -exit flow/checks/drop_stacks.tcl > $(BAD_GRID)/drop_stacks.log 2>&1
	if $(top_env) LQP_RESULTS=$(BAD_GRID) $(PNR) -exit flow/top/power.tcl > $(BAD_GRID)/power.log 2>&1; then \
	  echo "the grid analysis passed a grid without stacks over u_slice1"; exit 1; fi
	grep -E "PSM-0069|groups over" $(BAD_GRID)/power.log
strip-route-top: $(TOP_LAYOUT)/3_groute.odb

# Floorplan and scan targets of the placed levels
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE_LAYOUT)/2_place.odb
	$(check_slice) $(OPENROAD) -exit flow/checks/check_layout.tcl

check-floorplan-top: $(TOP_LAYOUT)/2_place.odb
	$(check_top) $(OPENROAD) -exit flow/checks/check_layout.tcl

# The check must fail on a slice with one map SRAM facing the die edge
check-floorplan-bad: $(SLICE_LAYOUT)/2_place.odb
	LQP_DEF=$(SLICE_LAYOUT)/2_place.def LQP_BAD_DEF=$(SLICE_LAYOUT)/flipped.def \
	  $(OPENROAD) -exit flow/checks/flip_macro.tcl > $(SLICE_LAYOUT)/flipped.log 2>&1
	if LQP_LEVEL=slice LQP_DEF=$(SLICE_LAYOUT)/flipped.def $(OPENROAD) -exit flow/checks/check_layout.tcl \
	  > $(SLICE_LAYOUT)/flipped_check.log 2>&1; then echo "the check passed a flipped SRAM"; exit 1; fi
	grep "FAIL  map-sram-orientation" $(SLICE_LAYOUT)/flipped_check.log

# Pictures for the documents
layout-pictures: $(SLICE_LAYOUT)/2_place.odb $(TOP_LAYOUT)/2_place.odb
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen LQP_DEF=$(SLICE_LAYOUT)/2_place.def LQP_PICTURE=$(PICTURES)/slice_placed.png \
	  $(OPENROAD) -exit flow/pictures.tcl
	QT_QPA_PLATFORM=offscreen LQP_DEF=$(SLICE_LAYOUT)/1_floorplan.def LQP_SHOW_GRID=1 \
	  LQP_PICTURE=$(PICTURES)/slice_grid.png $(OPENROAD) -exit flow/pictures.tcl
	QT_QPA_PLATFORM=offscreen LQP_DEF=$(TOP_LAYOUT)/2_place.def LQP_EXTRA_LEF=$(SLICE_LAYOUT)/lqp_slice.lef \
	  LQP_AREA="0 110 120 175" LQP_PICTURE=$(PICTURES)/top_placed_northwest.png $(OPENROAD) -exit flow/pictures.tcl
	QT_QPA_PLATFORM=offscreen LQP_DEF=$(TOP_LAYOUT)/1_floorplan.def LQP_EXTRA_LEF=$(SLICE_LAYOUT)/lqp_slice.lef \
	  LQP_SHOW_GRID=1 LQP_PICTURE=$(PICTURES)/top_grid.png $(OPENROAD) -exit flow/pictures.tcl

# Picture of the routed slice
routed-picture-slice: $(SLICE_LAYOUT)/final.gds
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen LQP_DEF=$(SLICE_LAYOUT)/final.def LQP_PICTURE=$(SLICE_LAYOUT)/routed.png \
	  $(OPENROAD) -exit flow/pictures.tcl
	convert $(SLICE_LAYOUT)/routed.png -colors 32 PNG8:$(PICTURES)/slice_routed.png

-include flow/top.mk
