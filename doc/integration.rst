Sotkamo-GSR integration notes
=============================

Sotkamo-GSR is delivered as the hardened block ``gsr_top``, which contains
the four placed instances of the hardened ring slice ``gsr_slice``. The chip
places one ``gsr_top`` in each geometry engine, between the shader arrays'
write buses and primitive setup. These notes give what chip integration needs
to place, connect, constrain and test the block. The ports, registers and
protocols are specified in *Sotkamo-GSR interface*, and the design itself in
*Sotkamo-GSR specification*.

Hand-off views
--------------

The Makefile builds these views from a clean checkout with the installed
tools, and none of them is committed. None has been built for hand-off
yet.

=============== ========================== ====================================
view            levels                     corners and modes
=============== ========================== ====================================
GDS             ``gsr_top`` (slices        one layout
                merged), ``gsr_slice``
LEF abstract    ``gsr_top``, ``gsr_slice`` one abstract for each level
Liberty         ``gsr_top``, ``gsr_slice`` SS (0.63 V, 100 C), FF (0.77 V,
                                           0 C), TT (0.7 V, 25 C)
netlist         ``gsr_top``, ``gsr_slice`` Verilog, scan inserted, final
SPEF            ``gsr_top``, ``gsr_slice`` maximum and minimum RC, from the
                                           final layout
SDC             ``gsr_top``, ``gsr_slice`` ``func`` and ``shift``, one slice
                                           constraint set for all four
                                           placements
=============== ========================== ====================================

Clocks
------

======== ============= ============ ==========================================
port     ``func``      ``shift``    requirement
======== ============= ============ ==========================================
``clk``  1.125 GHz     100 MHz      core clock, with 27 ps setup and 8 ps
         (889 ps)      (10 ns)      hold uncertainty in the SDC
``hclk`` 400 MHz       100 MHz      AHB-Lite fabric clock, asynchronous to
         (2.5 ns)      (10 ns)      ``clk`` with no phase relation
======== ============= ============ ==========================================

Both clocks must run while their resets are asserted, because the block
resets its flops synchronously.

Resets
------

=========== ================= ==============================================
port        minimum length    requirement
=========== ================= ==============================================
``rst_n``   8 ``clk`` cycles  active low, asserted and released at any
            (7.1 ns)          time, synchronised inside the block
``hresetn`` 2 ``hclk`` cycles active low, asserted at any time and
            (5 ns)            released on a rising ``hclk`` edge, as
                              AHB-Lite gives it
=========== ================= ==============================================

The two resets are independent, and either may be applied alone. The core
accepts a launch or a write beat from the third ``clk`` cycle after ``rst_n``
rises. The register port serves the first access after ``hresetn`` rises, and
it answers every access with ERROR while the core is in reset.

Port timing budgets
-------------------

The budgets are the external delays, outside the block, relative to the
clock at the block's clock pin. The minimum
external delay is 0 ns for every group.

=================== ============== ======== ========== ============ =========
group               prefix         clock    in and out driver       load
=================== ============== ======== ========== ============ =========
write ports 0 to 3  ``wr0_`` to    ``clk``  0.444 ns   BUFx4        10 fF
                    ``wr3_``
launch port         ``ln_``        ``clk``  0.444 ns   BUFx4        10 fF
output port         ``out_``       ``clk``  0.356 ns   BUFx4        5 fF
register port       ``ahb_``       ``hclk`` 1.25 ns    BUFx4        10 fF
=================== ============== ======== ========== ============ =========

The write ports get the most because the shader arrays are across the die,
and the output port the least because primitive setup adjoins the block. The
shift-mode budgets are the shift SDC's. ``scan_en`` and ``test_mode`` must be
held low in functional operation, and the functional SDC sets them to 0.

Pins and placement
------------------

The block is a rectangle with a north-south spine, about 262.4 x 345.6 um
by the derivation in the section Floorplan of *Sotkamo-GSR specification*.
Every pin is at the spine.

========== ======================================================== ===========
edge       pins                                                     layers
========== ======================================================== ===========
north      ``wr0_`` to ``wr3_``, ``ln_``, ``ahb_``, ``clk``,        M5 and M7
           ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``,
           ``test_mode``, ``scan_in``, ``scan_out`` (757 pins)
south      ``out_`` (311 pins)                                      M5 and M7
========== ======================================================== ===========

The block should be placed with its north edge toward the shader arrays'
write buses and its south edge against primitive setup, since the port
budgets assume those flight times. Inside the block, signals use M1 to M7 and
the power grid uses M8 and M9.

Power
-----

The block has one supply pair, VDD and VSS. Its power grid has straps on M8
and M9 at the top level, and the chip grid connects to the M9 straps. The
slices take their supply from the top grid through their own grid up to M6.
The static IR-drop limit of 3% per rail is shared as 1.5% in the slice and
1.5% in the top, and the chip's own drop to the block's M9 straps comes on
top of it. The macros are assumed at 3.0 mW per 256x128 ring bank and 0.6 mW
per 64x28 tag way at full rate, 57.6 mW for the 32 macros.

Scan
----

================ ===== ======================================================
port             dir   use
================ ===== ======================================================
``scan_en``      in    shift enable, and the test pin of every clock gate
``test_mode``    in    high in every scan mode, where it takes the core reset
                       straight from ``rst_n`` and holds the slices' coarse
                       clock gates open
``scan_in``      in    chain input
``scan_out``     out   chain output
================ ===== ======================================================

The modes are ``func`` and ``shift``, with scan shift at 100 MHz on both
clocks. The block has one chain from ``scan_in`` to ``scan_out``, through the
top's flops and the four slices' chains. Its length is the block's flop
count, which is known only after synthesis. The SRAM macros are not on the
chain, and the block has no memory self-test.

Sign-off status
---------------

Sign-off has not been run yet. No view listed here has passed the sign-off
checks, and the block is not signed off. None of the following has been
shown:

* setup and hold flat across both levels with extracted parasitics, in all
  four slice placements, at the slow and fast corners, in both modes
* the port budgets above against the final layout, and the one rebudget of
  the slice constraint set
* DRC, LVS, antennas and routing of the final layout
* static IR drop within 1.5% per level, and idle power at most 15% of the
  workload power
* the SLVT share, at most 32% of the cells at each level
* equivalence of the final netlist to the synthesised one and to the RTL,
  and the clock-domain crossings
* the scan shift simulation through the chain

Every timing figure that rests on the SRAM macros will be an estimate,
because their Liberty views are typical-only. The sizes in these notes are
derived from the planned cell count and are replaced by the figures of the
first floorplan run. The state of each check is kept in *Sotkamo-GSR test
plan*.
