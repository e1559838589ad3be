# Revision notes of both levels from their sign-off runs
# Included after flow/handoff.mk and flow/final.mk, whose kit LEFs and layout folders it uses

NOTES_DIR ?= doc
NOTES_WORK ?= build/notes
NOTE_PICTURES ?= $(NOTES_DIR)/pictures
BASE_SLICE_SIGNOFF ?= build/signoff/lqp_slice
BASE_TOP_SIGNOFF ?= build/signoff/lqp_top
FINAL_SLICE_SIGNOFF ?= build/signoff/lqp_slice-final
FINAL_TOP_SIGNOFF ?= build/signoff/lqp_top-final
NOTE_RUN ?=
NOTE_COMMIT ?=

.PHONY: notes-base notes-final notes-bad notes-pictures-final

# $(call revision_note,REVISION,SLICE_SIGNOFF,TOP_SIGNOFF,SLICE_LAYOUT,TOP_LAYOUT,OPTIONS)
define revision_note
$(PYTHON) flow/notes/revision_note.py $(1) $(2) $(3) $(4) $(5) $(NOTES_DIR)/revision_$(1).rst \
  --run "$(NOTE_RUN)" --commit "$(NOTE_COMMIT)" --target $@ --kit-lefs $(HANDOFF_KIT_LEFS) $(6)
endef

notes-base:
	$(call revision_note,base,$(BASE_SLICE_SIGNOFF),$(BASE_TOP_SIGNOFF),$(BASE_SLICE_LAYOUT),$(BASE_TOP_LAYOUT))

# The final top is an ECO on the base top's routed database and has no global route of its own
FINAL_NOTE_OPTIONS = --top-route-log $(BASE_TOP_LAYOUT)/4_route.log
notes-final:
	$(call revision_note,final,$(FINAL_SLICE_SIGNOFF),$(FINAL_TOP_SIGNOFF),$(FINAL_LAYOUT),$(FINAL_TOP_LAYOUT),$(FINAL_NOTE_OPTIONS))

# Pictures of the final revision's routed levels, drawn by the base revision's targets.
# The sub-make treats each final.gds as old, because bringing it up to date would start a layout
# run. The layout folders go in as absolute paths, so that their targets do not meet final.mk's rules.
NOTE_PICTURE_WORK = $(NOTES_WORK)/pictures_final
note_slice_layout = $(abspath $(FINAL_LAYOUT))
note_top_layout = $(abspath $(FINAL_TOP_LAYOUT))
notes-pictures-final:
	$(call handoff_require,$(FINAL_LAYOUT)/final.def $(FINAL_LAYOUT)/lqp_slice.lef $(FINAL_TOP_LAYOUT)/final.def)
	mkdir -p $(NOTE_PICTURE_WORK) $(NOTE_PICTURES)
	$(MAKE) --no-print-directory -o $(note_slice_layout)/final.gds SLICE_LAYOUT=$(note_slice_layout) \
	  PICTURES=$(NOTE_PICTURE_WORK) routed-picture-slice
	$(MAKE) --no-print-directory -o $(note_top_layout)/final.gds TOP_LAYOUT=$(note_top_layout) \
	  TOP_SLICE_VIEWS=$(note_slice_layout) PICTURES=$(NOTE_PICTURE_WORK) routed-picture-top
	cp $(NOTE_PICTURE_WORK)/slice_routed.png $(NOTE_PICTURES)/final_slice_routed.png
	convert $(NOTE_PICTURE_WORK)/top_routed.png -colors 32 PNG8:$(NOTE_PICTURES)/final_top_routed.png

# The generator must fail on a copy of the slice's sign-off whose func SS setup report lost its slack lines
NOTES_BAD = $(NOTES_WORK)/bad
notes-bad:
	rm -rf $(NOTES_BAD)
	mkdir -p $(NOTES_BAD)
	cd $(BASE_SLICE_SIGNOFF) && cp --parents report.json timing/*/*/setup.rpt timing/*/*/hold.rpt $(abspath $(NOTES_BAD))
	sed -i '/slack (\(MET\|VIOLATED\))/d' $(NOTES_BAD)/timing/func/SS/setup.rpt
	@if $(MAKE) --no-print-directory notes-base BASE_SLICE_SIGNOFF=$(NOTES_BAD) NOTES_DIR=$(NOTES_BAD)/doc \
	  NOTE_RUN=bad NOTE_COMMIT=none > $(NOTES_BAD)/note.log 2>&1; then \
	  echo "the generator wrote a note from a setup report without slacks"; exit 1; fi
	@grep -F "timing/func/SS/setup.rpt: path 1 " $(NOTES_BAD)/note.log || { \
	  echo "the generator failed for another reason"; cat $(NOTES_BAD)/note.log; exit 1; }
	@test ! -e $(NOTES_BAD)/doc/revision_base.rst || { echo "a note was left behind"; exit 1; }
