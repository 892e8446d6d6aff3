# Sotkamo-GSR build: synthesis with ORFS, then the project's own OpenROAD stages

SHELL := /bin/bash
GSR_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := $(GSR_ROOT)/build
THREADS ?= 8
OPENROAD ?= openroad
# signoff reads the SDCs, which leave scan_en and test_mode free when GSR_TEST_FREE is set (exported
# for the flow below): every signoff call runs without it, so that func holds them at 0.
SIGNOFF := env -u GSR_TEST_FREE signoff

export GSR_ROOT FLOW_HOME PLATFORM_DIR THREADS

# The platform's config.mk overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4
# has no scan twin and the scan swap needs DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow leaves scan_en and test_mode free, so that shift paths are repaired too.
export GSR_TEST_FREE := 1

.PHONY: all model ci ci-flow
all: slice-place top-place

model:
	sh model/run.sh

# synthesis
# orfs LEVEL RTL_DIR WORK: ORFS synthesis of one level into its own work folder
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(GSR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(3) GSR_RTL=$(2) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

SLICE_RTL := $(wildcard rtl/gsr_pkg.sv rtl/gsr_clock_gate.sv rtl/gsr_ram_*.sv rtl/gsr_slice*.sv)
TOP_RTL := $(wildcard rtl/*.sv)

build/gsr_slice/1_synth.v: $(SLICE_RTL) flow/gsr_slice/config.mk flow/common/asap7.mk
	mkdir -p build/gsr_slice
	$(call orfs,gsr_slice,$(GSR_ROOT)/rtl,$(BUILD)/gsr_slice/orfs) synth
	cp build/gsr_slice/orfs/results/asap7/gsr_slice/base/1_2_yosys.v $@
	cp build/gsr_slice/orfs/reports/asap7/gsr_slice/base/synth_stat.txt build/gsr_slice/1_synth_stat.txt

# The top's netlist is taken from Yosys directly: ORFS's own database step needs a LEF for the slices,
# which exist only once the slice is placed.
build/gsr_top/1_synth.v: $(TOP_RTL) flow/gsr_top/config.mk flow/common/asap7.mk
	mkdir -p build/gsr_top
	$(call orfs,gsr_top,$(GSR_ROOT)/rtl,$(BUILD)/gsr_top/orfs) $(BUILD)/gsr_top/orfs/results/asap7/gsr_top/base/1_2_yosys.v
	cp build/gsr_top/orfs/results/asap7/gsr_top/base/1_2_yosys.v $@
	cp build/gsr_top/orfs/reports/asap7/gsr_top/base/synth_stat.txt build/gsr_top/1_synth_stat.txt

# OpenROAD stages
# Each stage reads the previous stage's database from build/LEVEL and writes its own, so any stage can
# be rerun alone (make slice-place, or touch the stage's script).
stage = cd build/$(1) && GSR_LEVEL=$(1) $(OPENROAD) -no_init -threads $(THREADS) -exit $(GSR_ROOT)/flow/$(2) \
	2>&1 | tee $(3).log; test $${PIPESTATUS[0]} -eq 0

# slice
build/gsr_slice/2_floorplan.odb: build/gsr_slice/1_synth.v flow/gsr_slice/floorplan.tcl flow/common/open.tcl
	$(call stage,gsr_slice,gsr_slice/floorplan.tcl,2_floorplan)

build/gsr_slice/3_pdn.odb: build/gsr_slice/2_floorplan.odb flow/gsr_slice/pdn.tcl
	$(call stage,gsr_slice,gsr_slice/pdn.tcl,3_pdn)

build/gsr_slice/4_scan.odb: build/gsr_slice/3_pdn.odb flow/common/scan.tcl scripts/scan.tcl
	$(call stage,gsr_slice,common/scan.tcl,4_scan)

build/gsr_slice/5_global.odb: build/gsr_slice/4_scan.odb flow/common/global_place.tcl scripts/scan.tcl \
  flow/gsr_slice/func.sdc flow/gsr_slice/settings.tcl
	$(call stage,gsr_slice,common/global_place.tcl,5_global)

build/gsr_slice/6_placed.odb: build/gsr_slice/5_global.odb flow/common/detail_place.tcl flow/gsr_slice/func.sdc
	$(call stage,gsr_slice,common/detail_place.tcl,6_placed)

# views LEVEL CORNER: a hardened level's LEF abstract (with the slow corner) and Liberty view of one
# corner, read from an SDC without input drivers
views = cd build/$(1) && GSR_LEVEL=$(1) GSR_CORNERS=$(2) GSR_VIEWS=1 $(OPENROAD) -no_init -threads $(THREADS) \
	-exit $(GSR_ROOT)/flow/common/abstract.tcl > 12_views_$(2).log 2>&1

# slice views for the top from the routed slice, one session a corner
SLICE_VIEWS := build/gsr_slice/gsr_slice.lef build/gsr_slice/gsr_slice_slow.lib build/gsr_slice/gsr_slice_fast.lib \
  build/gsr_slice/gsr_slice_typical.lib
build/gsr_slice/gsr_slice.lef build/gsr_slice/gsr_slice_slow.lib &: build/gsr_slice/final.odb flow/common/abstract.tcl
	$(call views,gsr_slice,slow)
build/gsr_slice/gsr_slice_fast.lib: build/gsr_slice/final.odb flow/common/abstract.tcl
	$(call views,gsr_slice,fast)
build/gsr_slice/gsr_slice_typical.lib: build/gsr_slice/final.odb flow/common/abstract.tcl
	$(call views,gsr_slice,typical)

# port_report LEVEL STAGE: the port registers' clock arrival against the mean at each corner, on the
# stage's estimates (the top only, whose port registers sign-off holds to the mean)
port_report = $(if $(filter gsr_top,$(1)),rm -f build/$(1)/$(2)_port_registers.txt; for corner in slow typical fast; do \
	(cd build/$(1) && GSR_LEVEL=$(1) GSR_STAGE=$(2) GSR_CORNERS=$$corner $(OPENROAD) -no_init -threads $(THREADS) \
	-exit $(GSR_ROOT)/flow/common/port_register_report.tcl > $(2)_port_registers_$$corner.log 2>&1) || exit 1; done; \
	cat build/$(1)/$(2)_port_registers.txt,true)

# clock tree, routing, final database and GDS, at either level
define back_end
build/$(1)/7_cts.odb: build/$(1)/6_placed.odb flow/common/cts.tcl flow/common/clock.tcl flow/$(1)/settings.tcl \
  flow/$(1)/func.sdc flow/common/port_registers.tcl flow/common/port_register_report.tcl $$(wildcard flow/$(1)/budgets.tcl)
	$$(call stage,$(1),common/cts.tcl,7_cts)
	$$(call port_report,$(1),7_cts)

build/$(1)/8_grt.odb: build/$(1)/7_cts.odb flow/common/global_route.tcl flow/common/global_route_again.tcl \
  flow/common/global_route_end.tcl $$(wildcard flow/$(1)/budgets.tcl)
	$$(call stage,$(1),common/global_route.tcl,8_grt)
	$$(call port_report,$(1),8_grt)

# A level's listed resizes (flow/LEVEL/eco_resize.tcl), if any, after global route
build/$(1)/8_eco.odb: build/$(1)/8_grt.odb flow/common/eco.tcl $$(wildcard flow/$(1)/eco_resize.tcl)
	$$(call stage,$(1),common/eco.tcl,8_eco)

build/$(1)/9_route.odb: build/$(1)/8_eco.odb flow/common/detail_route.tcl
	$$(call stage,$(1),common/detail_route.tcl,9_route)

# A level's listed edits on the routed database (flow/LEVEL/eco_route.tcl), if any
build/$(1)/9_eco_route.odb: build/$(1)/9_route.odb flow/common/route_eco.tcl flow/common/spares.tcl \
  $$(wildcard flow/$(1)/eco_route.tcl flow/$(1)/spares.tcl)
	$$(call stage,$(1),common/route_eco.tcl,9_eco_route)

build/$(1)/final.odb: build/$(1)/9_eco_route.odb flow/common/final.tcl
	$$(call stage,$(1),common/final.tcl,10_final)

build/$(1)/final.gds: build/$(1)/final.odb scripts/stream_gds.sh
	GSR_ROOT=$$(GSR_ROOT) PLATFORM_DIR=$$(PLATFORM_DIR) FLOW_HOME=$$(FLOW_HOME) scripts/stream_gds.sh $(1) \
	  > build/$(1)/11_gds.log 2>&1 || { tail -20 build/$(1)/11_gds.log; exit 1; }
endef
$(eval $(call back_end,gsr_slice))
$(eval $(call back_end,gsr_top))
build/gsr_top/final.gds: build/gsr_slice/final.gds

# top views for the chip from the routed top, one session a corner
TOP_VIEWS := build/gsr_top/gsr_top.lef build/gsr_top/gsr_top_slow.lib build/gsr_top/gsr_top_fast.lib \
  build/gsr_top/gsr_top_typical.lib
build/gsr_top/gsr_top.lef build/gsr_top/gsr_top_slow.lib &: build/gsr_top/final.odb flow/common/abstract.tcl
	$(call views,gsr_top,slow)
build/gsr_top/gsr_top_fast.lib: build/gsr_top/final.odb flow/common/abstract.tcl
	$(call views,gsr_top,fast)
build/gsr_top/gsr_top_typical.lib: build/gsr_top/final.odb flow/common/abstract.tcl
	$(call views,gsr_top,typical)

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-global slice-place slice-abstract \
  slice-cts slice-grt slice-route slice-final slice-gds
slice-synth: build/gsr_slice/1_synth.v
slice-floorplan: build/gsr_slice/2_floorplan.odb
slice-pdn: build/gsr_slice/3_pdn.odb
slice-scan: build/gsr_slice/4_scan.odb
slice-global: build/gsr_slice/5_global.odb
slice-place: build/gsr_slice/6_placed.odb
slice-cts: build/gsr_slice/7_cts.odb
slice-grt: build/gsr_slice/8_grt.odb
slice-route: build/gsr_slice/9_route.odb
slice-final: build/gsr_slice/final.odb
slice-gds: build/gsr_slice/final.gds
slice-abstract: $(SLICE_VIEWS)

# top

build/gsr_top/2_floorplan.odb: build/gsr_top/1_synth.v $(SLICE_VIEWS) flow/gsr_top/floorplan.tcl flow/common/open.tcl
	$(call stage,gsr_top,gsr_top/floorplan.tcl,2_floorplan)

build/gsr_top/3_pdn.odb: build/gsr_top/2_floorplan.odb flow/gsr_top/pdn.tcl
	$(call stage,gsr_top,gsr_top/pdn.tcl,3_pdn)

build/gsr_top/4_scan.odb: build/gsr_top/3_pdn.odb flow/common/scan.tcl scripts/scan.tcl
	$(call stage,gsr_top,common/scan.tcl,4_scan)

build/gsr_top/5_global.odb: build/gsr_top/4_scan.odb flow/common/global_place.tcl scripts/scan.tcl \
  flow/gsr_top/func.sdc flow/gsr_top/settings.tcl flow/gsr_top/latency.tcl flow/gsr_top/merge_region.tcl \
  flow/gsr_top/budgets.tcl
	$(call stage,gsr_top,common/global_place.tcl,5_global)

build/gsr_top/6_placed.odb: build/gsr_top/5_global.odb flow/common/detail_place.tcl flow/gsr_top/func.sdc \
  flow/gsr_top/latency.tcl flow/gsr_top/budgets.tcl
	$(call stage,gsr_top,common/detail_place.tcl,6_placed)

.PHONY: top-synth top-floorplan top-pdn top-scan top-global top-place top-cts top-grt top-route top-final top-gds \
  top-abstract
top-synth: build/gsr_top/1_synth.v
top-floorplan: build/gsr_top/2_floorplan.odb
top-pdn: build/gsr_top/3_pdn.odb
top-scan: build/gsr_top/4_scan.odb
top-global: build/gsr_top/5_global.odb
top-place: build/gsr_top/6_placed.odb
top-cts: build/gsr_top/7_cts.odb
top-grt: build/gsr_top/8_grt.odb
top-route: build/gsr_top/9_route.odb
top-final: build/gsr_top/final.odb
top-gds: build/gsr_top/final.gds
top-abstract: $(TOP_VIEWS)

# checks
# check-floorplan holds a placed level to the floorplan and scan targets. check-floorplan-faults runs
# it on a copy with three planted faults and passes only if each is reported.
LEVEL ?= gsr_slice
CHECK_DB ?= build/$(LEVEL)/6_placed.odb
check_env = GSR_ROOT=$(GSR_ROOT) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: check-floorplan check-floorplan-faults
check-floorplan:
	cd build/$(LEVEL) && $(check_env) GSR_LEVEL=$(LEVEL) GSR_CHECK_DB=$(GSR_ROOT)/$(CHECK_DB) \
	  $(OPENROAD) -no_init -exit $(GSR_ROOT)/scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|SKIP|[0-9]+ failed)' \
	  | tee check_floorplan.txt; test $${PIPESTATUS[0]} -eq 0

check-floorplan-faults:
	cd build/gsr_slice && $(check_env) GSR_CHECK_DB=$(GSR_ROOT)/$(CHECK_DB) GSR_FAULT_DB=faults.odb \
	  $(OPENROAD) -no_init -exit $(GSR_ROOT)/tests/cases/floorplan_faults.tcl > faults.log 2>&1
	cd build/gsr_slice && $(check_env) GSR_LEVEL=gsr_slice GSR_CHECK_DB=faults.odb \
	  $(OPENROAD) -no_init -exit $(GSR_ROOT)/scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|SKIP|[0-9]+ failed)' \
	  > check_faults.txt; test $${PIPESTATUS[0]} -ne 0
	grep '^FAIL macros/orientation' build/gsr_slice/check_faults.txt
	grep '^FAIL pins/sides' build/gsr_slice/check_faults.txt
	grep '^FAIL scan/chain' build/gsr_slice/check_faults.txt

# CI: the slice through global placement; its constraints in both modes as sign-off reads them (no
# unconstrained endpoint, no name that matches nothing), macros, supplies, and the floorplan and scan
# targets
# ci_constraints MODE SDC LOG: the constraint, macro and supply check of the placed slice in one mode
ci_constraints = (cd build/gsr_slice && env -u GSR_TEST_FREE $(check_env) GSR_LEVEL=gsr_slice GSR_MODE=$(1) GSR_SDC=$(2) \
	  $(OPENROAD) -no_init -exit $(GSR_ROOT)/flow/common/ci_checks.tcl > $(3) 2>&1) && \
	! grep -E "\[WARNING STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)" build/gsr_slice/$(3)

ci-flow: build/gsr_slice/5_global.odb
	$(call ci_constraints,func,$(GSR_ROOT)/flow/gsr_slice/func.sdc,ci_func.log) || \
	  { grep -E 'FAIL|Warning|not found' build/gsr_slice/ci_func.log | head -40; exit 1; }
	$(call ci_constraints,shift,$(GSR_ROOT)/flow/gsr_slice/shift.sdc,ci_shift.log) || \
	  { grep -E 'FAIL|Warning|not found' build/gsr_slice/ci_shift.log | head -40; exit 1; }
	$(MAKE) --no-print-directory check-constraints-fault
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=build/gsr_slice/5_global.odb
	$(MAKE) --no-print-directory check-floorplan-faults CHECK_DB=build/gsr_slice/5_global.odb

# The same check on a copy of the functional constraints with a mistyped port passes only if it fails
# and names the port.
.PHONY: check-constraints-fault
check-constraints-fault: build/gsr_slice/5_global.odb
	! { $(call ci_constraints,func,$(GSR_ROOT)/tests/cases/func_mistyped.sdc,ci_fault.log); }
	grep "port 'st_evicted' not found" build/gsr_slice/ci_fault.log

ci: ci-flow ci-function ci-model-test ci-early

# CI, function: lock, design, bench and coverage at the top, where every module's RTL is tested, and
# mutants at both levels; signoff exits non-zero on a failure that signoff/pending does not list
.PHONY: ci-function ci-model-test ci-early
ci-function:
	$(SIGNOFF) run signoff/gsr_top.toml --only lock,design,bench,coverage,mutants --out build/ci/gsr_top_function
	$(SIGNOFF) run signoff/gsr_slice.toml --only lock,design,bench,mutants --out build/ci/gsr_slice_function

ci-model-test:
	python3 -m pytest -q model/test_gsr_model.py

# CI, constraints before routing: the slice on its global placement, the top on its netlist
ci-early: build/gsr_slice/5_global.odb build/gsr_top/1_synth.v
	$(SIGNOFF) run signoff/gsr_slice.toml --early build/gsr_slice/5_global.odb --out build/ci/gsr_slice_early
	$(SIGNOFF) run signoff/gsr_top.toml --early build/gsr_top/1_synth.v --out build/ci/gsr_top_early

# sign-off
# Every level to GDS, then signoff on the slice, then on the top with the slice as a hardened block,
# then the project's own checks. signoff writes to build/signoff/NAME, where the top's levels check
# finds the slice's run.
.PHONY: signoff signoff-slice signoff-top own-checks
signoff: signoff-slice signoff-top top-abstract
	$(MAKE) --no-print-directory own-checks IMPL_FINAL=1

signoff-slice: build/gsr_slice/final.gds $(SLICE_VIEWS)
	$(SIGNOFF) run signoff/gsr_slice.toml

signoff-top: build/gsr_top/final.gds signoff-slice
	$(SIGNOFF) run signoff/gsr_top.toml

own-checks: check-scan-shift check-scan-shift-fault check-four-state check-four-state-fault \
  check-slvt check-slvt-fault check-utilisation check-utilisation-fault check-idle-power check-idle-power-fault \
  check-flat-timing check-flat-timing-fault check-budget-share check-budget-share-fault \
  check-abstract check-abstract-top check-abstract-top-fault

# sizing
# Slice cell counts at several PRODUCERS settings, each synthesized from a copy of the RTL with the
# package changed; rtl/ is never touched.
SIZING ?= 8 12 16 20 24 32
SIZING_JOBS ?= 2
.PHONY: sizing sizing-one
sizing:
	mkdir -p build/sizing
	printf '%s\n' $(SIZING) | xargs -P $(SIZING_JOBS) -I{} $(MAKE) --no-print-directory sizing-one PRODUCERS={}
	for p in $(SIZING); do \
	  printf '%s %s\n' $$p "$$(awk '/cells$$/ {n=$$1} END {print n}' build/sizing/P$$p/synth_stat.txt)"; \
	done | tee build/sizing/cells.txt

sizing-one:
	rm -rf build/sizing/P$(PRODUCERS)
	mkdir -p build/sizing/P$(PRODUCERS)/rtl
	cp rtl/*.sv build/sizing/P$(PRODUCERS)/rtl/
	sed -i 's/localparam int PRODUCERS = [0-9]*;/localparam int PRODUCERS = $(PRODUCERS);/' build/sizing/P$(PRODUCERS)/rtl/gsr_pkg.sv
	grep -q 'PRODUCERS = $(PRODUCERS);' build/sizing/P$(PRODUCERS)/rtl/gsr_pkg.sv
	$(call orfs,gsr_slice,$(BUILD)/sizing/P$(PRODUCERS)/rtl,$(BUILD)/sizing/P$(PRODUCERS)/orfs) NUM_CORES=4 synth \
	  > build/sizing/P$(PRODUCERS)/synth.log 2>&1
	cp build/sizing/P$(PRODUCERS)/orfs/reports/asap7/gsr_slice/base/synth_stat.txt build/sizing/P$(PRODUCERS)/

# placement pictures for runs/pictures (committed with this generator)
SLICE_UNITS := u_tag,u_ring,u_release,u_output,u_write,u_alloc,u_tracker
TOP_UNITS := u_crossbar,g_port,u_launch,u_sequencer,u_merge,u_reg,u_reset
LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef,$(PLATFORM_DIR)/lef/fakeram_256x128.lef,$(PLATFORM_DIR)/lef/fakeram7_64x28.lef
.PHONY: pictures
pictures:
	mkdir -p runs/pictures
	GSR_ODB=build/gsr_slice/6_placed.odb GSR_DEF=build/gsr_slice/6_placed.def $(OPENROAD) -no_init -exit scripts/write_def.tcl > build/gsr_slice/def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/gsr_slice/6_placed.def -rd lef_files=$(LEFS) \
	  -rd png=runs/pictures/slice_placed.png -rd units=$(SLICE_UNITS)
	GSR_ODB=build/gsr_top/6_placed.odb GSR_DEF=build/gsr_top/6_placed.def $(OPENROAD) -no_init -exit scripts/write_def.tcl > build/gsr_top/def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/gsr_top/6_placed.def \
	  -rd lef_files=$(LEFS),build/gsr_slice/gsr_slice.lef -rd png=runs/pictures/top_placed.png -rd units=$(TOP_UNITS)

# routed pictures from the final DEFs, named by run: make pictures-routed SLICE_RUN=S23 TOP_RUN=T16
.PHONY: pictures-routed
pictures-routed:
	mkdir -p runs/pictures
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/gsr_slice/final.def -rd lef_files=$(LEFS) \
	  -rd png=runs/pictures/slice_routed_$(SLICE_RUN).png -rd units=$(SLICE_UNITS) -rd spares=spare_
	test ! -f build/gsr_top/final.def || klayout -zz -r scripts/layout_picture.py -rd def_file=build/gsr_top/final.def \
	  -rd lef_files=$(LEFS),build/gsr_slice/gsr_slice.lef -rd png=runs/pictures/top_routed_$(TOP_RUN).png -rd units=$(TOP_UNITS) \
	  -rd spares=spare_

# the project's own simulation checks of the gate-level netlists
include scripts/sim_checks.mk

# the project's own implementation checks: SLVT share, slice shape and top channels, idle power, flat timing
include scripts/impl_checks.mk
include scripts/handoff.mk
