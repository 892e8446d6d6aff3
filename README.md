# Sotkamo-GSR

Sotkamo-GSR is the geometry-shader output ring and vertex-reuse cache of a GPU geometry engine.
Geometry-shader waves write their vertices and strip cuts into an on-chip ring over four 128-bit
write ports; the block finds repeated vertices in a four-way tag store, rebuilds the triangles of
each strip and hands them to primitive setup in launch order, one triangle and one new 256-bit
vertex a cycle. It is built in ASAP7 at 1.125 GHz (889 ps) as the top `gsr_top` and the hardened
ring slice `gsr_slice`, which is placed four times, the west pair mirrored. Each slice holds four
256x128 ring banks and four 64x28 tag ways.

![Routed ring slice](runs/pictures/slice_routed_S25.png)

The routed slice (run S25, drawn from its final DEF by `make pictures-routed`, scripts/layout_picture.py): ring banks (dark grey) in two columns against the outer edge, tag ways
stacked beside the write pins at the top of the spine edge; cells by unit: tag store red, ring
flags blue, release engine green, output queue purple, write path orange, context table olive,
strip tracker brown; filler cells light grey; spare cells black, each cluster framed.

## Status

Release 1.1 is signed off on its RTL, which changes the output merge's clock-gate enable after the
freeze (specification, section RTL freeze). The slice, run S25, and the top, run T24g, each pass a
whole `signoff run --record` (`SIGNOFF PASS gsr_slice`, `SIGNOFF PASS gsr_top`, recorded in
runs/signoff.csv) and `signoff run --release`. Both carry spare cells. Flat timing of both levels
passes all 16 items, and the top now keeps within every slice port's budget in all four contexts,
setup at SS and hold at FF (`make check-budget-share`: 200 of 200 shares; in T23g the north pair's
release stream took up to 648 ps of 600). signoff/pending is empty.

Open in 1.1, and written down plainly:

- The one-call `make signoff` of the release commit from a clean checkout has not been run for 1.1;
  the figures here come from runs S25 and T24g in the development build, made from the committed
  files (section Own checks of release 1.1).
- The slice's seed-2 mutant draw reaches 25 of 30 by the top bench alone (doc/verification.rst).
- Run T24f, the top before the third ECO round, also signed off (`--record` and `--release`) but
  failed 9 of 200 budget shares; runs/runs.csv and *Slice port budgets* keep its figures.

![Routed top](runs/pictures/top_routed_T24g.png)

The routed top (run T24g, drawn from its final DEF by scripts/layout_picture.py): the four slices
(dark grey) around the spine; cells by unit: crossbar red, write ports blue, launch allocator
green, sequencer purple, output merge orange, register block olive, reset brown; filler light grey;
spare cells black, each cluster framed. From run T24 the merge is held between the two pairs'
release pins during global placement (its block just south of the channel).

| target (specification) | measured | run |
|---|---|---|
| sustained output 1,000 vertices / 1,000 cycles | 1,000 | bench `workload` (`bench_vtx_per_kcycle`), S25 and T24g sign-off |
| sustained output 968 triangles / 1,000 cycles | 968 | same run (`bench_tri_per_kcycle`) |
| oldest producer's latency at most 12 cycles | 8 | bench `contention` and `workload` (`bench_oldest_latency_cycles`) |
| setup and hold met at 889 ps, slice, routed | setup +7.8 ps at SS, hold +5.6 ps at FF; `SIGNOFF PASS gsr_slice`, `--release` passes | S25, runs/excerpts/S25_slice_signoff.txt and S25_slice_signoff_release.txt, runs/signoff.csv |
| setup and hold met, top | setup +9.7 ps at SS, hold +6.7 ps at FF; `SIGNOFF PASS gsr_top`, `--release` passes | T24g, runs/excerpts/T24g_top_signoff_record.txt and T24g_top_signoff_release.txt, runs/signoff.csv |
| setup and hold met, flat | met: func setup +9.7 ps at SS, hold +23.9 ps at SS and +5.6 ps at FF, shift met at both corners, all 25 slice ports positive in all four contexts | T24g with S25, `make check-flat-timing IMPL_FINAL=1`, runs/flat/T24g_S25_flat_timing.txt |
| the top within each slice port's budget, every context (setup at SS, hold at FF) | met: 200 of 200 shares; release stream at most 587.4 ps of 600, `st_` at most 259.6 ps of 260 (T23g: up to 648 ps of 600; T24f: 9 shares over) | T24g with S25, `make check-budget-share IMPL_FINAL=1`, runs/budgets/share_after_setup.rst and share_after_hold.rst |
| slice views no more optimistic than flat | at most 2.7 ps, every port group, setup at SS and hold at FF (S23's first views: up to 107 ps) | T23g with S24e, `make check-abstract IMPL_FINAL=1`, runs/flat/T23g_S24e_abstract.txt, runs/abstract_accuracy.rst |
| one constraint set, rebudgeted once | done: before and after tables per port and context | doc/budgets.rst, runs/budgets/ |
| port skew at the port registers (5% of the period, 44.45 ps) | slice 23.1 ps (S24e; S25 keeps its clock tree); top 36.5 ps at SS (T23g: 40.3 ps) | S24e and T24g, signoff clocks |
| routing, DRC and LVS clean, slice | clean: no router marker, signoff routing, drc and lvs pass | S25 |
| routing, DRC and LVS clean, top | clean: the router and each ECO route end with no marker, signoff routing, drc and lvs pass | T24g |
| slice about 1:1.6 at 53% | 100.6 x 168.2 um core (fixed at RTL freeze), 1:1.67, 53.0% at the floorplan; die 17,031 um2 against the locked 17,100 um2 | S25, signoff goals |
| channels at most 12 um | 10.8 um between the north and south pairs | floorplan, `make check-utilisation` |
| SLVT at most 32% | 0% at both levels (slice 1,585 LVT and 24,292 RVT cells, top 1,180 and 17,405) | S25 and T24g, `make check-slvt` |
| static IR drop 1.5% a level, 3% a rail in all | slice 0.95% on VDD and 0.80% on VSS; top 0.79% and 0.55%; summed 1.74% and 1.35% | S25 and T24g, signoff ir |
| slew, top | met, after the ECO's slew drivers (T24: 7 pins over 320 ps) | T24g, signoff electrical |
| idle standard-cell power at most 15% of the workload's | 7.26% (2.170 of 29.903 mW at TT, standard cells of the top and its four slices); the check fails on its planted fault | S25 and T24g, `make check-idle-power IMPL_FINAL=1` |
| cells ~24,000 a slice, ~14,000 top (estimates) | `PRODUCERS` = 8: slice 23,113, top 14,593 without the slices, at synthesis; spare cells apart: slice 171 (20.86 um2), top 152 (18.55 um2) | signoff figures `synth_cells`, build/LEVEL/9_spares.txt |
| mutants 26 of 30, 14 of 20 in control | PASS at both levels on the default draw (top 28 of 30 and 17 of 20, T24g; slice 29 of 30 and 18 of 20 with the top bench alone, S25); the slice's seed-2 draw gives 25 of 30 with the top bench alone | signoff mutants, doc/verification.rst |
| coverage 90% lines and branches | slice 100% and 100%; top 99.3% and 99.0% | S25 and T24g, signoff coverage |

Open: the one-call `make signoff` was run once from a clean checkout, with a pause and a pull
during the run (section Release run). The slice's second mutant draw reaches only 25 of 30 by the top bench alone;
doc/verification.rst gives the reasoning why the three survivors cannot show at `gsr_top`'s ports.
The top takes up to 48 ps more than its release-stream budget and relies on the slice handing its
outputs over early (*Slice port budgets*, section After the rebudget).

## Own checks of release 1.1

The project's own checks, on the final layouts of S25 and T24g and the sign-off runs' netlists and
SPEF (`make <check> IMPL_FINAL=1`, 2026-12-26, in the development build;
runs/excerpts/own_checks_S25_T24g.txt). Each check also failed on its planted fault in the same
session.

| own check | result |
|---|---|
| scan shift through every chain | slice: pattern back after 4,341 cycles, 18 spare flops off the chain; top: after 3,513 cycles through the four slices and the top's 3,509 flops |
| four-state after reset | netlist, RTL view of the top with routed slices, and RTL view: every control output known |
| SLVT share | 0% at both levels (slice 1,585 LVT and 24,292 RVT cells, top 1,180 and 17,405) |
| slice shape and top channels | slice 1:1.67 at 53.3%, 57.6% placed; channels 10.81 um |
| idle power | 7.26% of the workload's standard-cell power (2.170 of 29.903 mW at TT) |
| flat timing | 16 of 16 items pass (func setup +9.7 ps at SS, hold +5.6 ps at FF) |
| the top's share of the slice budgets | 200 of 200 shares within budget, setup at SS and hold at FF |
| slice views against flat | 14 of 14 port groups within 3 ps (at most 2.6 ps) |
| top views against the top alone | 17 of 17 port groups within 3 ps (at most 1.4 ps) |

## Release run of 1.0

`make signoff THREADS=8` ran once on a clean checkout with an empty build/ on 2026-12-25
(runs/excerpts/release_run_make_signoff.txt). It started at commit 122b2f4 at 09:32 UTC and ended
with exit 0 at 13:31 UTC, 238.6 minutes of which 23.5 were a pause: the run was stopped
(SIGSTOP) while its top was in detailed routing, until the third ECO round had been settled on run
T23f, and the checkout was then pulled to commit 3e26903 (flow/gsr_top/eco_route.tcl,
flow/common/route_eco.tcl, scripts/eco_list.py and signoff/pending changed) before the top's ECO
stage began. The machine ran up to three other sign-off runs beside it. So a single call from one
commit with the final ECO list has not been made; the next full run from the release commit is
the way to show it.

Its results equal the runs in build/: the slice's and the top's placement, tree and global-route
reports are byte for byte the same as runs S24 and T23, and the flat timing figures are the same.
Sign-off gave `SIGNOFF PASS gsr_slice` and `SIGNOFF OPEN gsr_top: 28 passed; open: record`
(its checkout still listed the top's record row, which the recorded run of T23g then filled). The
project's own checks all passed on its final layouts, each also failing on its planted fault:

| own check | result |
|---|---|
| scan shift through every chain | slice: pattern back after 4,341 cycles; top: after 3,513 cycles through the four slices and the top's 3,509 flops |
| four-state after reset | netlist, RTL view of the top with routed slices, and RTL view: every control output known |
| SLVT share | 0% at both levels |
| slice shape and top channels | slice 1:1.67 at 53.3%, 57.5% placed; channels 10.81 um |
| idle power | 7.45% of the workload's standard-cell power |
| flat timing | 16 of 16 items pass (func setup +7.4 ps at SS) |
| slice views against flat | 14 of 14 port groups within 3 ps |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `gsr_pkg.sv` holds the sizes (`PRODUCERS`) |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench (12 runs) and the slice's own bench (5 runs, an extra bench of the slice's sign-off) |
| `model/` | rumur protocol models and the Python reference model |
| `flow/` | constraints by mode (`func.sdc`, `shift.sdc`) and the OpenROAD stages of each level |
| `scripts/` | scan stitching, the floorplan and scan check, the layout picture |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | `design.json` of each level |
| `doc/` | specification, interface, budgets, design review, integration notes, test plan |
| `runs/` | the run table and the records of the runs that decided something |
| `tests/cases/` | inputs the project writes for its own checks (planted faults) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS`
counts. It also needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog 13 (the own scan-shift and four-state checks; the
RTL runs as Yosys's view of it, scripts/four_state/README.rst), KLayout,
rumur (Debian package) and Python 3 with pytest.

## Commands

| command | what it does | time |
|---|---|---|
| `make ci` | the test command: function checks at both levels, reference-model tests, the slice through global placement with its constraint, floorplan and scan checks, and `signoff --early` on both levels | about 14 min (a fresh clone with an empty HOME, 2026-12-25) |
| `make model` | the rumur protocol models (outside CI) | about 5 min |
| `make slice-place`, `make top-place` | synthesis and the placement stages of each level | about 4 and 5 min at 8 threads (2026-12-25) |
| `make slice-gds slice-abstract` | the slice's clock tree, route, final database, GDS and views | about 36 min at 8 threads, 28 of them in the detailed route (2026-12-25) |
| `make signoff` | every level to GDS, `signoff` on the slice and the top, and the project's own checks | see *Release run* below |
| `make handoff HANDOFF_SLICE_RUN=S25 HANDOFF_TOP_RUN=T24g` | gathers both levels' GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff with a manifest (doc/integration.rst); `make handoff-faults` plants five faults that it must refuse | a few minutes, with the top's views written by `make top-abstract` (about 20 min at 8 threads) |
| `make check-flat-timing IMPL_FINAL=1`, `make check-abstract IMPL_FINAL=1` | flat timing of both levels in both modes, and the slice views against it | about 10 min |
| `make check-budget-share IMPL_FINAL=1`, `make check-abstract-top IMPL_FINAL=1` | the top's share of every slice port budget from flat timing's split tables, and the top's views against the top alone; each with a `-fault` target | under a minute, and about 10 min |
| `make sizing` | slice cell counts at several `PRODUCERS` settings | about 15 min |

`build/` holds every product. It may be a link to a folder elsewhere; a clean checkout rebuilds
everything from the committed files.
