# Checks of the routed slice and top against the targets that sign-off does not judge
# Included after flow/layout.mk, whose layout folders the checks read

TOP_SLICE_VIEWS ?= $(SLICE_LAYOUT)
SIGNOFF_OUT ?= build/signoff
SLICE_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/lqp_slice/report.json
TOP_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/lqp_top/report.json
TARGETS_DIR ?= build/targets
TCLSH ?= tclsh

# The checks read the final databases as they stand and never rebuild them, so that a check
# can't start a layout run. A missing file fails its check.
targets_slice_layout = LQP_STAGE=routed LQP_LEVEL=slice LQP_DEF=$(SLICE_LAYOUT)/final.def
targets_top_layout = LQP_STAGE=routed LQP_LEVEL=top LQP_DEF=$(TOP_LAYOUT)/final.def \
  LQP_SLICE_LEF=$(TOP_SLICE_VIEWS)/lqp_slice.lef
targets_slice_clocks = LQP_MODE=func LQP_LEVEL=slice LQP_RESULTS=$(SLICE_LAYOUT) LQP_SDC=$(SLICE_SDC)
targets_top_clocks = LQP_MODE=func LQP_LEVEL=top LQP_RESULTS=$(TOP_LAYOUT) LQP_SDC=$(TOP_SDC)

# Runs one check into its log and shows its items; the recipe fails at its end if any failed
define target_check
$(1) > $(TARGETS_DIR)/$(2).log 2>&1 || status=1; grep -E "^(PASS|FAIL)" $(TARGETS_DIR)/$(2).log || tail -5 $(TARGETS_DIR)/$(2).log;
endef

.PHONY: check-targets check-targets-slice check-targets-top check-targets-bad

check-targets: check-targets-slice check-targets-top

check-targets-slice:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	$(call target_check,$(targets_slice_layout) $(OPENROAD) -exit flow/checks/check_layout.tcl,slice_layout) \
	$(foreach corner,slow fast,$(call target_check,$(targets_slice_clocks) LQP_SLICE_VIEWS=$(SLICE_LAYOUT) \
	  LQP_CORNER=$(corner) $(PNR) -exit flow/checks/check_clocks.tcl,slice_clocks_$(corner))) \
	$(call target_check,$(TCLSH) flow/checks/check_ir_split.tcl $(SLICE_SIGNOFF_REPORT) $(SLICE_LAYOUT)/final.def,slice_ir) \
	exit $$status

check-targets-top:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	$(call target_check,$(targets_top_layout) $(OPENROAD) -exit flow/checks/check_layout.tcl,top_layout) \
	$(foreach corner,slow fast,$(call target_check,$(targets_top_clocks) LQP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	  LQP_CORNER=$(corner) $(PNR) -exit flow/checks/check_clocks.tcl,top_clocks_$(corner))) \
	$(call target_check,$(TCLSH) flow/checks/check_ir_split.tcl $(SLICE_SIGNOFF_REPORT) $(TOP_SLICE_VIEWS)/final.def \
	  $(TOP_SIGNOFF_REPORT) $(TOP_LAYOUT)/final.def,top_ir) \
	exit $$status

# Bad inputs
BAD_TARGETS := $(TARGETS_DIR)/bad

# Runs a check that must fail, and fails unless every item named is among its failures:
# $(call must_fail,COMMAND,LOG,ITEMS)
define must_fail
if $(1) > $(2) 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
for name in $(3); do grep -E "^FAIL  $$name " $(2) || { echo "$(2): $$name did not fail"; exit 1; }; done
endef

# Swaps the places of two pins of a DEF: $(call swap_pins,FIRST,SECOND,DEF,OUT)
define swap_pins
awk -v first='    - $(1) + NET' -v second='    - $(2) + NET' 'FNR == 1 { pass++ } index($$0, first) == 1 { pin = 1 } index($$0, second) == 1 { pin = 2 } pin && /PLACED|FIXED/ { if (pass == 1) place[pin] = $$0; else $$0 = place[3 - pin]; pin = 0 } pass == 2' $(3) $(3) > $(4)
endef

# The first SI pin that a buffer drives moved onto the first tie-low net, so that one chain
# stops behind the repeaters of a link: $(call cut_chain,DEF,OUT)
define cut_chain
awk 'FNR == 1 { pass++ } /^COMPONENTS/, /^END COMPONENTS/ { if ($$3 ~ /^TIELO/) tie[$$2] = 1 } /^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } \
  nets && /^    - / { net = $$2 } \
  nets && pass == 1 { input = ""; driven = 0; for (i = 1; i < NF - 2; i++) if ($$i == "(") { if ($$(i + 2) == "SI") input = "( " $$(i + 1) " SI )"; if ($$(i + 2) == "Y") driven = 1; if ($$(i + 1) in tie && tied == "") tied = net } \
    if (input != "" && driven && pin == "") pin = input } \
  nets && pass == 2 && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1) } \
  nets && pass == 2 && /^    - / && net == tied { head = "    - " net; $$0 = head " " pin substr($$0, length(head) + 1) } \
  pass == 2' $(1) $(1) > $(2)
endef

# Every cell made SLVT, every signal wire on a layer moved one up, scan_out[0] and scan_out[1]
# on each other's nets: $(call bad_layout,DEF,LAYER,UPPER,OUT)
define bad_layout
sed -E -e '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' \
  -e '/^NETS/,/^END NETS/ s/NEW $(2) /NEW $(3) /' \
  -e 's/\( PIN scan_out\[0\] \)/( PIN swapped )/; s/\( PIN scan_out\[1\] \)/( PIN scan_out[0] )/; s/\( PIN swapped \)/( PIN scan_out[1] )/' \
  -e 's/^(    - scan_out\[0\] \+ NET )scan_out\[0\]/\1scan_out[1]/; t' -e 's/^(    - scan_out\[1\] \+ NET )scan_out\[1\]/\1scan_out[0]/' \
  $(1) > $(4)
endef

# A sign-off report with one drop on both rails, of the layout given: $(call drop_report,PERCENT,DEF,OUT)
define drop_report
printf '{"figures": {"ir_drop_pct": %s}, "checks": {"ir": {"items": [{"name": "drop/VDD", "text": "%s %% (bad input)"}, {"name": "drop/VSS", "text": "%s %% (bad input)"}]}}, "inputs": {"%s": "%s"}}\n' \
  $(1) $(1) $(1) $(2) $$(sha256sum $(2) | cut -d ' ' -f 1) > $(3)
endef

# Slice views whose clock tree paths are 100 ps longer than the layout's: $(call late_view,LIB,OUT)
define late_view
awk '/_clock_tree_path;/ { tables = 2 } tables && /values\(/ { match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); line = value[1] + 100; for (i = 2; i <= count; i++) line = line "," value[i] + 100; $$0 = "values(\"" line "\");"; tables-- } { print }' $(1) > $(2)
endef

# Each new item must fail on a layout, view or report made bad for it. Besides the changes of
# bad_layout, the slice loses its rows below 12 um, fq_valid is renamed and a north and a south
# pin trade places. At the top u_slice3 moves 3 um east and rast_valid trades places with apb_psel,
# and on a copy of the good top one scan flop's SI is tied low.
check-targets-bad:
	mkdir -p $(BAD_TARGETS)/views
	$(call bad_layout,$(SLICE_LAYOUT)/final.def,M6,M7,$(BAD_TARGETS)/slice_swapped.def)
	awk '!/^ROW / || $$5 >= 12000' $(BAD_TARGETS)/slice_swapped.def | sed -E 's/^(    - )fq_valid \+ NET/\1fq_spare + NET/; s/\( PIN fq_valid \)/( PIN fq_spare )/' > $(BAD_TARGETS)/slice_short.def
	$(call swap_pins,cfg_flush,wret_valid,$(BAD_TARGETS)/slice_short.def,$(BAD_TARGETS)/slice.def)
	$(call must_fail,LQP_STAGE=routed LQP_LEVEL=slice LQP_DEF=$(BAD_TARGETS)/slice.def $(OPENROAD) -exit flow/checks/check_layout.tcl,$(BAD_TARGETS)/slice_layout.log,slvt-share routed-utilization signal-wires north-pins-edge south-pins-edge pin-rows chain-outputs)
	$(call must_fail,LQP_STAGE=routed LQP_LEVEL=slice LQP_DEF=$(SLICE_LAYOUT)/2_place.def $(OPENROAD) -exit flow/checks/check_layout.tcl,$(BAD_TARGETS)/slice_placed.log,routed-nets)
	$(call bad_layout,$(TOP_LAYOUT)/final.def,M7,M8,$(BAD_TARGETS)/top_swapped.def)
	awk '/^    - u_slice3 lqp_slice / { $$7 += 3000 } { print }' $(BAD_TARGETS)/top_swapped.def > $(BAD_TARGETS)/top_moved.def
	$(call swap_pins,rast_valid,apb_psel,$(BAD_TARGETS)/top_moved.def,$(BAD_TARGETS)/top.def)
	$(call must_fail,LQP_STAGE=routed LQP_LEVEL=top LQP_DEF=$(BAD_TARGETS)/top.def LQP_SLICE_LEF=$(TOP_SLICE_VIEWS)/lqp_slice.lef $(OPENROAD) -exit flow/checks/check_layout.tcl,$(BAD_TARGETS)/top_layout.log,slvt-share signal-wires north-pins-edge south-pins-edge south-pins-order slice-channels slice-chains)
	$(call cut_chain,$(TOP_LAYOUT)/final.def,$(BAD_TARGETS)/top_cut.def)
	$(call must_fail,LQP_STAGE=routed LQP_LEVEL=top LQP_DEF=$(BAD_TARGETS)/top_cut.def LQP_SLICE_LEF=$(TOP_SLICE_VIEWS)/lqp_slice.lef $(OPENROAD) -exit flow/checks/check_layout.tcl,$(BAD_TARGETS)/top_cut.log,chained-flops)
	$(call late_view,$(SLICE_LAYOUT)/lqp_slice_slow.lib,$(BAD_TARGETS)/views/lqp_slice_slow.lib)
	$(call must_fail,$(targets_slice_clocks) LQP_SLICE_VIEWS=$(BAD_TARGETS)/views LQP_CORNER=slow $(PNR) -exit flow/checks/check_clocks.tcl,$(BAD_TARGETS)/slice_clocks.log,insertion/ports/slow)
	$(call late_view,$(TOP_SLICE_VIEWS)/lqp_slice_slow.lib,$(BAD_TARGETS)/views/lqp_slice_slow.lib)
	$(call must_fail,$(targets_top_clocks) LQP_SLICE_VIEWS=$(BAD_TARGETS)/views LQP_CORNER=slow $(PNR) -exit flow/checks/check_clocks.tcl,$(BAD_TARGETS)/top_clocks.log,slice-clock/u_slice0/slow boundary-spread/u_slice0/slow)
	$(call drop_report,0.9,$(SLICE_LAYOUT)/final.def,$(BAD_TARGETS)/slice_report.json)
	$(call drop_report,2.7,$(TOP_LAYOUT)/final.def,$(BAD_TARGETS)/top_report.json)
	$(call must_fail,$(TCLSH) flow/checks/check_ir_split.tcl $(BAD_TARGETS)/slice_report.json $(SLICE_LAYOUT)/final.def $(BAD_TARGETS)/top_report.json $(TOP_LAYOUT)/final.def,$(BAD_TARGETS)/ir.log,ir-slice/VDD ir-top/VDD ir-sum/VDD)
	$(call must_fail,$(TCLSH) flow/checks/check_ir_split.tcl $(BAD_TARGETS)/slice_report.json $(TOP_LAYOUT)/final.def,$(BAD_TARGETS)/ir_stale.log,ir-slice)
