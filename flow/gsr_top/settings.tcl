# gsr_top layers: signals to M7, the grid's top straps on M8 and M9
set max_routing_layer M7

# placement
# A target density of 0.40 (run T17), tried against the crowding of the northern quarter of the spine
# beside the north-edge pins, spread the top's registers so far that the tree reached them from 300
# to 631 ps and clock-gate enables missed by 86 ps after the tree; the global route stage then hung
# in its incremental route. The default of 0.60 stands.
set place_density 0.60

# timing repair margins in ps
# Hold at FF missed by 5.2 ps on scan-input paths after a repair with 10 ps of margin (run T15).
# Routed slews came out up to 27% above the global-route estimate on the crossbar's long nets (T15:
# 86 pins over 320 ps at SS, up to 405 ps). A hold margin of 20 ps and a slew margin of 25% at global
# route (run T18) added 125 hold and 92 slew buffers to the 3,175 of its tree stage and left 31
# global-route overflows at the north end; with 10 ps and no slew margin on the same tree (T18b) the
# route had none. Run T19 takes the slew margin back, with no hold repair at the tree stage.
set setup_margin 5
set hold_margin 10
set slew_margin 25

# clock tree
set cts_extra {}
# Hold is repaired once, at global route, where the clock wires have their routes. Every write-port
# input register misses hold by 60 to 80 ps before repair (run T18), since an input's budget counts
# from a reference register's early arrival with no reconvergence credit against the capturing
# register's late one; the tree stage's estimate put 3,175 buffers on them (T18), and global route
# then repairs what its own parasitics show.
set cts_hold_repair 0

# global route
# Hold repair may take the kit's delay cells. T19's repair put 3,633 BUFx2 on the write ports' input
# paths (T15: 3,102), about 28 ps each at SS against 60 to 80 ps needed, so four or five on every bit
# between the north-edge pins and the input registers; there the first global route needed one extra
# round against overflow and the route after the repair about 30. HB4xp67 gives about 70 ps at SS.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The ports of the north edge crowd the horizontal layers beside them: at 0.25, 40 global-route
# overflows stayed there (run T14) while the die as a whole used 18%.
set layer_adjustment 0.15
# Only the repair's nets are routed again after it. A route of the whole repaired netlist (run T19)
# needed about 30 extra rounds, and its detailed route converged far more slowly than T16's. The
# incremental route hung only while the congestion was real (T17, T18).
set grt_incremental 1

# detailed route
# The router stops early once it has no marker. Twenty rounds left 15 markers in the spine beside the
# north-edge ports (run T15: 108 markers for rounds 15 to 17, then 18 and 15); a second router session
# on the routed database cannot go on from there (it adds M1 and M2 spacing markers, run T15), so the
# stage is given its rounds in one session.
set route_iterations 40
