# Hand-off of both levels from the final databases and sign-off's outputs, with a manifest:
#   make handoff HANDOFF_SLICE_RUN=S23 HANDOFF_TOP_RUN=T20i
# Nothing here is committed. The databases are only read, and never named as prerequisites, so that
# the hand-off never starts the flow.

HANDOFF_OUT ?= build/handoff
HANDOFF_SLICE_RUN ?= unnamed
HANDOFF_TOP_RUN ?= unnamed
HANDOFF_SLICE_BUILD ?= build/gsr_slice
HANDOFF_TOP_BUILD ?= build/gsr_top
HANDOFF_SLICE_SIGNOFF ?= build/signoff/gsr_slice
HANDOFF_TOP_SIGNOFF ?= build/signoff/gsr_top
HANDOFF_VERDICTS ?= PASS OPEN
HANDOFF_FAULTS ?= build/handoff_faults
PYTHON_EXE ?= python3

# handoff_gather OUT SLICE_BUILD TOP_BUILD SLICE_SIGNOFF TOP_SIGNOFF [OPTIONS]
handoff_gather = $(PYTHON_EXE) scripts/handoff/gather.py --out $(1) --slice-build $(2) --top-build $(3) \
	--slice-signoff $(4) --top-signoff $(5) --slice-run $(HANDOFF_SLICE_RUN) --top-run $(HANDOFF_TOP_RUN) \
	--verdicts $(HANDOFF_VERDICTS) $(6)

.PHONY: handoff handoff-views handoff-faults

# The views of both levels come from the Makefile's own rules, one corner a session. The sub-make
# takes the final databases and the view script as they are, so that only a missing view is written
# and nothing ahead of it is rebuilt: a fresh checkout dates every script after the databases. A view
# older than its database, or a slice view that is not the one that the top's sign-off read, fails in
# gather.py.
HANDOFF_VIEWS = $(if $(filter build/gsr_slice,$(HANDOFF_SLICE_BUILD)),$(SLICE_VIEWS)) \
  $(if $(filter build/gsr_top,$(HANDOFF_TOP_BUILD)),$(TOP_VIEWS))

handoff:
	@$(call handoff_gather,$(HANDOFF_OUT),$(HANDOFF_SLICE_BUILD),$(HANDOFF_TOP_BUILD),$(HANDOFF_SLICE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF),\
	  --inputs-only)
ifneq ($(strip $(HANDOFF_VIEWS)),)
	$(MAKE) --no-print-directory -o build/gsr_slice/final.odb -o build/gsr_top/final.odb -o flow/common/abstract.tcl \
	  handoff-views
endif
	@$(call handoff_gather,$(HANDOFF_OUT),$(HANDOFF_SLICE_BUILD),$(HANDOFF_TOP_BUILD),$(HANDOFF_SLICE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF))

handoff-views: $(HANDOFF_VIEWS)

# Five planted faults, each must fail and be named: a sign-off folder with no SPEF and an empty
# netlist, a partial sign-off run of another top database, a top GDS whose slice cell is empty, and
# slice views and top views older than their database.
handoff-faults:
	rm -rf $(HANDOFF_FAULTS)
	$(PYTHON_EXE) scripts/handoff/faults.py --out $(HANDOFF_FAULTS) --slice-build $(HANDOFF_SLICE_BUILD) \
	  --top-build $(HANDOFF_TOP_BUILD) --top-signoff $(HANDOFF_TOP_SIGNOFF)
	@! $(call handoff_gather,$(HANDOFF_FAULTS)/out_missing,$(HANDOFF_SLICE_BUILD),$(HANDOFF_TOP_BUILD),\
	  $(HANDOFF_FAULTS)/signoff_missing,$(HANDOFF_TOP_SIGNOFF)) > $(HANDOFF_FAULTS)/missing.txt
	grep '^FAIL handoff/input: .*/signoff_missing/layout/final.v is empty' $(HANDOFF_FAULTS)/missing.txt
	grep '^FAIL handoff/input: .*/signoff_missing/parasitics/SS.spef is missing' $(HANDOFF_FAULTS)/missing.txt
	@! $(call handoff_gather,$(HANDOFF_FAULTS)/out_other,$(HANDOFF_SLICE_BUILD),$(HANDOFF_TOP_BUILD),\
	  $(HANDOFF_SLICE_SIGNOFF),$(HANDOFF_FAULTS)/signoff_other) > $(HANDOFF_FAULTS)/other.txt
	grep '^FAIL handoff/signoff/gsr_top: .*/final.odb is not the file that the sign-off run read' $(HANDOFF_FAULTS)/other.txt
	grep '^FAIL handoff/signoff/gsr_top: verdict PARTIAL' $(HANDOFF_FAULTS)/other.txt
	@! $(call handoff_gather,$(HANDOFF_FAULTS)/out_unmerged,$(HANDOFF_SLICE_BUILD),$(HANDOFF_FAULTS)/top_unmerged,\
	  $(HANDOFF_SLICE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF)) > $(HANDOFF_FAULTS)/unmerged.txt
	grep '^FAIL handoff/gds: gsr_slice in .*/top_unmerged/final.gds is not the layout of' $(HANDOFF_FAULTS)/unmerged.txt
	@! $(call handoff_gather,$(HANDOFF_FAULTS)/out_stale,$(HANDOFF_FAULTS)/slice_stale,$(HANDOFF_TOP_BUILD),\
	  $(HANDOFF_SLICE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF)) > $(HANDOFF_FAULTS)/stale.txt
	grep '^FAIL handoff/views: .*/slice_stale/gsr_slice_fast.lib is older than' $(HANDOFF_FAULTS)/stale.txt
	@! $(call handoff_gather,$(HANDOFF_FAULTS)/out_top_stale,$(HANDOFF_SLICE_BUILD),$(HANDOFF_FAULTS)/top_stale,\
	  $(HANDOFF_SLICE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF)) > $(HANDOFF_FAULTS)/top_stale.txt
	grep '^FAIL handoff/views: .*/top_stale/gsr_top.lef is older than' $(HANDOFF_FAULTS)/top_stale.txt
	grep '^FAIL handoff/views: .*/top_stale/gsr_top_slow.lib is older than' $(HANDOFF_FAULTS)/top_stale.txt
	test ! -e $(HANDOFF_FAULTS)/out_missing && test ! -e $(HANDOFF_FAULTS)/out_other && \
	  test ! -e $(HANDOFF_FAULTS)/out_unmerged && test ! -e $(HANDOFF_FAULTS)/out_stale && \
	  test ! -e $(HANDOFF_FAULTS)/out_top_stale

# Two hand-offs compared file by file (dates in GDS and SPEF and the order of a pin's Liberty timing
# groups left out): make handoff-compare HANDOFF_COMPARE=<other hand-off folder>
# handoff-compare-faults plants four differences in a copy of build/handoff and passes only if each
# is reported, and nothing else.
HANDOFF_COMPARE ?=
.PHONY: handoff-compare handoff-compare-faults
handoff-compare:
	test -n "$(HANDOFF_COMPARE)"
	$(PYTHON_EXE) scripts/handoff/compare.py $(HANDOFF_OUT) $(HANDOFF_COMPARE)

handoff-compare-faults:
	tests/cases/handoff_compare_faults.sh $(HANDOFF_OUT) build/handoff_compare_faults
