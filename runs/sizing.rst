Slice sizing by PRODUCERS
=========================

The specification plans 16 producer contexts a slice and accepts 8 to 32, and it estimates
24,000 cells a slice. We synthesized the slice at six settings of ``PRODUCERS``, each from a copy
of the RTL under ``build/sizing/`` with only the package changed, and counted the cells that
synthesis reports (the eight SRAM macros and the clock gates included, before scan insertion and
placement). The settings are the same as for the flow: hierarchical synthesis, RVT cells, an empty
adder map and ``SYNTH_ARGS = -noabc``.

The run::

    make sizing                      # SIZING="8 12 16 20 24 32", two syntheses at a time

We ran the sweep twice, since the slice's RTL was still growing: sweep A on the RTL of slice run
S5, sweep B on the RTL that followed slice run S12.

============ ================ ================ ============ ============
PRODUCERS    cells, sweep A   cells, sweep B   flops, B     area B (um2)
============ ================ ================ ============ ============
8            22,561           23,381           4,339        8,821
12           24,876           26,525           4,786        9,228
16           25,625           27,642           4,930        9,362
20           28,614           30,896           5,377        9,775
24           29,467           32,216           5,521        9,930
32           30,930           34,297           5,809        10,184
============ ================ ================ ============ ============

Area is synthesis's cell area and includes 5,918 um2 of macros. Clock gates go from 117 at 8
contexts to 141 at 32 (sweep B). The count grows by some 400 cells a context, mostly context-table
and tag-owner flops and their selects; the step from 16 to 20 is larger because ``CTX_W`` goes from
4 to 5 bits.

In sweep A, ``PRODUCERS = 12`` came nearest the estimate of 24,000 (+876 cells, 3.7%). In sweep B
the RTL had grown by about 2,000 cells at every setting, and 8 comes nearest (-619 cells, 2.6%),
with 12 at +2,525 (10.5%). The package says 16 (27,642 cells in sweep B, 15% over). 12 keeps
``CTX_W`` at 4 and with it every port width of the interface; 8 makes it 3, which narrows
``wb_context``, ``al_context``, ``rl_context`` and the producer ids. The choice is the package
owner's to make, once the RTL stops growing.

Sweep C
-------

The slice's RTL changed again for placed timing (run S14: the near-set tag
select, per-context next slot and registered release counts). ``make sizing
SIZING="8 12"`` on that RTL, and the flow's own synthesis at 16, gave:

============ ========
PRODUCERS    cells
============ ========
8            23,112
12           26,098
16           27,192
============ ========

8 comes nearest the estimate of 24,000 (-888 cells, 3.7%); 12 is +2,098
(8.7%) and 16 is +3,192 (13.3%). Two bench runs failed at 8 at first,
because their directed sweeps assumed 16 contexts a slice (``reuse`` expected
a context number of 8, and ``short`` stored 48 waves with the output held,
more than the block's 32 contexts at 8). Once both took their sizes from
``gsr_pkg``, every run passed at 8, and the package now sets ``PRODUCERS``
to 8. Runs S14 and T9 are at 16; S15 and T10 are at 8.
