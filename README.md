# Sotkamo-GSR

Sotkamo-GSR is the geometry-shader output ring and vertex-reuse cache of a GPU geometry engine.
Geometry-shader waves write their vertices and strip cuts into an on-chip ring over four 128-bit
write ports; the block finds repeated vertices in a four-way tag store, rebuilds the triangles of
each strip and hands them to primitive setup in launch order, one triangle and one new 256-bit
vertex a cycle. It is built in ASAP7 at 1.125 GHz (889 ps) as the top `gsr_top` and the hardened
ring slice `gsr_slice`, which is placed four times, the west pair mirrored. Each slice holds four
256x128 ring banks and four 64x28 tag ways.

![Routed ring slice](runs/pictures/slice_routed_S26.png)

The routed slice (run S26, drawn from its final DEF by `make pictures-routed`, scripts/layout_picture.py): ring banks (dark grey) in two columns against the outer edge, tag ways
stacked beside the write pins at the top of the spine edge; cells by unit: tag store red, ring
flags blue, release engine green, output queue purple, write path orange, context table olive,
strip tracker brown; filler cells light grey; spare cells black, each cluster framed.

## Status

Release 1.3 is release 1.2's RTL logic and layouts with two changes that touch neither: the
interface and specification now say that the ports give the next producer the oldest producer's
priority from the third cycle after its predecessor is fully released (at most 10 cycles for an
emission whose attribute beat comes in the first cycle after it, 12 required), and the top bench's
`reuse` sweep waits in proportion to the contexts, so it passes at 16 and 32 contexts too and gives
the same stimulus and result at the package's 8. Release 1.2 mended two defects found in release 1.1
(specification, section RTL freeze; design review rows D1 and D2): eight release requests go ahead
of the output, so stored producers of one emission, or of none, leave no idle output cycle, and the
register block's read data loads only when the core takes a read, so a read that races a core reset
ends with ERROR or with the value read.

The release commit's build was made by one call, `make signoff THREADS=8`, on a clean checkout of
commit 48c01d2 with no build/ folder (section Release run of 1.3): `SIGNOFF PASS gsr_slice` (run
S27) and `SIGNOFF PASS gsr_top` (run T26), both again with `signoff run --release`, every own check
passing and failing on its planted fault, exit 0 after 3 h 41 min. Its hand-off is the development
build's (slice run S26, top run T25b) file for file: GDS apart from their dates, SPEF apart from the
date line, the top's Liberty views apart from the order of `scan_en`'s three timing groups, and
every other file byte for byte. T25b was also recorded with `signoff run --record`
(runs/signoff.csv). The top was laid out anew for 1.2 (T25) and closed by two routed-database ECO
rounds, the second from the budget shares of the first (runs/top_back_end.rst). Flat timing of
both levels passes all 16 items, and the top keeps within every slice port's budget in all four
contexts (`make check-budget-share`: 200 of 200 shares; T25a, after round 1, had 13 over).
signoff/pending is empty.

Open in 1.3, and written down plainly:

- The tightest budget share has 1.5 ps to spare (`u_slice1`'s `st_store`, 258.5 ps of 260).
- In the clean checkout, signoff's `lock` item reads N/A, since the locked limits are not beside
  it; `signoff run --only lock` on a clone of the same commit beside them passes at both levels
  (runs/excerpts/release_run_1_3_handoff.txt).
- Run T25a, the top after the first ECO round, also signed off (`--record` and `--release`) but
  failed 13 of 200 budget shares; runs/runs.csv and runs/flat keep its figures.
- The top's earlier ECO list, for T24's netlist, stays in runs/eco/gsr_top_T24g_eco_route.tcl
  outside the build; it runs at commit 8af3550 (release 1.1).

![Routed top](runs/pictures/top_routed_T25b.png)

The routed top (run T25b, drawn from its final DEF by scripts/layout_picture.py): the four slices
(dark grey) around the spine; cells by unit: crossbar red, write ports blue, launch allocator
green, sequencer purple, output merge orange, register block olive, reset brown; filler light grey;
spare cells black, each cluster framed. From run T24 the merge is held between the two pairs'
release pins during global placement (its block just south of the channel).

| target (specification) | measured | run |
|---|---|---|
| sustained output 1,000 vertices / 1,000 cycles | 1,000 | bench `workload` (`bench_vtx_per_kcycle`), S26 and T25b sign-off |
| sustained output 968 triangles / 1,000 cycles | 968 | same run (`bench_tri_per_kcycle`) |
| one new vertex a cycle for stored producers of any number of emissions | no idle output cycle for 12 and 28 stored producers of one emission and 12 empty ones (on release 1.1's RTL: 4, 4 and 12 idle cycles) | bench `short` (stimulus of `waves_single`), T25b sign-off |
| oldest producer's latency at most 12 cycles | 8 | bench `contention` and `workload` (`bench_oldest_latency_cycles`) |
| setup and hold met at 889 ps, slice, routed | setup +7.8 ps at SS, hold +5.6 ps at FF; `SIGNOFF PASS gsr_slice`, `--release` passes | S26, runs/excerpts/S26_slice_signoff.txt and S26_slice_signoff_release.txt, runs/signoff.csv |
| setup and hold met, top | setup +7.9 ps at SS, hold +6.7 ps at FF; `SIGNOFF PASS gsr_top`, `--release` passes | T25b, runs/excerpts/T25b_top_signoff_record.txt and T25b_top_signoff_release.txt, runs/signoff.csv |
| one call rebuilds and signs off the release from committed files | `make signoff THREADS=8` on a clean checkout of 48c01d2: exit 0, `SIGNOFF PASS` at both levels (and with `--release`), own checks pass; hand-off equal to S26 and T25b's | S27 and T26, runs/excerpts/release_run_1_3_make_signoff.txt, release_run_1_3_signoff_release.txt and release_run_1_3_handoff.txt |
| setup and hold met, flat | met: func setup +7.9 ps at SS, hold +15.8 ps at SS and +5.6 ps at FF, shift met at both corners, all 25 slice ports positive in all four contexts | T25b with S26, `make check-flat-timing IMPL_FINAL=1`, runs/flat/T25b_S26_flat_timing.txt |
| the top within each slice port's budget, every context (setup at SS, hold at FF) | met: 200 of 200 shares; release stream at most 584.3 ps of 600, `st_` at most 258.5 ps of 260 (T25a: 13 shares over, up to 628.9 ps of 600) | T25b with S26, `make check-budget-share IMPL_FINAL=1`, runs/flat/T25b_S26_budget_share.txt |
| slice views no more optimistic than flat | at most 2.1 ps, every port group, setup at SS and hold at FF (S23's first views: up to 107 ps) | T25b with S26, `make check-abstract IMPL_FINAL=1`, runs/excerpts/own_checks_S26_T25b.txt |
| one constraint set, rebudgeted once | done: before and after tables per port and context | doc/budgets.rst, runs/budgets/ |
| port skew at the port registers (5% of the period, 44.45 ps) | slice 23.1 ps (S24e; S25 and S26 keep its clock tree); top 35.8 ps at SS (`launch_room`, behind its ECO delay cell) | S24e and T25b, signoff clocks |
| routing, DRC and LVS clean, slice | clean: no router marker, signoff routing, drc and lvs pass | S26 |
| routing, DRC and LVS clean, top | clean: the router and each ECO route end with no marker, signoff routing, drc and lvs pass | T25b |
| slice about 1:1.6 at 53% | 100.6 x 168.2 um core (fixed at RTL freeze), 1:1.67, 53.0% at the floorplan; die 17,031 um2 against the locked 17,100 um2 | S26, signoff goals |
| channels at most 12 um | 10.8 um between the north and south pairs | floorplan, `make check-utilisation` |
| SLVT at most 32% | 0% at both levels (slice 1,585 LVT and 24,292 RVT cells, top 1,183 and 18,059) | S26 and T25b, `make check-slvt` |
| static IR drop 1.5% a level, 3% a rail in all | slice 0.95% on VDD and 0.80% on VSS; top 0.79% and 0.55%; summed 1.74% and 1.35% | S26 and T25b, signoff ir |
| slew, top | met, after the ECO's slew drivers (T25: 13 pins over 320 ps) | T25b, signoff electrical |
| idle standard-cell power at most 15% of the workload's | 7.70% (2.324 of 30.177 mW at TT, standard cells of the top and its four slices); the check fails on its planted fault | S26 and T25b, `make check-idle-power IMPL_FINAL=1` |
| cells ~24,000 a slice, ~14,000 top (estimates) | `PRODUCERS` = 8: slice 23,113, top 14,942 without the slices, at synthesis; spare cells apart: slice 171 (20.86 um2), top 152 (18.55 um2) | signoff figures `synth_cells`, build/LEVEL/9_spares.txt |
| mutants 26 of 30, 14 of 20 in control | PASS at both levels on the default draw (top 28 of 30 and 17 of 20, T25b; slice 29 of 30 and 19 of 20 with the top bench alone, S26); second draw (`--seed 2`): top 27 of 30 and 19 of 20, slice 26 of 30 and 16 of 20 with the top bench alone | signoff mutants, build/signoff_seed2 (not committed), doc/verification.rst |
| coverage 90% lines and branches | slice 100% and 100%; top 99.3% and 99.0% | S26 and T25b, signoff coverage |

## Own checks of release 1.2

The project's own checks, on the final layouts of S26 and T25b and the sign-off runs' netlists and
SPEF (`make <check> IMPL_FINAL=1`, 2026-12-26, in the development build;
runs/excerpts/own_checks_S26_T25b.txt). Each check also failed on its planted fault in the same
session.

| own check | result |
|---|---|
| scan shift through every chain | slice: pattern back after 4,341 cycles, 18 spare flops off the chain; top: after 3,565 cycles through the four slices and the top's 3,561 flops |
| four-state after reset | netlist, RTL view of the top with routed slices, and RTL view: every control output known |
| SLVT share | 0% at both levels (slice 1,585 LVT and 24,292 RVT cells, top 1,183 and 18,059) |
| slice shape and top channels | slice 1:1.67 at 53.3%, 57.6% placed; channels 10.81 um |
| idle power | 7.70% of the workload's standard-cell power (2.324 of 30.177 mW at TT) |
| flat timing | 16 of 16 items pass (func setup +7.9 ps at SS, hold +5.6 ps at FF) |
| the top's share of the slice budgets | 200 of 200 shares within budget, setup at SS and hold at FF (tightest setup `u_slice1` `st_store` +1.5 ps, hold +7.7 ps) |
| slice views against flat | 14 of 14 port groups within 3 ps (at most 2.1 ps) |
| top views against the top alone | 17 of 17 port groups within 3 ps (at most 2.0 ps) |
| hand-off | `make handoff HANDOFF_SLICE_RUN=S26 HANDOFF_TOP_RUN=T25b` gathers 22 files with both runs' `SIGNOFF PASS`; `make handoff-faults` refuses its five planted faults |

The routed-database ECO lists are generated by scripts/eco_list.py from a sign-off run and its
inputs in runs/eco/. flow/gsr_top/eco_route.tcl holds T25's two rounds. The list of release 1.1,
which names cells of T24's netlist, is kept as runs/eco/gsr_top_T24g_eco_route.tcl, outside the
build and CI; it runs at commit 8af3550.

## Release run of 1.3

`make signoff THREADS=8` ran once on a fresh `git clone` of commit 48c01d2 in an empty folder
(no build/), from 14:15 to 17:56 UTC on 2026-12-26, and ended with exit 0 (3 h 41 min wall, peak
resident 16.2 GB; runs/excerpts/release_run_1_3_make_signoff.txt). Beside it on the same machine
ran CI (12 minutes) and the two `signoff run --release` calls below. It built both levels to GDS,
wrote the views one corner a session, ran `signoff run` on the slice (S27) and the top (T26), and
ran the project's own checks:

| step | result |
|---|---|
| `signoff run signoff/gsr_slice.toml` | `SIGNOFF PASS gsr_slice`, 28 passed; setup +7.8 ps at SS, hold +5.6 ps at FF, 44.217 mW, 23,113 cells at synthesis |
| `signoff run signoff/gsr_top.toml` | `SIGNOFF PASS gsr_top`, 29 passed; setup +7.9 ps at SS, hold +6.7 ps at FF, 188.95 mW, 14,942 cells at synthesis |
| mutants (inside those runs) | slice 29 of 30 and 19 of 20; top 28 of 30 and 17 of 20 |
| `signoff run --release`, each with its own `--out` | `SIGNOFF PASS gsr_slice`, 28 passed; `SIGNOFF PASS gsr_top`, 30 passed, the planted unread-input fault caught (runs/excerpts/release_run_1_3_signoff_release.txt) |
| own checks | every line equal to those of S26 and T25b apart from run times: scan shift, four-state, SLVT 0%, shape and channels, idle power 7.70%, flat timing 16 of 16, budget share 200 of 200, slice views 14 of 14, top views 17 of 17; each failed on its planted fault |
| `make handoff HANDOFF_SLICE_RUN=S27 HANDOFF_TOP_RUN=T26`, `make handoff-faults` | 22 files, commit 48c01d2 clean, both runs `SIGNOFF PASS`; five planted faults refused |
| `make handoff-compare HANDOFF_COMPARE=<the release build's hand-off>` in the development build | 22 of 22 files equal (scripts/handoff/compare.py leaves out GDS and SPEF dates and the order of a pin's Liberty timing groups; `make handoff-compare-faults` plants four differences and each is reported) |

In the clean checkout signoff's `lock` item reads N/A, since the locked limits are not beside it;
`signoff run --only lock` on a clone of 48c01d2 beside them passed at both levels. Every report that
the flow writes in build/gsr_slice and build/gsr_top (45 files: synthesis statistics, scan chain,
placement, tree and global-route timing, antennas, route and ECO-route DRC, spare list, final
timing, view latencies) was byte for byte the development build's; the top's ECO route met
DRT-1231 at the same pin and routed on its second attempt in both. The commits
after 48c01d2 change documents, runs/ records and one comment in rtl/gsr_port_in.sv, and add the
hand-off compare (scripts/handoff/compare.py, two targets in scripts/handoff.mk,
tests/cases/handoff_compare_faults.sh); no RTL logic, no other input of the flow and none of the
benches or sign-off configurations changed (`git diff --stat 48c01d2` names every file).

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
| `make signoff` | every level to GDS, `signoff` on the slice and the top, and the project's own checks | 3 h 41 min at 8 threads from a clean checkout (section Release run of 1.3) |
| `make handoff HANDOFF_SLICE_RUN=S26 HANDOFF_TOP_RUN=T25b` | gathers both levels' GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff with a manifest (doc/integration.rst); `make handoff-faults` plants five faults that it must refuse | a few minutes, with the top's views written by `make top-abstract` (about 20 min at 8 threads) |
| `make check-flat-timing IMPL_FINAL=1`, `make check-abstract IMPL_FINAL=1` | flat timing of both levels in both modes, and the slice views against it | about 10 min |
| `make check-budget-share IMPL_FINAL=1`, `make check-abstract-top IMPL_FINAL=1` | the top's share of every slice port budget from flat timing's split tables, and the top's views against the top alone; each with a `-fault` target | under a minute, and about 10 min |
| `make handoff-compare HANDOFF_COMPARE=DIR` | build/handoff against another hand-off, file by file (GDS and SPEF dates and the order of a pin's Liberty timing groups left out); `make handoff-compare-faults` plants four differences that it must report | under a minute |
| `make sizing` | slice cell counts at several `PRODUCERS` settings | about 15 min |

`build/` holds every product. It may be a link to a folder elsewhere; a clean checkout rebuilds
everything from the committed files.
