# Final revision of the slice, as an ECO on the base revision's floorplan
# Included after flow/layout.mk, whose layout_step and SLICE_SCRIPTS it uses

FINAL_DIR := build/final
FINAL_SRC := $(FINAL_DIR)/src
FINAL_PATCHES = $(sort $(wildcard eco/final/*.patch))
FINAL_SYNTH := build/synth_final/lqp_slice
FINAL_NETLIST := $(FINAL_SYNTH)/lqp_slice.v
FINAL_LAYOUT := build/layout_final/lqp_slice
FINAL_CHECKS := $(FINAL_LAYOUT)/checks
BASE_SLICE_LAYOUT ?= build/layout/lqp_slice
NETLIST_UPDATE ?= tools/eco_netlist.tcl

final_env = LQP_RESULTS=$(FINAL_LAYOUT) LQP_NETLIST=$(FINAL_NETLIST) LQP_SDC=$(SLICE_SDC) \
  LQP_BASE_FLOORPLAN=$(BASE_SLICE_LAYOUT)/1_floorplan.odb LQP_NETLIST_UPDATE=$(NETLIST_UPDATE)

.PHONY: final-src synth-final-slice floorplan-final-slice place-final-slice layout-final-slice
.PHONY: eq-place-final-slice check-final-slice check-frozen-final check-frozen-final-bad

# Patched copy of the tracked tree
$(FINAL_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(shell git ls-files) $(FINAL_PATCHES),$(FINAL_PATCHES))

$(FINAL_DIR)/applied: $(FINAL_DIR)/inputs.sha
	@rm -f $@
	@test -n "$(FINAL_PATCHES)" || { echo "no patch in eco/final"; exit 1; }
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	git ls-files -z | tar --null -cf - -T - | tar -xf - -C $(FINAL_SRC)
	@for patch in $(FINAL_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SRC) < $$patch || exit 1; \
	done
	touch $@

final-src: $(FINAL_DIR)/applied

# Synthesis by the copy's own rule, which rebuilds only when its inputs change
$(FINAL_NETLIST): $(FINAL_DIR)/applied FORCE
	+$(MAKE) --no-print-directory -C $(FINAL_SRC) SLICE_SYNTH=$(abspath $(FINAL_SYNTH)) $(abspath $(FINAL_NETLIST))

synth-final-slice: $(FINAL_NETLIST)
	@cat $(FINAL_SYNTH)/counts.txt

# The base floorplan is read and never rebuilt here, so its hash stands in for it
$(FINAL_LAYOUT)/base.sha: FORCE
	@test -f $(BASE_SLICE_LAYOUT)/1_floorplan.odb || { echo "$(BASE_SLICE_LAYOUT)/1_floorplan.odb is missing"; exit 1; }
	$(call content_stamp,$(BASE_SLICE_LAYOUT)/1_floorplan.odb,)

# Layout stages: the base floorplan with the final netlist, then the base's own stage scripts
$(FINAL_LAYOUT)/1_floorplan.odb: $(FINAL_NETLIST) $(FINAL_LAYOUT)/base.sha $(SLICE_SDC) $(SLICE_SCRIPTS) \
  flow/final/slice_floorplan.tcl $(NETLIST_UPDATE)
	$(call layout_step,$(final_env),flow/final/slice_floorplan.tcl,$(FINAL_LAYOUT)/1_floorplan.log)

$(FINAL_LAYOUT)/2_place.odb: $(FINAL_LAYOUT)/1_floorplan.odb
	$(call layout_step,$(final_env),flow/slice/place.tcl,$(FINAL_LAYOUT)/2_place.log)

$(FINAL_LAYOUT)/3_cts.odb: $(FINAL_LAYOUT)/2_place.odb flow/slice/cts.tcl flow/slice/settings.tcl $(SLICE_SDC)
	$(call layout_step,$(final_env),flow/slice/cts.tcl,$(FINAL_LAYOUT)/3_cts.log)

$(FINAL_LAYOUT)/4_route.odb: $(FINAL_LAYOUT)/3_cts.odb flow/slice/route.tcl
	$(call layout_step,$(final_env),flow/slice/route.tcl,$(FINAL_LAYOUT)/4_route.log)

$(FINAL_LAYOUT)/5_eco.odb: $(FINAL_LAYOUT)/4_route.odb flow/slice/eco.tcl
	$(call layout_step,$(final_env),flow/slice/eco.tcl,$(FINAL_LAYOUT)/5_eco.log)

$(FINAL_LAYOUT)/final.gds: $(FINAL_LAYOUT)/5_eco.odb flow/slice/finish.tcl
	$(call layout_step,$(final_env),flow/slice/finish.tcl,$(FINAL_LAYOUT)/6_finish.log)

$(FINAL_LAYOUT)/final.def $(FINAL_LAYOUT)/final.odb: $(FINAL_LAYOUT)/final.gds ;

$(FINAL_LAYOUT)/lqp_slice_fast.lib: $(FINAL_LAYOUT)/final.gds flow/slice/views.tcl
	$(call layout_step,$(final_env) LQP_CORNER=slow,flow/slice/views.tcl,$(FINAL_LAYOUT)/7_views_slow.log)
	$(call layout_step,$(final_env) LQP_CORNER=typical,flow/slice/views.tcl,$(FINAL_LAYOUT)/7_views_typical.log)
	$(call layout_step,$(final_env) LQP_CORNER=fast,flow/slice/views.tcl,$(FINAL_LAYOUT)/7_views_fast.log)

$(FINAL_LAYOUT)/lqp_slice_slow.lib $(FINAL_LAYOUT)/lqp_slice_typical.lib: $(FINAL_LAYOUT)/lqp_slice_fast.lib ;

floorplan-final-slice: $(FINAL_LAYOUT)/1_floorplan.odb
place-final-slice: $(FINAL_LAYOUT)/2_place.odb
layout-final-slice: $(FINAL_LAYOUT)/lqp_slice_fast.lib

# Equivalence of the placed final slice, with its stitched chains, with the final RTL
eq-place-final-slice:
	$(call prove_equal,$(FINAL_LAYOUT)/2_place.v,$(FINAL_SYNTH),$(FINAL_CHECKS)/equiv_place,1)

# Floorplan, scan and threshold check of the routed final slice
check-final-slice:
	@mkdir -p $(FINAL_CHECKS)
	LQP_STAGE=routed LQP_LEVEL=slice LQP_DEF=$(FINAL_LAYOUT)/final.def $(OPENROAD) -exit flow/checks/check_layout.tcl \
	  > $(FINAL_CHECKS)/check_layout.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(FINAL_CHECKS)/check_layout.log; exit $$status

# Outline, pins, grid and SRAMs of the routed final slice against the base's
check-frozen-final:
	$(PYTHON) flow/final/compare_frozen.py $(BASE_SLICE_LAYOUT)/final.def $(FINAL_LAYOUT)/final.def

# The comparison must fail on a copy with one map SRAM and one pin moved
FROZEN_BAD := $(FINAL_CHECKS)/frozen_bad
check-frozen-final-bad:
	mkdir -p $(FROZEN_BAD)
	awk '$$3 == "fakeram7_64x256" && !moved { $$7 += 1080; moved = 1 } \
	  /^    - cfg_flush \+ NET/ { pin = 1 } pin && /FIXED|PLACED/ { $$4 += 960; pin = 0 } { print }' \
	  $(FINAL_LAYOUT)/final.def > $(FROZEN_BAD)/final.def
	if $(PYTHON) flow/final/compare_frozen.py $(BASE_SLICE_LAYOUT)/final.def $(FROZEN_BAD)/final.def > $(FROZEN_BAD)/compare.log 2>&1; then \
	  echo "the comparison passed a moved SRAM and pin"; exit 1; fi
	for name in srams pins; do grep -E "^FAIL  $$name " $(FROZEN_BAD)/compare.log || { echo "$$name did not fail"; exit 1; }; done
