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
`signoff run` (`SIGNOFF PASS gsr_slice`, recorded with `--record` in runs/signoff.csv), after five
cells on S22's worst paths were resized ahead of the detailed route. The top has been taken to GDS
and through a whole `signoff` run (T15), which found every remaining miss; its detailed route is
clean with 40 router rounds (T16: signoff routing, drc and lvs pass). The top is not signed off:
setup, hold, port skew, slew and IR drop at the top stand in `signoff/pending` with their figures,
and run T18 (the merge change that the T15 setup miss called for) reached global route, where the
repair's buffers left 31 overflows at the north end, so it has no layout yet. `runs/` has the records of each run named below.

| target (specification) | measured | run |
|---|---|---|
| sustained output 1,000 vertices / 1,000 cycles | 1,000 | bench `workload` (`bench_vtx_per_kcycle`) |
| sustained output 968 triangles / 1,000 cycles | 968 | same run (`bench_tri_per_kcycle`) |
| oldest producer's latency at most 12 cycles | 8 | bench `contention` and `workload` (`bench_oldest_latency_cycles`) |
| placed timing within about 5% of 889 ps, slice | -0.8 ps at SS, ideal clocks | S18 placement, runs/runs.csv |
| placed timing within about 5% of 889 ps, top | -1.8 ps at SS, ideal clocks, 4 endpoints | T12, runs/excerpts/T12_top_placed_timing.txt |
| setup and hold met at 889 ps, slice, routed | setup +3.9 ps at SS, hold +4.3 ps at FF; `SIGNOFF PASS gsr_slice` (S22 missed setup by 7.9 ps on the `wb_key[3]`/`wb_key[4]` inputs) | S23, `signoff run --record`, runs/signoff.csv, runs/excerpts/S23_slice_signoff.txt |
| setup and hold met, top and flat | not met: top setup -50.6 ps at SS (merge clock-gate enables from the slices' `ro_valid`), hold -5.2 ps at FF (12 scan inputs); flat timing the same (-53.0 ps, -5.2 ps), and -42.9 ps shift hold at the reset synchroniser | T15, runs/excerpts/T15_top_signoff.txt, runs/flat/ |
| routing, DRC and LVS clean, slice | clean: no router marker, signoff routing, drc and lvs pass (S21 had 3,099 markers at SRAM pins off the track grid) | S23 (and S22), runs/slice_routing.rst |
| slice about 1:1.6 at 53% | 100.6 x 168.2 um core, 1:1.67, 53.3% at the floorplan, 57.4% routed | S18, signoff placement |
| channels at most 12 um | 10.8 um between the north and south pairs | T12, `make check-utilisation` |
| SLVT at most 32% | 0% (RVT and LVT cells only) | every run |
| static IR drop 1.5%, slice | 0.95% on VDD, 0.80% on VSS (S21: 2.12% at the tag ways) | S23 (and S22), signoff ir |
| static IR drop 1.5%, top | VDD passes, VSS 1.67% in the northern 20 um of the spine: a miss | T15, signoff ir (build/signoff_t15b) |
| routing, DRC and LVS clean, top | clean after 40 router rounds (T15's 20 left 15 markers beside the north-edge pins) | T16, signoff routing, drc, lvs |
| port skew, slew, top | port skew 87 ps at SS (limit 44.45 ps), 86 crossbar pins over 320 ps slew: misses | T15, signoff clocks and electrical |
| idle standard-cell power at most 15% of the workload's | 7.31% (2.213 of 30.265 mW at TT) on the routed slice S23 and top T15; the check fails on its planted fault (every clock gate stuck open in the idle window: 230.45%) | `make check-idle-power IMPL_FINAL=1`, `make check-idle-power-fault IMPL_FINAL=1`, scripts/impl_checks/README.rst |
| cells ~24,000 a slice, ~14,000 top (estimates) | `PRODUCERS` = 8: slice 23,113, top 14,578 without the slices, at synthesis | S21, T12 |
| mutants 26 of 30, 14 of 20 in control | PASS at both levels on the default draw; the slice's seed-2 draw reaches 27 of 30 with the slice bench (25 of 30 by the top bench alone, which is what a release counts) | signoff mutants, doc/verification.rst |
| coverage 90% lines and branches | 99.3% and 99.0% at the top | signoff coverage |

Open: the top's setup, hold, port skew, slew and IR drop (above), its whole sign-off on the
merge change (T18), and the RTL freeze, which is not declared: the merge changed in this pass
(commit a636d70) and the top has not yet been signed off on it. The slice's second mutant draw
passes only with the slice bench, which a release does not count. runs/slice_routing.rst
and runs/top_back_end.rst give the causes found.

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
| `make ci` | the test command: function checks at both levels, reference-model tests, the slice through global placement with its constraint, floorplan and scan checks, and `signoff --early` on both levels | about 25 min on 8 threads |
| `make model` | the rumur protocol models (outside CI) | about 5 min |
| `make slice-place`, `make top-place` | synthesis and the placement stages of each level | about 10 and 8 min |
| `make slice-gds slice-abstract` | the slice's clock tree, route, final database, GDS and views | about 60 min on 10 threads, 40 of them in the detailed route |
| `make signoff` | every level to GDS, `signoff` on the slice and the top, and the project's own checks | not yet run through in one go; the stages ran one by one in this pass (slice about 60 min, top about 100 min with 40 router rounds, each sign-off run 7 to 25 min) |
| `make sizing` | slice cell counts at several `PRODUCERS` settings | about 15 min |

`build/` holds every product. It may be a link to a folder elsewhere; a clean checkout rebuilds
everything from the committed files.
