# Sotkamo-GSR

Sotkamo-GSR is the geometry-shader output ring and vertex-reuse cache of a GPU geometry engine.
Geometry-shader waves write their vertices and strip cuts into an on-chip ring over four 128-bit
write ports; the block finds repeated vertices in a four-way tag store, rebuilds the triangles of
each strip and hands them to primitive setup in launch order, one triangle and one new 256-bit
vertex a cycle. It is built in ASAP7 at 1.125 GHz (889 ps) as the top `gsr_top` and the hardened
ring slice `gsr_slice`, which is placed four times, the west pair mirrored. Each slice holds four
256x128 ring banks and four 64x28 tag ways.

![Routed ring slice](runs/pictures/slice_routed_S23.png)

The routed slice (run S23, drawn from its final DEF by `make pictures-routed`, scripts/layout_picture.py): ring banks (dark grey) in two columns against the outer edge, tag ways
stacked beside the write pins at the top of the spine edge; cells by unit: tag store red, ring
flags blue, release engine green, output queue purple, write path orange, context table olive,
strip tracker brown; filler cells light grey.

## Status

This is the first pass from RTL to GDS. The slice is signed off: run S23 passes a whole
`signoff run` (`SIGNOFF PASS gsr_slice`, recorded with `--record` in runs/signoff.csv), and a
rebuild from the committed files on 2026-12-25 came out the same and passed again, the `record`
item included. The top (run T20i: T20 rebuilt from the committed files, with five rounds of
routed-database ECO) passes every item of a whole `signoff run` but one: setup, hold, slew, IR
drop, routing, DRC, LVS, the gate-level simulation and every function item pass, and the port
skew of six registers (62.1 ps against 44.45 ps at SS) stays open in `signoff/pending`, so the
top is not signed off (`SIGNOFF OPEN gsr_top: 28 passed; open: clocks, record`). The RTL is frozen at commit a636d70 (specification, section RTL freeze). `runs/` has
the records of each run named below.

![Routed top](runs/pictures/top_routed_T20i.png)

The routed top (run T20i, drawn from its final DEF by scripts/layout_picture.py): the four slices
(dark grey) around the spine; cells by unit: crossbar red, write ports blue, launch allocator
green, sequencer purple, output merge orange, register block olive, reset brown; filler light grey.
The merge's cells run along the whole spine between the slices' release pins, which is where the
port-skew miss comes from (runs/top_back_end.rst, run T20e).

| target (specification) | measured | run |
|---|---|---|
| sustained output 1,000 vertices / 1,000 cycles | 1,000 | bench `workload` (`bench_vtx_per_kcycle`) |
| sustained output 968 triangles / 1,000 cycles | 968 | same run (`bench_tri_per_kcycle`) |
| oldest producer's latency at most 12 cycles | 8 | bench `contention` and `workload` (`bench_oldest_latency_cycles`) |
| placed timing within about 5% of 889 ps, slice | -0.8 ps at SS, ideal clocks | S18 placement, runs/runs.csv |
| placed timing within about 5% of 889 ps, top | -4.6 ps at SS, ideal clocks (T12: -1.8 ps) | T20e placement (build/gsr_top/6_placed_timing.rpt), runs/excerpts/T12_top_placed_timing.txt |
| setup and hold met at 889 ps, slice, routed | setup +3.9 ps at SS, hold +4.3 ps at FF; `SIGNOFF PASS gsr_slice` | S23, `signoff run --record`, runs/signoff.csv, runs/excerpts/S23_slice_signoff.txt and S23_slice_signoff_rebuilt.txt |
| setup and hold met, top | met: setup +7.5 ps at SS (the crossbar's clock-gate enable of `u_slice3`), hold +1.9 ps at FF (T20a: -98.8 ps and -10.6 ps; T20e: -22.4 ps and +1.4 ps; T20f: +3.0 ps and +1.4 ps) | T20i, runs/excerpts/T20i_top_signoff.txt, runs/top_back_end.rst |
| setup and hold met, flat | not met by 1.2 ps: func setup -1.2 ps at SS on one endpoint, the merge's output-gate enable from `u_slice1`'s `ro_valid` (+22.9 ps in sign-off of the top alone); every slice port positive in all four contexts; hold +36.6 ps at SS and +4.3 ps at FF; shift met (T20e: -46.8 ps, T20f: -27.2 ps inside `u_slice3` from `wb_key`, T20g: -21.7 ps, T20h: -9.3 ps) | T20i with S23, `make check-flat-timing IMPL_FINAL=1`, runs/flat/T20i_S23_flat_timing.txt |
| routing, DRC and LVS clean, slice | clean: no router marker, signoff routing, drc and lvs pass | S23, runs/slice_routing.rst |
| routing, DRC and LVS clean, top | clean: the router ends with no marker after each ECO round (T20i: 2,601, 106, 59, 3, 2, 2, 0), signoff routing, drc and lvs pass | T20i |
| slice about 1:1.6 at 53% | 100.6 x 168.2 um core, 1:1.67, 53.3% at the floorplan, 57.4% routed | S18 and S23, `make check-utilisation` |
| channels at most 12 um | 10.8 um between the north and south pairs | T20f (same floorplan in T20i), `make check-utilisation` |
| SLVT at most 32% | 0% (RVT and LVT cells only) | S23 and T20f, `make check-slvt` |
| static IR drop 1.5%, slice | 0.95% on VDD, 0.80% on VSS | S23, signoff ir |
| static IR drop 1.5%, top | 0.79% on VDD, 0.55% on VSS (T15: 1.67% on VSS, before the M8 straps at half pitch) | T20f and T20i, signoff ir |
| port skew, top | not met: 62.1 ps at SS against 44.45 ps, five registers of the merge and one write port at the end of long level-2 clock wires | T20f to T20i, signoff clocks, signoff/pending |
| slew, top | met: worst 319.8 ps against 320 ps at SS (T20e: one pin at 378 ps; T15: 86 pins) | T20f and T20i, signoff electrical |
| idle standard-cell power at most 15% of the workload's | 7.42% (2.204 of 29.684 mW at TT) on the routed slice S23 and top T20f; the check fails on its planted fault (every clock gate stuck open in the idle window: 234.69%) | `make check-idle-power IMPL_FINAL=1` and its fault, scripts/impl_checks/README.rst |
| cells ~24,000 a slice, ~14,000 top (estimates) | `PRODUCERS` = 8: slice 23,113, top 14,598 without the slices, at synthesis | S23 and T20i, signoff figures `synth_cells` |
| mutants 26 of 30, 14 of 20 in control | PASS at both levels on the default draw (top 28 of 30 and 17 of 20 in T20f and T20i); the slice's seed-2 draw reaches 27 of 30 with the slice bench (25 of 30 by the top bench alone, which is what a release counts) | signoff mutants, doc/verification.rst |
| coverage 90% lines and branches | 99.3% and 99.0% at the top | signoff coverage (an earlier run; T20f's coverage item passes) |

Open: the top's port skew (above), so the top is not signed off and no top run is recorded in
runs/signoff.csv; its fix lies in the clock tree or the merge's placement (three attempts in
runs/top_back_end.rst). Flat timing misses by 1.2 ps on one endpoint; sign-off of the top alone and
the flat run differ by about 25 ps on paths from the top's input ports and the slices' outputs,
which was not examined. The slice's second mutant draw passes only with the slice bench, which a release does not
count. `make signoff` has run through in two calls, not one (below). runs/slice_routing.rst and
runs/top_back_end.rst give the causes found.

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
| `make signoff` | every level to GDS, `signoff` on the slice and the top, and the project's own checks | about 114 min at 8 threads to both GDS and both sign-off runs (runs S23 rebuilt and T20e, in two calls: the first stopped at a Makefile fault, commit 7740c13); the own checks took about 45 min more beside other runs (T20f). It ends non-zero while the top's port skew is open |
| `make sizing` | slice cell counts at several `PRODUCERS` settings | about 15 min |

`build/` holds every product. It may be a link to a folder elsewhere; a clean checkout rebuilds
everything from the committed files.
