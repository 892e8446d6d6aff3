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
four-state, top RTL view    pass     Yosys's read_slang view of the top's RTL with the slice netlist:
                                     11 control outputs unknown at first, known from 3.11 ns on
                                     (Icarus 13 stops at rtl/gsr_launch.sv line 114 on the RTL itself)
four-state, whole RTL view  pass     the same figures on the view of top and slices
four-state fault            pass     out_valid's reset removed, in the netlist and in the top's RTL
                                     view: both reported (out_valid unknown in 512 of 512 samples)
SLVT share                  pass     0% at both levels (slice 1,342 LVT of 25,752; top 1,311 of 19,644)
SLVT fault                  pass     47.4% reported
slice shape                 pass     100.60 x 168.21 um, 1:1.67, 53.3% at the floorplan, 57.4% placed
                                     (the placed figure counted filler cells, 88.9%, until the check
                                     left them out)
top channels                pass     10.81 um between the pairs; slice edges as placed
shape and channel faults    pass     all five planted faults reported
idle power                  pass     7.31%: idle 2.213 mW of 30.265 mW at TT (rerun below, the same)
idle power fault            pass     every clock gate stuck open in the idle window: 230.45%, idle
                                     69.745 mW, reported (rerun below; the first fault gave 7.23%)
flat timing                 FAIL     func SS setup -53.0 ps, func FF hold -5.2 ps, shift hold -42.9 ps
                                     (SS) at the reset synchroniser; ports: runs/flat/
flat timing fault           pass     u_tag's 7,767 nets left out of each slice copy: 31,068 drivers
                                     without parasitics, named u_slice0/u_tag to u_slice3/u_tag;
                                     setup -541.3 ps at 400 ps; the missing SPEF reported
=========================== ======== ================================================================

The flat-timing check itself was corrected twice in this pass before these figures: it read the
constraints before marking the clock trees built, so the port budgets counted from zero (outputs
off by 400 to 500 ps, inputs' hold by as much), and it counted drivers without a load (the tree
builder's dummy loads, unread inputs) as unannotated; both are fixed (commit 398dfd7), and its planted
fault run then stopped before its first session: its fault generator found none of ``u_tag``'s nets
idle window     standard     clock group
                cells, mW    mW
=============== ============ ============
as simulated    2.213        1.683
gates open      69.745       41.014
=============== ============ ============

Still open: the read-data outputs of the SRAM macros and the 2,496 cell inputs they drive are
annotated but not reached by OpenSTA's propagation, so they count as still in both windows (the
``none`` count above, with the internal pins of flops and gates); their share of the figure was not
measured.
=======
in sign-off's SPEF of the slice ("0 nets of u_tag left out"). That SPEF names each net by an index
into its name map (``*D_NET *352``, with ``*352 u_tag/net2486`` in the map), where the placement
estimate that the fault was written for gives the name itself.

The generator now looks the index up first (commit b4094ab), and the parasitics line counts the
drivers without parasitics by block. The four-state RTL views now run on Yosys's view of the RTL
(``read_slang``, then ``write_verilog``; scripts/four_state/README.rst says what that view keeps),
and the ``out_valid`` fault is planted in the top's view as well (commit e31ecdd). These rows were
run again after those commits, with two threads::

  make check-flat-timing check-flat-timing-fault IMPL_FINAL=1 IMPL_TOP_OUT=build/signoff_t15b
  make check-four-state check-four-state-fault NETLIST_SLICE=build/signoff/gsr_slice/layout/final.v \
    NETLIST_TOP=build/signoff_t15b/layout/final.v

The four-state runs read sign-off's netlists of S23 and T15. The flat check's figures and port table
came out the same as before (runs/flat/), and its fault now fails as it should::

  7767 of 26243 nets (those of u_tag) left out of build/checks_impl/faults/slice_no_tag.spef
  FAIL flat/func/slow/parasitics: 31068 unannotated or partially annotated drivers with loads (at
    most 100; 32637 unannotated and 0 partial, 1569 of them without a load; most in u_slice0/u_tag
    7767, u_slice1/u_tag 7767, u_slice2/u_tag 7767, u_slice3/u_tag 7767), ...
  FAIL flat/func/slow/setup: worst slack -541.3 ps at g_port[2].u_port_in/request_oldest$_DFF_P_/D
  FAIL flat/func/fast/parasitics: cannot read build/checks_impl/faults/missing.spef

On the placed views (``make impl-views check-flat-timing-fault``, from the placed databases of both
levels in build/) the same fault leaves out 7,727 of 24,162 nets a slice copy and fails with 30,910
drivers, also named by block. The four-state fault on the top's RTL view::

  FAIL four_state gsr_top rtl_top: out_valid unknown in 512 of 512 samples from 7.112 ns; ...
  PASS four_state_fault out_valid, RTL view: the check failed with the reset of \u_merge.out_valid removed

=========================== =================== ===================
check                       before              after
=========================== =================== ===================
flat timing fault, routed   did not build       fails, names u_tag
four-state, top RTL view    Icarus error        pass, 3.11 ns
four-state, whole RTL view  Icarus error        pass, 3.11 ns
four-state fault            netlist only        netlist and RTL view
=========================== =================== ===================


The idle-power rows come from a second run of both targets, ``make check-idle-power
check-idle-power-fault IMPL_FINAL=1`` with ``IMPL_SLICE_OUT`` and ``IMPL_TOP_OUT`` on the same
sign-off outputs of S23 and T15, after the fault was rewritten (commit c410880). The gate-level run
was built afresh and gave the same two tables byte for byte, and the check the same figure:

.. code-block:: text

   activity used: 421998 pins from the table, 890 from the clock definitions, 152 propagated, 0 constant, 47261 none
   PASS idle-power: idle 2.213 mW is 7.31% of workload 30.265 mW (limit 15%), ... clock group 1.683 and 10.581 mW
   521 clock gates stuck open: 31580 pins of their outputs and clock networks at clock rate (0 not in the table), toggles and time high in 1867.0 ns: 4200 933500
   FAIL idle-power: idle 69.745 mW is 230.45% of workload 30.265 mW (limit 15%), ... clock group 41.014 and 10.581 mW

The first fault did not fail because it stopped the clocks it meant to open. It copied the ``clk``
port's line of the idle table to every ``CLK`` and ``GCLK`` pin, and that line reads no toggles and
high throughout: Verilator's SAIF counts one toggle of ``clk`` in the whole run (its first rise),
and the same on every pin of the ungated clock network. The figure did not suffer from it, since
``report_power`` takes the rate of the clock network ahead of the gates from the constraints and
not from the table (the 890 pins above, with the 57 ``hclk`` flops that toggle in the idle window),
which also made any edit there useless. Behind the gates the table is used, and there the fault only
turned still pins from low to high, no toggles either way, which moved leakage and the
state-dependent internal power a little (7.23%); it left the 5,041 tree buffers behind the gates
untouched. The new fault finds each gate's output and its clock fan-out in OpenSTA (521 gates;
20,481 flop clock pins, 464 clock pins of gates behind other gates, 5,041 buffers, 32 macro clock
pins) and gives them the rate and duty of the gate's clock.

=============== ============ =====
Own checks on the rebuilt design (slice S23, top T20f and T20i)
---------------------------------------------------------------

``make -k own-checks IMPL_FINAL=1`` on the slice of run S23 rebuilt and the top of run T20f (its
sign-off run's netlist and SPEF); then ``make check-flat-timing IMPL_FINAL=1`` on T20g, T20h and
T20i. The own checks took about 45 minutes beside other runs. Lines as the checks printed them,
shortened.

=========================== ======== ================================================================
check                       result   figure
=========================== ======== ================================================================
scan shift, slice and top   pass     4,341 slice flops; top 3,509 flops and 1 lockup latch
scan shift faults           pass     both planted faults reported
four-state, netlists and    pass     11 control outputs known from 4.05 ns (netlist) and 3.11 ns
RTL views                            (RTL views) on
four-state faults           pass     out_valid's reset removed: reported in netlist and RTL view
SLVT share                  pass     0% at both levels (top 1,642 LVT of 17,989 standard cells)
SLVT fault                  pass     47.39% reported
slice shape, top channels   pass     1:1.67, 53.3% at the floorplan; 10.81 um between the pairs
shape and channel faults    pass     all five planted faults reported
idle power                  pass     7.42%: idle 2.204 mW of 29.684 mW at TT
idle power fault            pass     every clock gate stuck open: 234.69% reported
flat timing, T20f           FAIL     func SS setup -27.2 ps inside u_slice3 from wb_key
flat timing, T20g           FAIL     func SS setup -21.7 ps on the write ports' input paths
flat timing, T20h           FAIL     func SS setup -9.3 ps at the reset synchroniser from rst_n
flat timing, T20i           FAIL     func SS setup -1.2 ps at the merge's output-gate enable, one
                                     endpoint; hold and shift met; runs/flat/
flat timing fault           pass     u_tag's nets left out of each slice copy (31,068 drivers
                                     without parasitics) and a missing SPEF: both reported
=========================== ======== ================================================================

Release run: S24e and T23g
--------------------------

The release run (``make signoff`` on a clean checkout, README section Release run) ran every own
check on the final layouts of slice run S24e and top run T23g. All pass, and each fault target
fails as it should (``runs/excerpts/release_run_make_signoff.txt``).

=========================== ================================================================
check                       result
=========================== ================================================================
scan shift, slice           pattern back after 4,341 cycles, 513 bits compared
scan shift, top             pattern back after 3,513 cycles through the four slices
four-state                  every control output known after reset (netlist, RTL top with
                            routed slices, RTL view)
SLVT                        0% at both levels
slice shape, top channels   1:1.67 at 53.3%, 57.5% placed; channels 10.81 um
idle power                  7.45% (2.196 of 29.458 mW at TT)
flat timing                 16 of 16 items, func setup +7.4 ps at SS, hold +0.9 ps at FF
slice views against flat    14 of 14 port groups within 3 ps
=========================== ================================================================
