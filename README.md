# Sotkamo-GSR

Sotkamo-GSR is the geometry-shader output ring and vertex-reuse cache of a GPU geometry engine.
Geometry-shader waves write their vertices and strip cuts into an on-chip ring over four 128-bit
write ports; the block finds repeated vertices in a four-way tag store, rebuilds the triangles of
each strip and hands them to primitive setup in launch order, one triangle and one new 256-bit
vertex a cycle. It is built in ASAP7 at 1.125 GHz (889 ps) as the top `gsr_top` and the hardened
ring slice `gsr_slice`, which is placed four times, the west pair mirrored. Each slice holds four
256x128 ring banks and four 64x28 tag ways.

![Placed ring slice](runs/pictures/slice_placed.png)

The placed slice (run S15, `make pictures`): ring banks (dark grey) in two columns against the outer
edge, tag ways stacked beside the write pins at the top of the spine edge; cells by unit: tag store
red, ring flags blue, release engine green, output queue purple, write path orange, context table
olive, strip tracker brown.

## Status

This is the first full pass of RTL, bench, models, constraints and flow through placement. Nothing
is signed off: `signoff` has run only its function checks (lock, design, bench, coverage,
mutants) and its early constraint checks. Routing, clock trees, GDS and the whole sign-off run are
not done yet.

| target (specification) | measured | run |
|---|---|---|
| sustained output 1,000 vertices / 1,000 cycles | 1,000 | bench `workload`, signoff bench (`bench_vtx_per_kcycle`) |
| sustained output 968 triangles / 1,000 cycles | 968 | same run (`bench_tri_per_kcycle`) |
| oldest producer's latency at most 12 cycles | 8 | bench `contention` and `workload` (`bench_oldest_latency_cycles`) |
| setup met at 889 ps, slice, SS | placed, ideal clocks: -2.2 ps, 6 endpoints (0.3% of the period) | S15, runs/excerpts/S15_slice_placed_timing.txt |
| setup met at 889 ps, top, SS | placed, ideal clocks, slices as S15's views: -176 ps (19.8%), 111 endpoints; missed, see runs/top_placement.rst | T10, runs/excerpts/T10_top_placed_timing.txt |
| hold met, both levels, flat | not measured (no clock tree yet) | |
| slice about 1:1.6 at 53% | 100.6 x 168.2 um core, 1:1.67 (two banks stacked set the height), 53.3% at floorplan | S15, runs/slice_floorplan.rst |
| channels at most 12 um | 10.8 um between the north and south pairs; the spine is 50 um | T10 |
| SLVT at most 32% | 0% (RVT only) | every run |
| static IR drop 1.5% + 1.5% | not measured | |
| idle standard-cell power at most 15% of load | not measured | |
| cells ~24,000 a slice, ~14,000 top (estimates) | `PRODUCERS` = 8, nearest: slice 23,112, top 14,609 without the slices (12: 26,098; 16: 27,192 a slice) | runs/sizing.rst, S15, T10 |
| mutants 26 of 30, 14 of 20 in control | PASS at both levels (draw 1; draws 2 and 3 also pass at the top) | signoff mutants |
| coverage 90% lines and branches | PASS at the top | signoff coverage |

Open: top placed timing (-176 ps in T10, led by the launch allocator's next-producer pick; the
record of the top placement gives the paths and the planned change), clock trees, routing, GDS,
the whole sign-off run, flat timing, IR drop, idle power and the project's own sign-off scripts.
The flow uses RVT cells only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `gsr_pkg.sv` holds the sizes (`PRODUCERS`) |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench (12 runs) |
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
Yosys with `read_slang`, Verilator, KLayout, rumur (Debian package) and Python 3 with pytest.

## Commands

| command | what it does | time |
|---|---|---|
| `make ci` | the test command: function checks at both levels, reference-model tests, the slice through global placement with its constraint, floorplan and scan checks, and `signoff --early` on both levels | about 25 min on 8 threads |
| `make model` | the rumur protocol models (outside CI) | about 5 min |
| `make slice-place`, `make top-place` | synthesis and the placement stages of each level | about 15 and 10 min |
| `make sizing` | slice cell counts at several `PRODUCERS` settings | about 15 min |

`build/` holds every product. It may be a link to a folder elsewhere; a clean checkout rebuilds
everything from the committed files.
