Own checks on the routed netlists (slice S23, top T15)
======================================================

``make own-checks IMPL_FINAL=1 IMPL_TOP_OUT=build/signoff_t15b``, run with ``-k`` so that every check
ran, on the slice of run S23 (its sign-off run's netlist and SPEF) and the top of run T15 (its final
database with the port net renamed, and sign-off's netlist and SPEF of that database). Lines as the
checks printed them, shortened.

=========================== ======== ================================================================
check                       result   figure
=========================== ======== ================================================================
scan shift, slice           pass     pattern back after 4,341 cycles, 4,341 scan flops on the chain
scan shift, top             pass     3,509 top flops and 1 lockup latch, the slices' chains by stub
scan shift faults           pass     both planted faults reported (open scan input, bypassed flop)
four-state, netlists        pass     11 control outputs known from 4.05 ns on, 256 idle cycles
four-state, top RTL view    FAIL     Icarus 13 stops at rtl/gsr_launch.sv line 114 (a loop variable
                                     in a part-select); the RTL was not changed for it
four-state fault            pass     out_valid's reset removed: reported
SLVT share                  pass     0% at both levels (slice 1,342 LVT of 25,752; top 1,311 of 19,644)
SLVT fault                  pass     47.4% reported
slice shape                 pass     100.60 x 168.21 um, 1:1.67, 53.3% at the floorplan, 57.4% placed
                                     (the placed figure counted filler cells, 88.9%, until the check
                                     left them out)
top channels                pass     10.81 um between the pairs; slice edges as placed
shape and channel faults    pass     all five planted faults reported
idle power                  pass     7.31%: idle 2.213 mW of 30.265 mW at TT
idle power fault            FAIL     the planted fault (every gate's and flop's clock pin toggling in
                                     the idle window) gave 7.23%, not a failure: on routed netlists
                                     the clock trees' buffers carry the gated branches' power and the
                                     fault's activity does not reach them; opening their pins too did
                                     not change the figure, so the check is not seen to fail on a
                                     routed input. Cause not found.
flat timing                 FAIL     func SS setup -53.0 ps, func FF hold -5.2 ps, shift hold -42.9 ps
                                     (SS) at the reset synchroniser; ports: runs/flat/
=========================== ======== ================================================================

The flat-timing check itself was corrected twice in this pass before these figures: it read the
constraints before marking the clock trees built, so the port budgets counted from zero (outputs
off by 400 to 500 ps, inputs' hold by as much), and it counted drivers without a load (the tree
builder's dummy loads, unread inputs) as unannotated; both are fixed (commit 398dfd7), and its planted
fault run then stopped before its first session: its fault generator found none of ``u_tag``'s nets
in sign-off's SPEF of the slice ("0 nets of u_tag left out"), which names nets unlike the placement
estimate that the fault was written for. The flat check is therefore not seen to fail on a routed
input in this pass; it was seen to fail on the placed views in the last one.
