# Ludwigite-QP build, from RTL to sign-off of the slice and the top

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk

BUILD := build
OPEN_WARPS ?=

# Sources
PACKAGE_RTL := rtl/lqp_pkg.sv $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL := $(PACKAGE_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk tools/cell_counts.py

# Results that the layout scripts and sign-off read
SLICE_SYNTH := $(BUILD)/synth/lqp_slice
TOP_SYNTH := $(BUILD)/synth/lqp_top
SLICE_NETLIST := $(SLICE_SYNTH)/lqp_slice.v
TOP_NETLIST := $(TOP_SYNTH)/lqp_top.v
SLICE_SDC := flow/constraints/lqp_slice.sdc
TOP_SDC := flow/constraints/lqp_top.sdc

# Layout stages, defined by the layout scripts when they are present
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
else
place-slice place-top check-floorplan check-floorplan-slice:
	@echo "flow/layout.mk is missing, so there is no layout stage to run"; exit 1
endif
# Own checks of the routed levels: flat timing, targets, scan shift and four-state reset
include flow/checks/checks.mk flow/checks/targets.mk tests/scan_shift.mk tests/reset_x.mk
# Hand-off views of a revision
include flow/handoff.mk
# The final revision, built from the base revision's databases and the patches in eco/final
include flow/final.mk
# Revision notes of both revisions from their sign-off runs
include flow/notes.mk
SLICE_LAYOUT ?= $(BUILD)/layout/lqp_slice
TOP_LAYOUT ?= $(BUILD)/layout/lqp_top
SLICE_PLACED_NETLIST ?= $(SLICE_LAYOUT)/2_place.v
SLICE_PLACED_DEF ?= $(SLICE_LAYOUT)/2_place.def
SLICE_VIEW ?= $(SLICE_LAYOUT)/lqp_slice_slow.lib
export SLICE_LIB := $(SLICE_VIEW)

# A stage reruns when the hash of its inputs changes. The stamp file keeps its old date
# while the hash stays, so make compares contents and not the dates of the sources.
define content_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
$(SLICE_SYNTH)/inputs.sha: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPTS),OPEN_WARPS=$(OPEN_WARPS))

$(SLICE_NETLIST): $(SLICE_SYNTH)/inputs.sha
	$(call synthesize,lqp_slice,$(SLICE_SYNTH))

# The top is synthesized against the routed slice's slow view, so the slice is built first
$(TOP_SYNTH)/inputs.sha: FORCE $(SLICE_VIEW)
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPTS) $(SLICE_VIEW),OPEN_WARPS=$(OPEN_WARPS))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha
	$(call synthesize,lqp_top,$(TOP_SYNTH))

.PHONY: synth-slice synth-top
synth-slice: $(SLICE_NETLIST)
	@cat $(SLICE_SYNTH)/counts.txt

synth-top: $(TOP_NETLIST)
	@cat $(TOP_SYNTH)/counts.txt

# Slice size at each open-warp count, for choosing OPEN_WARPS
.PHONY: size-slice
size-slice:
	for warps in 1 2 3; do \
	  $(MAKE) --no-print-directory SLICE_SYNTH=$(BUILD)/synth/open_warps_$$warps OPEN_WARPS=$$warps \
	    $(BUILD)/synth/open_warps_$$warps/lqp_slice.v || exit 1; \
	  echo "OPEN_WARPS=$$warps"; cat $(BUILD)/synth/open_warps_$$warps/counts.txt; \
	done

# Equivalence of the synthesized slice with its RTL
$(BUILD)/equiv/synth/verdict: $(SLICE_NETLIST)
	@mkdir -p $(dir $@)
	$(call prove_equal,$(SLICE_NETLIST),$(SLICE_SYNTH),$(BUILD)/equiv/synth,0) > $@.new
	mv $@.new $@

.PHONY: eq-slice
eq-slice: $(BUILD)/equiv/synth/verdict
	@cat $<

# Equivalence of the placed slice, with its stitched chains, with the RTL (after place-slice)
.PHONY: eq-place-slice
eq-place-slice:
	$(call prove_equal,$(SLICE_PLACED_NETLIST),$(SLICE_SYNTH),$(BUILD)/equiv/place,1)

# The slice through placement, without the views for the top
.PHONY: placed-slice
placed-slice: $(SLICE_LAYOUT)/2_place.odb

# Every supply pin of the placed slice on its net, and each supply net in one piece
.PHONY: check-supply-slice
check-supply-slice:
	LQP_ODB=$(SLICE_LAYOUT)/2_place.odb $(PNR) -exit .ci/supply.tcl

# Testbench
.PHONY: bench sim-bench bench-setup-bad lock
bench:
	signoff run signoff/lqp_top.toml --only design,bench --out $(BUILD)/signoff_ci/top_bench

sim-bench:
	$(call simulate_bench,$(BUILD)/sim)

# The parts' set-up checks, each seen to fail on a copy of the testbench with a bad stimulus
bench-setup-bad:
	tests/run_setup_bad.sh

lock:
	signoff lock

# Constraints and taps before routing
SLICE_EARLY ?= $(SLICE_NETLIST)
TOP_EARLY ?= $(TOP_NETLIST)

.PHONY: early early-slice early-top early-placed-slice
early: early-slice early-top

early-slice: $(SLICE_EARLY)
	signoff run signoff/lqp_slice.toml --early $(SLICE_EARLY) --out $(BUILD)/signoff_ci/slice_early

early-placed-slice:
	signoff run signoff/lqp_slice.toml --early $(SLICE_PLACED_DEF) --out $(BUILD)/signoff_ci/slice_placed_early

# Until the slice has timing views for all three corners, the top's early run takes it as a
# black box with the ports of its RTL.
SLICE_VIEWS := $(foreach corner,slow typical fast,$(SLICE_LAYOUT)/lqp_slice_$(corner).lib)
TOP_EARLY_VIEWS := $(if $(filter 3,$(words $(wildcard $(SLICE_VIEWS)))),,-D slice=$(BUILD)/layout/no_slice_views)

early-top: $(TOP_EARLY)
	signoff run signoff/lqp_top.toml --early $(TOP_EARLY) $(TOP_EARLY_VIEWS) --out $(BUILD)/signoff_ci/top_early

# Sign-off of both levels, the slice first because the top reads its views. The routed
# databases and GDS come from the layout stages. The final revision starts from the base's
# databases, and its sign-off runs even where the base's has failed. With -j 2 the two
# revisions' runs overlap where their inputs allow.
.PHONY: signoff signoff-slice signoff-top
signoff:
	$(MAKE) -k signoff-top signoff-final

# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-slice: $(SLICE_NETLIST) $(SLICE_LAYOUT)/final.def $(SLICE_LAYOUT)/final.gds
	signoff run signoff/lqp_slice.toml $(SIGNOFF_FLAGS)

# The two revisions' top runs take turns on one lock, because side by side their proofs and
# layout checks need more memory than the machine has.
TOP_SIGNOFF_LOCK = flock $(BUILD)/top-signoff.lock

signoff-top: signoff-slice $(TOP_NETLIST) $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.gds
	$(TOP_SIGNOFF_LOCK) signoff run signoff/lqp_top.toml $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The project's own checks of the routed levels, each run even when another fails
.PHONY: own-checks
own-checks:
	@status=0; \
	for target in flat-timing check-targets scan-shift reset-x reset-x-bad; do \
	  $(MAKE) $$target || { echo "FAIL  $$target"; status=1; }; \
	done; \
	exit $$status

.PHONY: check ci all clean help
check:
	bash .ci/checks.sh

ci:
	bash .ci/run

# Every result from the committed files
all: synth-slice eq-slice place-slice eq-place-slice synth-top place-top signoff

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equiv $(BUILD)/signoff_ci $(BUILD)/sim

help:
	@echo "synth-slice synth-top size-slice eq-slice eq-place-slice bench sim-bench bench-setup-bad lock"
	@echo "early place-slice place-top check-floorplan signoff check ci all clean"
