# Implementation checks that the sign-off command does not make: SLVT share, slice shape and top channels,
# idle power and flat timing across both levels. Each has a -fault target that plants a fault in a copy
# and passes only when the check fails on it and names it. Products go to build/checks_impl.

IMPL := build/checks_impl
IMPL_ENV = GSR_ROOT=$(GSR_ROOT) PLATFORM_DIR=$(PLATFORM_DIR)

# inputs
# IMPL_FINAL=1 takes the final layouts and what the sign-off command writes for each level (its final
# netlist and extracted SPEF a corner). Without it the checks run on the placed databases, with the
# netlists and placement-estimated SPEF that placed_views.tcl writes, and with ideal clocks.
IMPL_FINAL ?= 0
ifeq ($(IMPL_FINAL),1)
IMPL_SLICE_OUT ?= build/signoff/gsr_slice
IMPL_TOP_OUT ?= build/signoff/gsr_top
IMPL_SLICE_DB ?= build/gsr_slice/final.odb
IMPL_TOP_DB ?= build/gsr_top/final.odb
IMPL_SLICE_NETLIST ?= $(IMPL_SLICE_OUT)/layout/final.v
IMPL_TOP_NETLIST ?= $(IMPL_TOP_OUT)/layout/final.v
IMPL_CORNER_slow ?= SS
IMPL_CORNER_fast ?= FF
IMPL_CORNER_typical ?= TT
impl_spef = $(IMPL_$(1)_OUT)/parasitics/$(IMPL_CORNER_$(2)).spef
IMPL_CLOCKS ?= propagated
else
IMPL_SLICE_DB ?= build/gsr_slice/6_placed.odb
IMPL_TOP_DB ?= build/gsr_top/6_placed.odb
IMPL_SLICE_NETLIST ?= $(IMPL)/views/gsr_slice.v
IMPL_TOP_NETLIST ?= $(IMPL)/views/gsr_top.v
# A placement estimate has one RC for every corner, so the typical corner reads the slow file.
impl_view_corner = $(if $(filter typical,$(2)),slow,$(2))
impl_spef = $(IMPL)/views/$(if $(filter SLICE,$(1)),gsr_slice,gsr_top)_$(impl_view_corner).spef
IMPL_CLOCKS ?= ideal
endif
IMPL_SLICE_LEF ?= build/gsr_slice/gsr_slice.lef
IMPL_UNANNOTATED_MAX ?= 100

# inputs of the checks
# The placed or final databases are only read, and never named as prerequisites, so that a check
# never starts the flow. In development the views are written afresh from the placed databases.
.PHONY: impl-views check-slvt check-slvt-fault check-utilisation check-utilisation-fault \
  check-idle-power check-idle-power-fault check-flat-timing check-flat-timing-fault
impl-views:
	mkdir -p $(IMPL)/views
ifeq ($(IMPL_FINAL),1)
	@for file in $(IMPL_SLICE_NETLIST) $(IMPL_TOP_NETLIST) $(foreach level,SLICE TOP,$(foreach corner,slow fast typical,\
	  $(call impl_spef,$(level),$(corner)))); do \
	  test -f $$file || { echo "FAIL impl-views: $$file is missing"; exit 1; }; \
	done
else
	@for level in gsr_slice gsr_top; do \
	  test -f build/$$level/6_placed.odb || { echo "FAIL impl-views: build/$$level/6_placed.odb is missing"; exit 1; }; \
	  $(IMPL_ENV) GSR_LEVEL=$$level GSR_VIEWS_DB=$(GSR_ROOT)/build/$$level/6_placed.odb GSR_VIEWS_OUT=$(GSR_ROOT)/$(IMPL)/views \
	    $(OPENROAD) -no_init -threads 2 -exit scripts/impl_checks/placed_views.tcl > $(IMPL)/views/$$level.log 2>&1 || \
	    { echo "FAIL impl-views: no views of $$level ($(IMPL)/views/$$level.log)"; exit 1; }; \
	done
endif

# SLVT share at each level
# impl_slvt LEVEL NETLIST REPORT: one PASS or FAIL line, appended to REPORT
impl_slvt = $(IMPL_ENV) GSR_LEVEL=$(1) GSR_NETLIST=$(2) GSR_SLICE_LEF=$(IMPL_SLICE_LEF) \
	$(OPENROAD) -no_init -exit scripts/impl_checks/check_slvt.tcl > $(3).log 2>&1; result=$$?; \
	grep -E '^(PASS|FAIL) slvt/' $(3).log | tee -a $(3); \
	test $$result -eq 0 && grep -q '^PASS slvt/$(1):' $(3)

check-slvt: impl-views
	mkdir -p $(IMPL)
	rm -f $(IMPL)/slvt.txt
	@status=0; \
	{ $(call impl_slvt,gsr_slice,$(IMPL_SLICE_NETLIST),$(IMPL)/slvt.txt); } || status=1; \
	{ $(call impl_slvt,gsr_top,$(IMPL_TOP_NETLIST),$(IMPL)/slvt.txt); } || status=1; \
	exit $$status

check-slvt-fault: impl-views
	mkdir -p $(IMPL)/faults
	rm -f $(IMPL)/faults/slvt.txt
	tclsh tests/cases/impl_slvt_fault.tcl $(IMPL_SLICE_NETLIST) $(IMPL)/faults/slice_slvt.v
	@! { $(call impl_slvt,gsr_slice,$(IMPL)/faults/slice_slvt.v,$(IMPL)/faults/slvt.txt); }
	grep '^FAIL slvt/gsr_slice: ' $(IMPL)/faults/slvt.txt

# slice shape and utilisation, top channels
# The slice's shape, its starting and placed utilisation and the channel between the north and the
# south slice of each side are items of the floorplan check, which is run here and read for them.
# impl_utilisation SLICE_DB TOP_DB REPORT
impl_utilisation = status=0; rm -f $(3); \
	$(IMPL_ENV) GSR_LEVEL=gsr_slice GSR_CHECK_DB=$(GSR_ROOT)/$(1) $(OPENROAD) -no_init -exit \
	  scripts/check_floorplan.tcl > $(3).slice.log 2>&1; \
	grep -q '^[0-9]* failed$$' $(3).slice.log || { echo "FAIL utilisation: the slice's floorplan check did not finish"; status=1; }; \
	grep -E '^(PASS|FAIL) core/(aspect|utilisation|placed):' $(3).slice.log | sed 's/^\([A-Z]*\) /\1 gsr_slice /' >> $(3); \
	$(IMPL_ENV) GSR_LEVEL=gsr_top GSR_CHECK_DB=$(GSR_ROOT)/$(2) $(OPENROAD) -no_init -exit \
	  scripts/check_floorplan.tcl > $(3).top.log 2>&1; \
	grep -q '^[0-9]* failed$$' $(3).top.log || { echo "FAIL utilisation: the top's floorplan check did not finish"; status=1; }; \
	grep -E '^(PASS|FAIL) slices/channels:' $(3).top.log | sed 's/^\([A-Z]*\) /\1 gsr_top /' >> $(3); \
	$(IMPL_ENV) GSR_SLICE_LEF=$(IMPL_SLICE_LEF) GSR_CHECK_DB=$(GSR_ROOT)/$(2) $(OPENROAD) -no_init -exit \
	  scripts/impl_checks/check_channels.tcl > $(3).channels.log 2>&1; \
	grep -q '^[0-9]* failed$$' $(3).channels.log || { echo "FAIL utilisation: the channel check did not finish"; status=1; }; \
	grep -E '^(PASS|FAIL) channels/' $(3).channels.log | sed 's/^\([A-Z]*\) /\1 gsr_top /' >> $(3); \
	cat $(3); \
	test $$(grep -c '^PASS\|^FAIL' $(3)) -eq 16 || { echo "FAIL utilisation: $$(grep -c '^PASS\|^FAIL' $(3)) of 16 items reported"; status=1; }; \
	! grep -q '^FAIL' $(3) && test $$status -eq 0

check-utilisation:
	mkdir -p $(IMPL)
	@$(call impl_utilisation,$(IMPL_SLICE_DB),$(IMPL_TOP_DB),$(IMPL)/utilisation.txt)

check-utilisation-fault:
	mkdir -p $(IMPL)/faults
	for fault in slice top; do \
	  $(IMPL_ENV) GSR_FAULT=$$fault GSR_SLICE_LEF=$(IMPL_SLICE_LEF) GSR_SLICE_DB=$(IMPL_SLICE_DB) GSR_TOP_DB=$(IMPL_TOP_DB) \
	    GSR_FAULT_DIR=$(IMPL)/faults $(OPENROAD) -no_init -exit tests/cases/impl_floorplan_faults.tcl \
	    > $(IMPL)/faults/floorplan_$$fault.log 2>&1 || exit 1; \
	done
	@! { $(call impl_utilisation,$(IMPL)/faults/slice_wide.odb,$(IMPL)/faults/top_channels.odb,$(IMPL)/faults/utilisation.txt); }
	grep '^FAIL gsr_slice core/aspect' $(IMPL)/faults/utilisation.txt
	grep '^FAIL gsr_slice core/utilisation' $(IMPL)/faults/utilisation.txt
	grep '^FAIL gsr_top slices/channels: west 20' $(IMPL)/faults/utilisation.txt
	grep '^FAIL gsr_top channels/u_slice1/spine' $(IMPL)/faults/utilisation.txt
	grep '^FAIL gsr_top channels/u_slice3/die_east' $(IMPL)/faults/utilisation.txt

# idle power against workload power, gate-level activity of the whole design
# impl_power WORK WORKLOAD_TSV IDLE_TSV
impl_power = $(IMPL_ENV) scripts/impl_checks/idle_power.sh $(1) $(IMPL_TOP_NETLIST) $(IMPL_SLICE_NETLIST) \
	$(call impl_spef,TOP,typical) $(call impl_spef,SLICE,typical) $(2) $(3)

check-idle-power: impl-views
	@$(IMPL_ENV) scripts/impl_checks/power_activity.sh $(IMPL)/power $(IMPL_TOP_NETLIST) $(IMPL_SLICE_NETLIST) \
	  | tee $(IMPL)/idle_power.txt; test $${PIPESTATUS[0]} -eq 0
	@$(call impl_power,$(IMPL)/power,$(IMPL)/power/workload.tsv,$(IMPL)/power/idle.tsv) \
	  | tee -a $(IMPL)/idle_power.txt; test $${PIPESTATUS[0]} -eq 0

# The fault reuses the activity of the last check-idle-power run: its idle table with every clock gate
# stuck open, so that each gate's output and the clock network behind it run at clock rate.
check-idle-power-fault:
	mkdir -p $(IMPL)/faults/power
	$(IMPL_ENV) GSR_TOP_NETLIST=$(IMPL_TOP_NETLIST) GSR_SLICE_NETLIST=$(IMPL_SLICE_NETLIST) GSR_SDC=flow/gsr_top/func.sdc \
	  GSR_ACTIVITY=$(IMPL)/power/idle.tsv GSR_FAULT_OUT=$(IMPL)/faults/power/idle_gates_open.tsv \
	  sta -no_init -exit tests/cases/impl_idle_fault.tcl > $(IMPL)/faults/power/idle_gates_open.log 2>&1 || \
	  { tail -3 $(IMPL)/faults/power/idle_gates_open.log; exit 1; }
	grep 'clock gates stuck open' $(IMPL)/faults/power/idle_gates_open.log
	@! { $(call impl_power,$(IMPL)/faults/power,$(IMPL)/power/workload.tsv,$(IMPL)/faults/power/idle_gates_open.tsv) \
	  > $(IMPL)/faults/idle_power.txt 2>&1; }
	cat $(IMPL)/faults/idle_power.txt
	grep '^FAIL idle-power: idle .* of workload' $(IMPL)/faults/idle_power.txt

# flat timing, one session for each mode and corner, four at once
# impl_flat MODE CORNER SDC SLICE_SPEF WORK: the session's PASS and FAIL lines go to WORK/MODE_CORNER.txt
impl_flat = env -u GSR_TEST_FREE $(IMPL_ENV) GSR_MODE=$(1) GSR_CORNER=$(2) GSR_SDC=$(3) \
	GSR_TOP_NETLIST=$(IMPL_TOP_NETLIST) GSR_SLICE_NETLIST=$(IMPL_SLICE_NETLIST) \
	GSR_TOP_SPEF=$(call impl_spef,TOP,$(2)) GSR_SLICE_SPEF=$(4) GSR_CLOCKS=$(IMPL_CLOCKS) \
	GSR_UNANNOTATED_MAX=$(IMPL_UNANNOTATED_MAX) GSR_REPORT_DIR=$(5) GSR_PORT_TABLE=$(5)/$(1)_$(2)_ports.tsv GSR_SPLIT_TABLE=$(5)/$(1)_$(2)_split.tsv \
	sta -no_init -exit scripts/impl_checks/flat_timing.tcl > $(5)/$(1)_$(2).log 2>&1; \
	grep -E '^(PASS|FAIL) flat/' $(5)/$(1)_$(2).log > $(5)/$(1)_$(2).txt; \
	grep -q '^[0-9]* failed$$' $(5)/$(1)_$(2).log || echo "FAIL flat/$(1)/$(2): the session ended early ($(5)/$(1)_$(2).log)" >> $(5)/$(1)_$(2).txt

check-flat-timing: impl-views
	mkdir -p $(IMPL)/flat
	rm -f $(IMPL)/flat/*.txt $(IMPL)/flat/*.rpt $(IMPL)/flat/*_ports.tsv $(IMPL)/flat/*_split.tsv
	@$(call impl_flat,func,slow,flow/gsr_top/func.sdc,$(call impl_spef,SLICE,slow),$(IMPL)/flat) & \
	$(call impl_flat,func,fast,flow/gsr_top/func.sdc,$(call impl_spef,SLICE,fast),$(IMPL)/flat) & \
	$(call impl_flat,shift,slow,flow/gsr_top/shift.sdc,$(call impl_spef,SLICE,slow),$(IMPL)/flat) & \
	$(call impl_flat,shift,fast,flow/gsr_top/shift.sdc,$(call impl_spef,SLICE,fast),$(IMPL)/flat) & \
	wait
	cat $(IMPL)/flat/func_slow.txt $(IMPL)/flat/func_fast.txt $(IMPL)/flat/shift_slow.txt $(IMPL)/flat/shift_fast.txt \
	  | tee $(IMPL)/flat_timing.txt
	{ head -1 $(IMPL)/flat/func_slow_ports.tsv; tail -q -n +2 $(IMPL)/flat/*_ports.tsv; } > $(IMPL)/flat_ports.tsv
	{ head -1 $(IMPL)/flat/func_slow_split.tsv; tail -q -n +2 $(IMPL)/flat/*_split.tsv; } > $(IMPL)/flat_split.tsv
	test $$(grep -c '^PASS' $(IMPL)/flat_timing.txt) -eq 16 && ! grep -q '^FAIL' $(IMPL)/flat_timing.txt

check-flat-timing-fault: impl-views
	mkdir -p $(IMPL)/faults/flat
	tclsh tests/cases/impl_flat_faults.tcl $(call impl_spef,SLICE,slow) flow/gsr_top/func.sdc $(IMPL)/faults
	@$(call impl_flat,func,slow,$(IMPL)/faults/func_400ps.sdc,$(IMPL)/faults/slice_no_tag.spef,$(IMPL)/faults/flat)
	@$(call impl_flat,func,fast,flow/gsr_top/func.sdc,$(IMPL)/faults/missing.spef,$(IMPL)/faults/flat)
	cat $(IMPL)/faults/flat/func_slow.txt $(IMPL)/faults/flat/func_fast.txt
	grep '^FAIL flat/func/slow/parasitics: [0-9]* unannotated.* most in u_slice[0-3]/u_tag ' $(IMPL)/faults/flat/func_slow.txt
	grep '^FAIL flat/func/slow/setup: worst slack -' $(IMPL)/faults/flat/func_slow.txt
	grep '^FAIL flat/func/fast/parasitics: cannot read .*missing.spef' $(IMPL)/faults/flat/func_fast.txt

# top's share of each slice port budget
# Read from the split tables that the last check-flat-timing left (setup at SS, hold at FF), against
# the budgets of the slice's constraints. The check never runs the flat sessions itself, so it runs
# after check-flat-timing on the same settings. The fault is the committed split table of T23g with
# S24e, whose release stream takes up to 648.2 ps of the 600 ps budget from u_slice0.
IMPL_BUDGET_SDC ?= flow/gsr_slice/func.sdc
impl_budget_share = python3 scripts/impl_checks/budget_share.py --sdc $(IMPL_BUDGET_SDC)

.PHONY: check-budget-share check-budget-share-fault
check-budget-share:
	@for table in $(IMPL)/flat/func_slow_ports.tsv $(IMPL)/flat/func_slow_split.tsv $(IMPL)/flat/func_fast_split.tsv; do \
	  test -f $$table || { echo "FAIL budget: $$table is missing, run make check-flat-timing first"; exit 1; }; \
	done
	@$(impl_budget_share) --ports $(IMPL)/flat/func_slow_ports.tsv --out $(IMPL)/budget_share.tsv \
	  $(IMPL)/flat/func_slow_split.tsv $(IMPL)/flat/func_fast_split.tsv | tee $(IMPL)/budget_share.txt; \
	  test $${PIPESTATUS[0]} -eq 0

check-budget-share-fault:
	mkdir -p $(IMPL)/faults
	@! $(impl_budget_share) --checks setup --ports runs/flat/T23g_S24e_ports.tsv --out $(IMPL)/faults/budget_share.tsv \
	  runs/flat/T23g_S24e_split_func_slow.tsv > $(IMPL)/faults/budget_share.txt
	grep '^FAIL' $(IMPL)/faults/budget_share.txt
	grep "^FAIL budget/setup/u_slice0/ro_valid: top's share 648.2 ps" $(IMPL)/faults/budget_share.txt

# slice views against flat timing
# The top alone, with the slices as their Liberty views, must be at most 3 ps more optimistic than
# check-flat-timing's port table for every slice port group: setup at the slow corner, hold at the fast.
IMPL_SLICE_VIEWS ?= build/gsr_slice
impl_abstract = env -u GSR_TEST_FREE $(IMPL_ENV) GSR_MODE=func GSR_CORNER=$(1) GSR_SDC=flow/gsr_top/func.sdc \
	GSR_TOP_NETLIST=$(IMPL_TOP_NETLIST) GSR_TOP_SPEF=$(call impl_spef,TOP,$(1)) GSR_CLOCKS=$(IMPL_CLOCKS) \
	GSR_SLICE_LIB=$(IMPL_SLICE_VIEWS)/gsr_slice_$(1).lib GSR_PORT_TABLE=$(IMPL)/abstract/func_$(1)_ports.tsv \
	GSR_FLAT_TABLE=$(IMPL)/flat/func_$(1)_ports.tsv GSR_COMPARE_TABLE=$(IMPL)/abstract/func_$(1)_compare.tsv \
	sta -no_init -exit scripts/impl_checks/top_alone_ports.tcl > $(IMPL)/abstract/func_$(1).log 2>&1; \
	grep -E '^(PASS|FAIL) abstract/' $(IMPL)/abstract/func_$(1).log; grep -q '^0 failed$$' $(IMPL)/abstract/func_$(1).log

.PHONY: check-abstract
check-abstract:
	mkdir -p $(IMPL)/abstract
	@status=0; { $(call impl_abstract,slow); } || status=1; { $(call impl_abstract,fast); } || status=1; exit $$status

# the top's own views against the top alone
# Each corner times gsr_top alone as sign-off does, then a one-instance design around the top's
# Liberty view, both in OpenSTA under the top's func SDC, and compares the times at every top port:
# setup at the slow corner and hold at the fast one, the view at most 3 ps more optimistic.
IMPL_TOP_VIEWS ?= build/gsr_top
# impl_top_side CORNER: the top alone, its port table in $(IMPL)/top_view/top_CORNER.tsv
impl_top_side = env -u GSR_TEST_FREE $(IMPL_ENV) GSR_SIDE=top GSR_CORNER=$(1) GSR_SDC=flow/gsr_top/func.sdc \
	GSR_TOP_NETLIST=$(IMPL_TOP_NETLIST) GSR_TOP_SPEF=$(call impl_spef,TOP,$(1)) GSR_CLOCKS=$(IMPL_CLOCKS) \
	GSR_SLICE_LIB=$(IMPL_SLICE_VIEWS)/gsr_slice_$(1).lib GSR_PORT_TABLE=$(IMPL)/top_view/top_$(1).tsv \
	sta -no_init -exit scripts/impl_checks/top_view_ports.tcl > $(IMPL)/top_view/top_$(1).log 2>&1 || \
	{ grep -E '^FAIL' $(IMPL)/top_view/top_$(1).log; echo "FAIL top_view/func/$(1): the top's session failed ($(IMPL)/top_view/top_$(1).log)"; false; }
# impl_top_view CORNER LIB WORK: the view against the top's table, its PASS and FAIL lines
impl_top_view = env -u GSR_TEST_FREE $(IMPL_ENV) GSR_SIDE=view GSR_CORNER=$(1) GSR_SDC=flow/gsr_top/func.sdc \
	GSR_TOP_LIB=$(2) GSR_CLOCKS=$(IMPL_CLOCKS) GSR_TOP_TABLE=$(IMPL)/top_view/top_$(1).tsv \
	GSR_PORT_TABLE=$(3)/view_$(1).tsv GSR_COMPARE_TABLE=$(3)/compare_$(1).tsv \
	sta -no_init -exit scripts/impl_checks/top_view_ports.tcl > $(3)/view_$(1).log 2>&1; \
	grep -E '^(PASS|FAIL) top_view/' $(3)/view_$(1).log; grep -q '^0 failed$$' $(3)/view_$(1).log

.PHONY: check-abstract-top check-abstract-top-fault
check-abstract-top:
	mkdir -p $(IMPL)/top_view
	rm -f $(IMPL)/top_view/*.tsv $(IMPL)/top_view/*.log
	@status=0; \
	if $(call impl_top_side,slow); then { $(call impl_top_view,slow,$(IMPL_TOP_VIEWS)/gsr_top_slow.lib,$(IMPL)/top_view); } \
	  || status=1; else status=1; fi; \
	if $(call impl_top_side,fast); then { $(call impl_top_view,fast,$(IMPL_TOP_VIEWS)/gsr_top_fast.lib,$(IMPL)/top_view); } \
	  || status=1; else status=1; fi; \
	exit $$status

# Two planted faults on the top tables of the last check-abstract-top run: the slow view with the setup
# tables of out_ready 20 ps smaller, and the fast view with the early clock-to-output arc of ln_ready
# 20 ps later. Each must fail and name its port.
check-abstract-top-fault:
	mkdir -p $(IMPL)/faults/top_view
	tclsh tests/cases/impl_top_view_fault.tcl $(IMPL_TOP_VIEWS)/gsr_top_slow.lib $(IMPL)/faults/top_view/gsr_top_slow.lib \
	  out_ready setup_rising -20
	tclsh tests/cases/impl_top_view_fault.tcl $(IMPL_TOP_VIEWS)/gsr_top_fast.lib $(IMPL)/faults/top_view/gsr_top_fast.lib \
	  ln_ready rising_edge 20 early
	@! { $(call impl_top_view,slow,$(IMPL)/faults/top_view/gsr_top_slow.lib,$(IMPL)/faults/top_view); } \
	  > $(IMPL)/faults/top_view/slow.txt
	@! { $(call impl_top_view,fast,$(IMPL)/faults/top_view/gsr_top_fast.lib,$(IMPL)/faults/top_view); } \
	  > $(IMPL)/faults/top_view/fast.txt
	cat $(IMPL)/faults/top_view/slow.txt $(IMPL)/faults/top_view/fast.txt
	grep '^FAIL top_view/func/slow/out_ready: setup at most [0-9.]* ps more optimistic than the top (out_ready ' \
	  $(IMPL)/faults/top_view/slow.txt
	grep '^FAIL top_view/func/fast/ln_outputs: hold at most [0-9.]* ps more optimistic than the top (ln_ready ' \
	  $(IMPL)/faults/top_view/fast.txt
