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
.PHONY: layout-final-top check-frozen-final-top signoff-final signoff-final-slice signoff-final-top own-checks-final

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

# The base floorplan is read and never rebuilt here, so its hash stands in for it. Only a
# missing one is made first, which a clean checkout needs.
$(FINAL_LAYOUT)/base.sha: FORCE | $(BASE_SLICE_LAYOUT)/1_floorplan.odb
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
	for name in macros pins; do grep -E "^FAIL  $$name " $(FROZEN_BAD)/compare.log || { echo "$$name did not fail"; exit 1; }; done

# Final top: an ECO on the base top's routed database with the final slice's views
FINAL_TOP_LAYOUT := build/layout_final/lqp_top
BASE_TOP_LAYOUT ?= build/layout/lqp_top
final_top_env = LQP_RESULTS=$(FINAL_TOP_LAYOUT) LQP_SDC=$(TOP_SDC) LQP_SLICE_VIEWS=$(FINAL_LAYOUT)

$(FINAL_TOP_LAYOUT)/base.sha: FORCE | $(BASE_TOP_LAYOUT)/5_eco.odb
	@test -f $(BASE_TOP_LAYOUT)/5_eco.odb || { echo "$(BASE_TOP_LAYOUT)/5_eco.odb is missing"; exit 1; }
	$(call content_stamp,$(BASE_TOP_LAYOUT)/5_eco.odb $(BASE_TOP_LAYOUT)/5_eco.spef,)

$(FINAL_TOP_LAYOUT)/5_eco.odb: $(FINAL_TOP_LAYOUT)/base.sha $(FINAL_LAYOUT)/lqp_slice_fast.lib flow/top/eco.tcl \
  $(TOP_LATE_SCRIPTS) $(TOP_SDC)
	$(call layout_step,$(final_top_env) LQP_ECO_START=$(BASE_TOP_LAYOUT)/5_eco,flow/top/eco.tcl,$(FINAL_TOP_LAYOUT)/5_eco.log)
	cp $(BASE_TOP_LAYOUT)/scan_chains.txt $(FINAL_TOP_LAYOUT)/scan_chains.txt

$(FINAL_TOP_LAYOUT)/final.gds: $(FINAL_TOP_LAYOUT)/5_eco.odb flow/top/finish.tcl $(FINAL_LAYOUT)/final.gds
	$(call layout_step,$(final_top_env),flow/top/finish.tcl,$(FINAL_TOP_LAYOUT)/6_finish.log)

$(FINAL_TOP_LAYOUT)/final.def $(FINAL_TOP_LAYOUT)/final.odb: $(FINAL_TOP_LAYOUT)/final.gds ;

layout-final-top: $(FINAL_TOP_LAYOUT)/final.gds

# Outline, pins, grid and the slices' and SRAMs' placement of the final top against the base's
check-frozen-final-top:
	$(PYTHON) flow/final/compare_frozen.py $(BASE_TOP_LAYOUT)/final.def $(FINAL_TOP_LAYOUT)/final.def

# Sign-off of the final revision, the slice first because the top reads its views and power
signoff-final: signoff-final-top

signoff-final-slice: $(FINAL_NETLIST) $(FINAL_LAYOUT)/final.def $(FINAL_LAYOUT)/lqp_slice_fast.lib
	signoff run signoff/lqp_slice-final.toml $(SIGNOFF_FLAGS)

signoff-final-top: signoff-final-slice $(TOP_NETLIST) $(FINAL_TOP_LAYOUT)/final.def
	$(TOP_SIGNOFF_LOCK) signoff run signoff/lqp_top-final.toml $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) own-checks-final || status=1; \
	exit $$status

# The project's own checks of the final revision, on its layout folders and sign-off reports
FINAL_CHECK_VARS = LAYOUT_DIR=build/layout_final SLICE_NETLIST=$(FINAL_NETLIST) \
  SLICE_SIGNOFF_REPORT=build/signoff/lqp_slice-final/report.json TOP_SIGNOFF_REPORT=build/signoff/lqp_top-final/report.json \
  TARGETS_DIR=build/targets_final SCAN_SHIFT_DIR=build/scan_shift_final RESET_X_BUILD=build/reset_x_final

own-checks-final:
	@status=0; \
	for target in check-frozen-final check-frozen-final-top check-final-slice; do \
	  $(MAKE) $$target || { echo "FAIL  $$target"; status=1; }; \
	done; \
	$(MAKE) $(FINAL_CHECK_VARS) own-checks || status=1; \
	exit $$status

# Hand-off views of the final revision, in a folder of their own
.PHONY: handoff-final handoff-both
handoff-final:
	$(MAKE) handoff HANDOFF_NAME=final HANDOFF_SLICE_LAYOUT=$(FINAL_LAYOUT) HANDOFF_TOP_LAYOUT=$(FINAL_TOP_LAYOUT)

handoff-both:
	$(MAKE) handoff
	$(MAKE) handoff-final
