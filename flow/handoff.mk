# Hand-off of both levels to the chip integration, one folder a revision
# Included after tools/tools.mk, which defines PNR, OPENROAD and PYTHON

HANDOFF_ROOT ?= build/handoff
HANDOFF_NAME ?= base
HANDOFF_SLICE_LAYOUT ?= build/layout/lqp_slice
HANDOFF_TOP_LAYOUT ?= build/layout/lqp_top
HANDOFF_SLICE_SDC ?= flow/constraints/lqp_slice.sdc
HANDOFF_TOP_SDC ?= flow/constraints/lqp_top.sdc
HANDOFF_DIR = $(HANDOFF_ROOT)/$(HANDOFF_NAME)
HANDOFF_WORK = $(HANDOFF_ROOT)/$(HANDOFF_NAME)-work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_KIT_LEFS = $(foreach vt,R L SL,$(HANDOFF_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram7_64x256 fakeregfile_128x64 fakeram_256x64,$(HANDOFF_KIT_LEF)/$(ram).lef)

# What the hand-off reads, and what it writes
HANDOFF_INPUTS = $(addprefix $(HANDOFF_SLICE_LAYOUT)/,final.odb final.gds final.v final.spef lqp_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lqp_slice_$(corner).lib)) \
  $(addprefix $(HANDOFF_TOP_LAYOUT)/,final.odb final.gds final.v final.spef)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,lqp_slice.lef $(foreach corner,$(HANDOFF_CORNERS),lqp_slice_$(corner).lib))
HANDOFF_NETLISTS = $(HANDOFF_DIR)/lqp_top.v $(HANDOFF_DIR)/lqp_slice.v
HANDOFF_SDCS = $(foreach level,top slice,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/lqp_$(level)_$(mode).sdc))
HANDOFF_FILES = $(HANDOFF_DIR)/lqp_top.gds $(HANDOFF_DIR)/lqp_slice.gds $(HANDOFF_NETLISTS) $(HANDOFF_VIEWS) \
  $(foreach level,top slice,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lqp_$(level)_$(corner).spef)) \
  $(HANDOFF_SDCS)
HANDOFF_SDC_CHECKS = $(patsubst $(HANDOFF_DIR)/%.sdc,$(HANDOFF_WORK)/%.sdc.check,$(HANDOFF_SDCS))

.PHONY: handoff handoff-inputs handoff-vt-mix handoff-vt-mix-inputs handoff-sdc-bad FORCE
FORCE:

# Inputs
# The hand-off reads the final databases as they stand and names none of them as a
# prerequisite, because flow/layout.mk has rules for the same files and make would start a
# layout run to bring one up to date. Each written file takes this check as an order-only
# prerequisite instead.
define handoff_require
@missing=0; \
for file in $(1); do \
  [ -s $$file ] || { echo "missing $$file: the hand-off reads the final layout and never runs it"; missing=1; }; \
done; \
exit $$missing
endef

handoff-inputs:
	$(call handoff_require,$(HANDOFF_INPUTS))
	@[ ! $(HANDOFF_SLICE_LAYOUT)/final.gds -nt $(HANDOFF_TOP_LAYOUT)/final.gds ] || { \
	  echo "$(HANDOFF_TOP_LAYOUT)/final.gds is older than $(HANDOFF_SLICE_LAYOUT)/final.gds and holds an older slice"; exit 1; }

handoff-vt-mix-inputs:
	$(call handoff_require,$(HANDOFF_SLICE_LAYOUT)/final.def $(HANDOFF_TOP_LAYOUT)/final.def \
	  $(HANDOFF_SLICE_LAYOUT)/lqp_slice.lef $(HANDOFF_KIT_LEFS))

# Every file is written again on each run, so that a hand-off never keeps an older layout's file
define handoff_copy
@mkdir -p $(@D)
cp $(1) $@.part
@mv $@.part $@
endef

# Layout, netlists and the slice's views
$(HANDOFF_DIR)/lqp_%.gds: FORCE | handoff-inputs
	$(call handoff_copy,$(if $(filter slice,$*),$(HANDOFF_SLICE_LAYOUT),$(HANDOFF_TOP_LAYOUT))/final.gds)

$(HANDOFF_DIR)/lqp_%.v: FORCE | handoff-inputs
	$(call handoff_copy,$(if $(filter slice,$*),$(HANDOFF_SLICE_LAYOUT),$(HANDOFF_TOP_LAYOUT))/final.v)

$(HANDOFF_DIR)/lqp_slice.lef: FORCE | handoff-inputs
	$(call handoff_copy,$(HANDOFF_SLICE_LAYOUT)/lqp_slice.lef)

$(HANDOFF_DIR)/lqp_slice_%.lib: FORCE | handoff-inputs
	$(call handoff_copy,$(HANDOFF_SLICE_LAYOUT)/lqp_slice_$*.lib)

# Parasitics
# The kit has one set of extraction rules, so every corner gets the same extraction.
$(HANDOFF_DIR)/lqp_slice_%.spef: FORCE | handoff-inputs
	$(call handoff_copy,$(HANDOFF_SLICE_LAYOUT)/final.spef)

$(HANDOFF_DIR)/lqp_top_%.spef: FORCE | handoff-inputs
	$(call handoff_copy,$(HANDOFF_TOP_LAYOUT)/final.spef)

# Constraints of each level and mode, written from the project's SDC on the final layout
$(HANDOFF_DIR)/lqp_slice_%.sdc: FORCE | handoff-inputs
	@mkdir -p $(@D) $(HANDOFF_WORK)
	LQP_LEVEL=slice LQP_MODE=$* LQP_LAYOUT=$(HANDOFF_SLICE_LAYOUT) LQP_SDC=$(HANDOFF_SLICE_SDC) LQP_OUT=$@ \
	  $(PNR) -exit flow/handoff/write_sdc.tcl > $(HANDOFF_WORK)/write_$(@F).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/write_$(@F).log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/lqp_top_%.sdc: FORCE | handoff-inputs
	@mkdir -p $(@D) $(HANDOFF_WORK)
	LQP_LEVEL=top LQP_MODE=$* LQP_LAYOUT=$(HANDOFF_TOP_LAYOUT) LQP_SLICE_VIEWS=$(HANDOFF_SLICE_LAYOUT) \
	  LQP_SDC=$(HANDOFF_TOP_SDC) LQP_OUT=$@ \
	  $(PNR) -exit flow/handoff/write_sdc.tcl > $(HANDOFF_WORK)/write_$(@F).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/write_$(@F).log; rm -f $@; exit 1; }

# Each SDC names no file of this installation and reads back on the final netlist at every corner
$(HANDOFF_WORK)/%.sdc.check: $(HANDOFF_DIR)/%.sdc $(HANDOFF_NETLISTS) $(HANDOFF_VIEWS)
	@mkdir -p $(@D)
	OPENROAD="$(OPENROAD)" bash flow/handoff/check_sdc.sh $< $(word 2,$(subst _, ,$*)) $(HANDOFF_DIR) \
	  $(HANDOFF_WORK)/read_back > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_SDC_CHECKS)
	$(PYTHON) flow/handoff/manifest.py $@ $(HANDOFF_NAME) $(HANDOFF_SLICE_LAYOUT) $(HANDOFF_TOP_LAYOUT) $(HANDOFF_FILES)

handoff: $(HANDOFF_DIR)/manifest.txt handoff-vt-mix
	@sed -n '/^[0-9a-f]\{64\} /p' $<

# Threshold mix of both levels for the revision notes
$(HANDOFF_WORK)/vt_mix.txt: FORCE | handoff-vt-mix-inputs
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/vt_mix.py lqp_slice $(HANDOFF_SLICE_LAYOUT)/final.def $(HANDOFF_KIT_LEFS) > $@.new
	$(PYTHON) flow/handoff/vt_mix.py lqp_top $(HANDOFF_TOP_LAYOUT)/final.def $(HANDOFF_KIT_LEFS) \
	  $(HANDOFF_SLICE_LAYOUT)/lqp_slice.lef >> $@.new
	@mv $@.new $@

handoff-vt-mix: $(HANDOFF_WORK)/vt_mix.txt
	@cat $<

# The SDC check must fail on the project's own SDC, which sources a file of this installation,
# on an SDC that names a pin the netlist lacks, and on the writer's form that names the slow library
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-sdc-bad: $(HANDOFF_DIR)/lqp_slice_func.sdc $(HANDOFF_DIR)/lqp_slice.v
	@mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF_SLICE_SDC) $(HANDOFF_BAD)/project.sdc
	sed '$$a set_false_path -to [get_pins {u_missing/D}]' $< > $(HANDOFF_BAD)/missing_pin.sdc
	sed -E 's/^set_driving_cell /&-library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 /' $< > $(HANDOFF_BAD)/slow_library.sdc
	@for case in "project:names a path under /opt" "missing_pin:warnings or errors while reading" \
	  "slow_library:at fast: the session stopped"; do \
	  name=$${case%%:*}; \
	  if OPENROAD="$(OPENROAD)" bash flow/handoff/check_sdc.sh $(HANDOFF_BAD)/$$name.sdc slice $(HANDOFF_DIR) \
	    $(HANDOFF_BAD)/read_back > $(HANDOFF_BAD)/$$name.check; then \
	    echo "the check passed $(HANDOFF_BAD)/$$name.sdc"; exit 1; fi; \
	  grep -F "$${case#*:}" $(HANDOFF_BAD)/$$name.check || { echo "$$name failed for another reason"; \
	    cat $(HANDOFF_BAD)/$$name.check; exit 1; }; \
	done
