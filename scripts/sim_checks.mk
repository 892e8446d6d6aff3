# Scan shift and four-state simulation checks of the gate-level netlists, under Icarus
#
# Both read the routed netlists by default. Other netlists go on the command line, for example the
# placed ones that sim-netlists-placed writes:
#   make check-scan-shift NETLIST_SLICE=build/checks_sim/gsr_slice_placed.v \
#     NETLIST_TOP=build/checks_sim/gsr_top_placed.v

NETLIST_SLICE ?= build/gsr_slice/final.v
NETLIST_TOP ?= build/gsr_top/final.v
SIM_CHECKS := build/checks_sim
SIM_FAULTS := $(SIM_CHECKS)/fault
SRAM_MODELS := sim/fakeram_256x128.sv sim/fakeram7_64x28.sv
SLICE_STUB := scripts/scan_shift/gsr_slice_stub.v
YOSYS ?= yosys

scan_shift = python3 scripts/scan_shift/scan_shift.py --platform $(PLATFORM_DIR)
four_state = python3 scripts/four_state/four_state.py --platform $(PLATFORM_DIR) --package rtl/gsr_pkg.sv \
  --models $(SRAM_MODELS)

# result FILE COMMAND: run a check, keep its lines in FILE and show them, and keep its exit status
result = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1; check_status=$$?; cat $(1); test $$check_status -eq 0; }

# rtl_view FILE VIEW BLACKBOXES: Yosys's behavioural Verilog of the RTL for Icarus, with the modules in
# BLACKBOXES left as instances, or a FAIL line for VIEW
rtl_view = mkdir -p $(dir $(1)) && GSR_VIEW_RTL="$(wildcard rtl/*.sv)" GSR_VIEW_MODELS="$(SRAM_MODELS)" \
  GSR_VIEW_BLACKBOXES="$(3)" GSR_VIEW_OUT=$(1) $(YOSYS) -q -l $(basename $(1)).log -c scripts/four_state/rtl_view.tcl \
  > /dev/null 2>&1 || { echo "FAIL four_state gsr_top $(2): Yosys wrote no RTL view, see $(basename $(1)).log"; false; }

.PHONY: sim-netlists-placed check-scan-shift check-scan-shift-fault check-four-state check-four-state-rtl \
  check-four-state-fault

# placed netlists for development, before the routed ones exist
sim-netlists-placed:
	mkdir -p $(SIM_CHECKS)
	for level in gsr_slice gsr_top; do \
	  GSR_SIM_DB=build/$$level/6_placed.odb GSR_SIM_NETLIST=$(SIM_CHECKS)/$${level}_placed.v \
	    $(OPENROAD) -no_init -exit scripts/scan_shift/write_netlist.tcl > $(SIM_CHECKS)/$${level}_placed.log 2>&1 \
	    && test -s $(SIM_CHECKS)/$${level}_placed.v || exit 1; \
	done

# scan shift
# The slice is simulated alone. At the top the slices are hard macros, each a one-stage stub, so the
# top's check covers its own flops and the order of the slices on its chain.
check-scan-shift:
	status=0; \
	$(call result,$(SIM_CHECKS)/scan_shift_gsr_slice.txt,$(scan_shift) --level gsr_slice \
	  --netlist $(NETLIST_SLICE) --work $(SIM_CHECKS)/scan_shift --models $(SRAM_MODELS)) || status=1; \
	$(call result,$(SIM_CHECKS)/scan_shift_gsr_top.txt,$(scan_shift) --level gsr_top \
	  --netlist $(NETLIST_TOP) --work $(SIM_CHECKS)/scan_shift --stub $(SLICE_STUB)) || status=1; \
	exit $$status

# Three faults, each in a copy: the slice's middle chain flop with its scan input open, the same flop
# named as a spare, and the top's middle chain flop skipped by the next one. Each run must fail and
# name the flop.
check-scan-shift-fault:
	mkdir -p $(SIM_FAULTS)
	python3 tests/cases/scan_shift_fault.py --level gsr_slice --netlist $(NETLIST_SLICE) --platform $(PLATFORM_DIR) \
	  --fault open_si --out $(SIM_FAULTS)/gsr_slice_open_si.v > $(SIM_FAULTS)/open_si.flop
	! { $(call result,$(SIM_FAULTS)/scan_shift_open_si.txt,$(scan_shift) --level gsr_slice \
	  --netlist $(SIM_FAULTS)/gsr_slice_open_si.v --work $(SIM_FAULTS)/scan_shift --models $(SRAM_MODELS)); }
	grep -q '^FAIL scan_shift gsr_slice: scan_out stays unknown' $(SIM_FAULTS)/scan_shift_open_si.txt
	grep -qF -- "SI of $$(cat $(SIM_FAULTS)/open_si.flop) is unconnected" $(SIM_FAULTS)/scan_shift_open_si.txt
	@echo "PASS scan_shift_fault gsr_slice open_si: the check failed at $$(cat $(SIM_FAULTS)/open_si.flop)"
	python3 tests/cases/scan_shift_fault.py --level gsr_slice --netlist $(NETLIST_SLICE) --platform $(PLATFORM_DIR) \
	  --fault spare_on_chain --out $(SIM_FAULTS)/gsr_slice_spare.v > $(SIM_FAULTS)/spare.flop
	! { $(call result,$(SIM_FAULTS)/scan_shift_spare.txt,$(scan_shift) --level gsr_slice \
	  --netlist $(SIM_FAULTS)/gsr_slice_spare.v --work $(SIM_FAULTS)/scan_shift --models $(SRAM_MODELS)); }
	grep -qF -- "1 spare flop on the chain, first $$(cat $(SIM_FAULTS)/spare.flop)" $(SIM_FAULTS)/scan_shift_spare.txt
	@echo "PASS scan_shift_fault gsr_slice spare_on_chain: the check failed at $$(cat $(SIM_FAULTS)/spare.flop)"
	python3 tests/cases/scan_shift_fault.py --level gsr_top --netlist $(NETLIST_TOP) --platform $(PLATFORM_DIR) \
	  --models $(SLICE_STUB) --fault bypass --out $(SIM_FAULTS)/gsr_top_bypass.v > $(SIM_FAULTS)/bypass.flop
	! { $(call result,$(SIM_FAULTS)/scan_shift_bypass.txt,$(scan_shift) --level gsr_top \
	  --netlist $(SIM_FAULTS)/gsr_top_bypass.v --work $(SIM_FAULTS)/scan_shift --stub $(SLICE_STUB)); }
	grep -q '^FAIL scan_shift gsr_top: scan_out gives the pattern back after' $(SIM_FAULTS)/scan_shift_bypass.txt
	grep -qF -- "not on the chain from scan_out, first $$(cat $(SIM_FAULTS)/bypass.flop)" \
	  $(SIM_FAULTS)/scan_shift_bypass.txt
	@echo "PASS scan_shift_fault gsr_top bypass: the check failed at $$(cat $(SIM_FAULTS)/bypass.flop)"

# four-state reset and idle
# The gate-level top with its slices' netlist, then Yosys's view of the top's RTL with the same slice
# netlist, then the view of the whole RTL.
check-four-state:
	status=0; \
	$(call result,$(SIM_CHECKS)/four_state_netlist.txt,$(four_state) --view netlist --top $(NETLIST_TOP) \
	  --slice $(NETLIST_SLICE) --work $(SIM_CHECKS)/four_state) || status=1; \
	{ $(call rtl_view,$(SIM_CHECKS)/four_state/gsr_top_rtl_top.v,rtl_top,gsr_slice) && \
	  $(call result,$(SIM_CHECKS)/four_state_rtl_top.txt,$(four_state) --view rtl_top \
	    --top $(SIM_CHECKS)/four_state/gsr_top_rtl_top.v --slice $(NETLIST_SLICE) --work $(SIM_CHECKS)/four_state); } || status=1; \
	$(MAKE) --no-print-directory check-four-state-rtl || status=1; \
	exit $$status

check-four-state-rtl:
	$(call rtl_view,$(SIM_CHECKS)/four_state/gsr_top_rtl.v,rtl,)
	$(call result,$(SIM_CHECKS)/four_state_rtl.txt,$(four_state) --view rtl --top $(SIM_CHECKS)/four_state/gsr_top_rtl.v \
	  --work $(SIM_CHECKS)/four_state)

# out_valid's flop with its reset removed, in a copy of the top's netlist and in a copy of the view of
# the top's RTL
check-four-state-fault:
	mkdir -p $(SIM_FAULTS)
	python3 tests/cases/four_state_fault.py --netlist $(NETLIST_TOP) --platform $(PLATFORM_DIR) --output out_valid \
	  --out $(SIM_FAULTS)/gsr_top_no_reset.v > $(SIM_FAULTS)/no_reset.flop
	! { $(call result,$(SIM_FAULTS)/four_state_no_reset.txt,$(four_state) --view netlist \
	  --top $(SIM_FAULTS)/gsr_top_no_reset.v --slice $(NETLIST_SLICE) --work $(SIM_FAULTS)/four_state); }
	grep -q '^FAIL four_state gsr_top netlist: out_valid unknown' $(SIM_FAULTS)/four_state_no_reset.txt
	@echo "PASS four_state_fault out_valid: the check failed with the reset of $$(cat $(SIM_FAULTS)/no_reset.flop) removed"
	$(call rtl_view,$(SIM_FAULTS)/gsr_top_rtl_top.v,rtl_top,gsr_slice)
	python3 tests/cases/four_state_fault.py --view rtl --netlist $(SIM_FAULTS)/gsr_top_rtl_top.v --platform $(PLATFORM_DIR) \
	  --output out_valid --out $(SIM_FAULTS)/gsr_top_rtl_no_reset.v > $(SIM_FAULTS)/rtl_no_reset.register
	! { $(call result,$(SIM_FAULTS)/four_state_rtl_no_reset.txt,$(four_state) --view rtl_top \
	  --top $(SIM_FAULTS)/gsr_top_rtl_no_reset.v --slice $(NETLIST_SLICE) --work $(SIM_FAULTS)/four_state); }
	grep -q '^FAIL four_state gsr_top rtl_top: out_valid unknown' $(SIM_FAULTS)/four_state_rtl_no_reset.txt
	@echo "PASS four_state_fault out_valid, RTL view: the check failed with the reset of $$(cat $(SIM_FAULTS)/rtl_no_reset.register) removed"
