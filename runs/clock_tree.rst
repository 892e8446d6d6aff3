Slice clock tree
================

Level ``gsr_slice``, stage ``7_cts`` (``flow/common/cts.tcl``), slow corner for setup and fast
corner for hold, placement parasitics, propagated clocks, the port budgets read again once the
tree stands. The trials C1 to C4 started from the placement of run S15 and C5 from the
placement of the first run on the RTL of commit 8622444; they decided the stage as committed in
1f799db. Times are from the stage's own report, ``build/gsr_slice/7_cts_timing.rpt``.

The slice's clock has two levels of gating. The coarse gate ``u_slice_gate`` stands at the clock
entry, and 115 fine gates below it feed register groups of 13 to 297 flops. The eight SRAMs are
clocked by the coarse-gated clock.

C1: the stock tree
------------------

With the SRAMs left on the clock net, the tree builder treats them and the fine gates as one
macro tree and the 80 coarse-gated registers as another::

    [INFO CTS-0011]  Clock net "slice_clk" for macros has 116 sinks.
    [INFO CTS-0011]  Clock net "slice_clk_regs" for registers has 80 sinks.

The SRAMs were clocked between 136 and 552 ps while the registers sat near 410 ps, and hold
repair put chains of up to ten buffers on the tag store's address and write paths (4,148 hold
buffers). Setup fell from -139 to -277 ps.

C2 and C3: SRAM clock pins off the tree
---------------------------------------

The SRAMs' clock pins are taken off before the build. Joined afterwards to the nearest leaf that
clocks registers directly, they hung on the 80-register tree's eight leaves, 45 to 137 um away,
and were clocked at 650 to 800 ps. Hold repair stopped at its buffer limit (RSZ-0060). The
stage now gives each SRAM a buffer at its clock pin and feeds it from the net of its branch whose
arrival comes nearest to the registers' mean, trying the four best estimates and keeping the one
that measures nearest. All eight SRAMs were then clocked at 424 to 430 ps against a mean of
408 ps, and hold repair closed with 1,748 buffers.

The per-gate register groups spread from 345 to 447 ps. The setup miss that remained was the
coarse gate's own enable::

    Startpoint: u_write/st_evict$_SDFF_PN0_
    Endpoint: u_slice_gate/u_cell (rising clock gating-check end-point clocked by clk)
                          450.0  450.0   clock network delay (propagated)
    u_write/_1246_ .. _10_   busy terms ORed across the slice    977.3
                           17.1  906.1   clock network delay (propagated)
                          -63.2  819.4   library setup time
                                 -157.9  slack (VIOLATED)

The gate is clocked at 17 ps and the registers that form its enable at 450 ps, so the enable has
the period less the whole tree. No placement of the gate helps: the tree below it is the loss.

C4 and C5: the registered activity term and LVT
-----------------------------------------------

The RTL now registers the slice's activity on the free clock (commit 8622444), and the gate's
enable is that register, the port valids, the registered reset and ``test_mode``. The clock tree
is built from LVT buffers, which shortened the insertion from 408 to 385 ps, and the stages after
synthesis read LVT so that repair can swap a critical cell.

===== ========= ========= ============== ============ =======================================
trial setup ps  hold ps   hold buffers   SRAM clock   change
===== ========= ========= ============== ============ =======================================
C1    -277      +9        4,148          136-552 ps   stock tree, SRAMs on the net
C3    -158      +10       1,748          424-430 ps   SRAM buffer fed at the registers' mean
C5    +5.2      +8.6      314            382-389 ps   registered activity, LVT tree and repair
===== ========= ========= ============== ============ =======================================

Global route on C5's tree reached +4.2 ps setup and +10.0 ps hold with no overflow (M3 the
fullest layer at 37%).

Top: trunk taps and port registers
----------------------------------

Level ``gsr_top``, stage ``7_cts``, run T22: the top rebuilt on the rebudgeted slice, with the
merge's cells held in the south part of the spine during global placement. The top's tree hangs on
the trunk's middle behind a chain of delay buffers that brings its registers' mean to the slices'.
Below the chain's end the tree builder puts the free registers and the clock gates on separate
subtrees and balances them only coarsely. The stage now tries each of those subtrees on every tap of
the chain (its input or the output of one of its buffers, all beside one another at the die's
middle) and keeps the tap that brings the subtree's registers' mean nearest the mean of every
register on ``clk`` (``trunk_taps`` in ``flow/common/clock.tcl``). In T22 the larger subtree stayed
at the chain's end and the smaller one moved up three buffers, which took the top's mean from 582
to 563 ps, 9 ps ahead of the slices' registers. From the stage's log::

    GSR: slice clock pins at 244/244/222/222 ps, slices' registers at 572 ps, top's registers at 472 ps
    GSR: 4 delay buffers ahead of the top's tree; top's registers at 582 ps, slices' at 572 ps
    GSR: subtree of clkbuf_0_clk (3125 registers) on clktrunk_delay_3_net, -4 ps from the mean
    GSR: subtree of delaybuf_18_clk (328 registers) on clktrunk_delay_0_net, -8 ps from the mean
    GSR: after the taps the top's registers at 563 ps

Sign-off holds the registers on port paths within 44.45 ps (5% of the period) of the mean at every
corner. The flow now reads the same figure on its own estimates after the tree and after global
route (``flow/common/port_register_report.tcl``, one corner a session, written to
``build/gsr_top/7_cts_port_registers.txt`` and ``8_grt_port_registers.txt``). It takes the
registers reached from the top's ports and the slices' pins through combinational cells, scan inputs
and enables left out, and gives each one's clock arrival against the mean of every register on
``clk``. The report has no limit and fails nothing. The T22 figures below are placement estimates
at the tree stage. T20i's row comes from the same report run on T20i's tree-stage database, at SS
only.

======== ======= =============== ========== ========== ==========================================
run      corner  port registers  mean (ps)  earliest   latest
======== ======= =============== ========== ========== ==========================================
T22      SS      2,634           564.1      -24.0 ps   +15.3 ps (the merge's ``out_vtx_data``)
T22      TT      2,634           427.6      -12.5 ps   +17.3 ps (``g_port[0]``'s ``wr_ready``)
T22      FF      2,634           348.8      -10.2 ps   +20.9 ps (``g_port[0]``'s ``wr_ready``)
T20i     SS      2,634           568.8      -18.9 ps   +115.4 ps (``u_launch/al_valid[3]``)
======== ======= =============== ========== ========== ==========================================

In T20i the merge's ``ro_ready``, ``select``, ``skid_valid`` and ``out_valid`` registers came +90
to +96 ps after the mean and ``u_launch/al_valid[3]`` +115 ps. In T22 the earliest at SS are the
sequencer's ``issue_producer`` and ``rl_valid[2]`` registers (-24.0 to -23.8 ps), and at TT and FF
the crossbar's ``g_slice[2].data_q``. The report after global route gives the same figures line for
line, and it also estimates the wires from the placement. On T20 the tree-stage estimate had put
the merge's registers 133 to 152 ps after the mean, against 55 to 62 ps in sign-off of T20f
(*Top placement, clock tree and global route*, section Port skew after T20f), so these figures say
where a register lies on the tree rather than what sign-off will measure. Routed and sign-off
figures of T22 are not part of this note.
