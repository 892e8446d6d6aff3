Sotkamo-GSR test plan
=====================

Sotkamo-GSR is verified at the top level, ``gsr_top``, by a self-checking
testbench that covers the slices where they stand, and the slice
``gsr_slice`` has a smaller bench of its own ports for what the top never
sends a slice. Both are written from *Sotkamo-GSR specification* and
*Sotkamo-GSR interface* alone, independently of the RTL. Protocol models, the
sign-off checks and a few scripts of our own cover what simulation of the RTL
cannot show. The status
of each item below is the state at the last landing; the bench, coverage and
mutant figures come from ``signoff run --only`` on that commit.

Testbench
---------

The bench describes each producer as a program of emissions with their keys,
strip cuts, an end marker and waits, launches it on ``ln_`` and sends its
beats on the write port that the run chooses. Its scoreboard predicts every
output record from the programs and from the order in which the ports took
the beats: launch order, strip triangles with their winding, reuse references,
new vertices with their data, and the record marked last. It reads every
register when the block is quiet and compares the counters with its own
counts of hits, stores, drops, evictions, vertices and triangles.

These checks hold in every run:

* each record is the one predicted, in launch order
* every emission of the oldest producer reaches the output within 12 cycles
  of its last beat while ``out_ready`` is high
* ``out_`` holds its payload until taken, and ``ln_ready`` and ``wrN_ready``
  are low while the core is in reset and high in the first cycle after it
* ``ln_ready`` is low in the cycle after each launch, and otherwise high
  exactly when a slice has a free context and 64 free slots and
  ``LAUNCH_ENABLE`` is 1
* a watchdog ends the run when it exceeds its cycle limit

A run passes when its last line is ``BENCH PASS``. The bench has at most
twelve runs, which together stay under 40 seconds because gate-level
simulation and mutants repeat them many times. To stay within twelve,
``short`` ends with the stimulus of ``waves_single`` and ``reset_core`` with
that of ``reset_read_race``, so sign-off runs both. Each of the two can also
be run alone (``+test=waves_single``, ``+test=reset_read_race``).

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 30 14

   * - run
     - stimulus
     - checks and figures
     - status
   * - ``workload``
     - All four write ports busy with producers of 64 emissions, each one
       strip of unique vertices, ``out_ready`` high, then an idle window with
       clocks running and no producers.
     - No idle output cycle in the 4,096-cycle window that opens when the
       first producer launched is fully released. ``FIGURE vtx_per_kcycle``
       (at least 1,000) and ``FIGURE tri_per_kcycle`` (at least 968). The
       window and the idle window give the activity for power.
     - passes
   * - ``contention``
     - All four ports write to the oldest producer's slice, with producers of
       40 to 64 emissions interleaved on the ports.
     - ``FIGURE oldest_latency_cycles``, at most 12.
     - passes
   * - ``reuse``
     - Repeated keys within a producer, the same key twice in a row, keys
       crowding one set, and concurrent producers sharing keys and sets.
       Other contexts freed in the cycles of lookups into a full set, for
       every set of every slice.
     - Hits become references and send no vertex, the second of two equal
       keys hits, other producers' entries never hit, eviction of valid
       entries, a free never hides another context's entry from a lookup,
       ``HIT_COUNT``, ``STORE_COUNT`` and ``EVICT_COUNT``.
     - passes
   * - ``markers``
     - Cuts as the first and second beat, double cuts, cuts after any
       emission, producers with no emission, markers on the oldest producer
       under release, end markers of younger producers whose final records
       already wait in their slices behind a busy output, an end 50 cycles
       after the final vertex has left, and producers declaring 3 and
       emitting 4 to 6.
     - Strip restarts, the waiting final record marked last, the extra
       record with ``last`` and no triangle or vertex, dropped overflow with
       ``DROP_COUNT``, and the next producer released after each case.
     - passes
   * - ``ring``
     - Segments that wrap past slot 511, every context of every slice taken
       with a strip cut in each, and every ring filled with 64-slot segments.
     - Segments freed in launch order, launches held while no slice is a
       candidate and resumed after a release, 64 producers live with all
       contexts taken and 32 with all rings full.
     - passes
   * - ``partused``
     - Part-used segments (8 slots declared, 1 to 7 used) and producers of
       64 emissions in one slice, released while a younger producer writes
       that slice every cycle, and producers of one or two emissions in the
       other slices.
     - No record lost or changed where a release read and a record write
       meet on one bank pair.
     - passes; the collision of review finding R3 occurs in ``gsr_top``
       (see Survivors that only the slice bench reaches), and the slice
       bench's ``partused`` reaches it more often than this run
   * - ``short``
     - Producers of one and three emissions stored ahead with ``out_ready``
       low and then taken, followed by a younger producer that spaces its
       beats by 20 cycles in the oldest producer's slice, then the stimulus
       of ``waves_single``.
     - No idle output cycle between stored short producers, and the oldest
       producer's bound held against the younger one's gaps.
       ``FIGURE short_wave_records_per_kcycle``. The checks of
       ``waves_single``.
     - passes
   * - ``waves_single``
     - Three batches stored with ``out_ready`` low: 12 producers launched
       back to back with ``ln_count`` 1, each sending one emission of its own
       key and its end marker, then 12 producers declared 4 that end with no
       emission, then 28 of one emission. Once every beat is taken and 40
       more cycles have passed, ``out_ready`` is held high.
     - ``out_valid`` is high in every cycle from a batch's first record to
       its last, and the scoreboard checks records, order and ``out_last``.
       13, 12 and 29 records in as many cycles (one producer of each
       one-emission batch ends with an empty last record).
     - passes; fails on the RTL of release 1.1 with 4, 4 and 12 idle
       cycles (review finding D1)
   * - ``ahb``
     - Every offset read and written, non-word sizes, IDLE and BUSY
       transfers, back-to-back transfers, another slave's wait states,
       ``LAUNCH_ENABLE`` and ``COUNTER_CLEAR``, reads during traffic.
     - Reset values, read-only and unmapped offsets, the two-cycle ERROR
       response, launches stopped while ``LAUNCH_ENABLE`` is 0, counters
       cleared and counting again.
     - passes
   * - ``reset_core``
     - ``rst_n`` in mid-traffic with register reads in flight, at its minimum
       length from random states and from no live context, with a tag entry
       live in every set of every slice, and in each cycle of a register read
       and of a write, then the stimulus of ``reset_read_race``.
     - Ports not ready in reset and ready in the first cycle after it, a
       launch right after reset, accesses during the reset end with ERROR,
       ``CONTROL`` back at its reset value, no hit on a tag entry from before
       the reset, traffic correct afterwards. The checks of
       ``reset_read_race``.
     - passes
   * - ``reset_read_race``
     - No traffic during the reads, ``clk`` at 889 ps and ``hclk`` at
       2.5 ns. ``CONTROL`` is written 0 and read back, then read again with
       ``rst_n`` asserted 6 to 14 ``clk`` cycles after the read's address
       phase and held for 9 cycles, with the address phase in each of six
       phase bins of ``hclk`` against ``clk``. The same 54 cases for
       ``HIT_COUNT`` after a producer with repeated keys.
     - Each such read ends with ERROR, or OKAY with the value that the
       register held when the core took the read (0, or the hits counted),
       never with another value or unknown data. ``CONTROL``: 13 ERROR and
       41 OKAY, ``HIT_COUNT``: 14 ERROR and 40 OKAY.
     - passes; on the RTL of release 1.1, 28 of the 54 reads of each
       register end OKAY with the reset value, all with ``rst_n`` 8 to 12
       cycles after the address phase (review finding D2)
   * - ``reset_fabric``
     - ``hresetn`` in mid-traffic, in each ``hclk`` cycle of a write and of a
       read, released before ``rst_n``, and both resets together at their
       minimum lengths from random states in each cycle of a transfer.
     - An access at the first edge after ``hresetn`` is served, an abandoned
       write never leaves a wrong value in ``CONTROL``, ``hresetn`` keeps the
       core registers, and the core runs on undisturbed.
     - passes
   * - ``random``
     - Random producers, keys, cuts, overflow, port choice, beat gaps,
       ``out_ready`` and register reads, with an even and an odd seed.
     - The scoreboard and the checks of every run.
     - passes

The goals of the top level read three figures: ``bench_vtx_per_kcycle`` at
least 1,000 and ``bench_tri_per_kcycle`` at least 968 from ``workload``, and
``bench_oldest_latency_cycles`` at most 12 from ``contention``.

Each row of *Sotkamo-GSR design review* names the run that covers it. A run
that fails stays in the bench and is listed as a miss with its figure until
it passes.

Slice testbench
---------------

``tb/gsr_slice_tb.sv`` drives one slice at its own ports the way the top
does. It allocates contexts on ``al_`` and keeps the ring head and the free
slot count itself, writes emissions and markers on ``wb_``, requests releases
on ``rl_`` in allocation order and takes records on ``ro_``. A context and
its slots are given again from the third cycle after its record marked last
has left. The bench reaches what ``gsr_top`` never sends a slice at the
package's 8 contexts, two to four release requests queued behind the context
under release. It also drives
what ``gsr_top`` reaches because a slice can hold two requests: records of
two contexts in the output queue when an end marker comes, and the release
read that slips behind a waiting write.

Its own reference checks follow the slice section of *Sotkamo-GSR
interface*:

* each record is the next one of the context at the head of the request
  order, with its slot ``base + i``, its vertex data, its triangle by the
  strip rules, and ``ro_last`` on the final record or on one empty record
  after it
* reuse hits, victims and evictions follow a model of the tag store with its
  round-robin pointer, and a hit names the slot of the earlier emission
* each position beat gives exactly one of ``st_hit``, ``st_store`` and
  ``st_drop`` within 6 cycles, and each insert into a full set one
  ``st_evict``
* ``ro_`` holds its fields until taken, and only ``ro_last`` may rise
* a final record that leaves 8 or more cycles after its end marker carries
  ``ro_last``
* ``ro_valid`` is high while ``ro_ready`` has been high and the next record
  has been stored for 10 cycles with no beat in the last 7
* ``ro_valid`` and the event pulses are low in reset, and an allocation in the
  first cycle after it is taken

The bounds of 6, 8 and 10 cycles are the bench's own, because the interface
gives no latency at the slice's ports. The interface also leaves open whether
a lookup in the cycle of a tag clear sees the cleared entries, so the driver
keeps lookups into a set that holds entries of the context being freed a
cycle or two away from the free.

A request counts as queued until the record marked last of the request
before it has left the slice. At the package's 8 contexts the ``queue`` and
``partused`` runs and the ``random`` run with seed 1 keep up to
``RELEASE_QUEUE`` (4) requests queued behind the context under release, five
outstanding in all, which is the
limit that *Sotkamo-GSR interface* gives for ``rl_`` and the depth of the
release engine's queue and of its overflow assertion. The other runs keep at
most four requested and not fully released.

.. list-table::
   :header-rows: 1
   :widths: 12 44 30 14

   * - run
     - stimulus
     - checks and figures
     - status
   * - ``queue``
     - 24 rounds with ``ro_ready`` low while the first producer's records
       wait, and one to four producers of one to six emissions (some with
       none) requested behind it. The first eight rounds send five requests
       each, so the fourth queued request falls on every queue entry.
     - Release order through a full queue, empty producers, overflow.
       341 records, at most 4 requests queued.
     - passes
   * - ``late_end``
     - 48 rounds of two or three producers of one to three emissions with
       ``ro_ready`` low. The first has ended, and the others' end markers
       come while their records wait behind it, 0 to 19 cycles before
       ``ro_ready`` rises.
     - The final record marked last where it waits, or one empty last
       record when the end came too late. 159 records, 9 marked while
       offered, 10 empty.
     - passes
   * - ``partused``
     - 16 rounds of five part-used segments, stored and ended, then a
       producer of 64 emissions written every cycle while the five are
       requested back to back.
     - Review finding R3: no record lost or changed when a write waits and
       the release read slips. 1,317 records.
     - passes
   * - ``random``
     - Random producers of up to 12 or 64 emissions, repeated keys, crowded
       sets, cuts, overflow, beat gaps, late ends, ``ro_ready`` and two resets
       in traffic, with an odd and an even seed.
     - All checks above. 1,118 and 1,090 records, 272 and 246 hits, 222 and
       241 evictions.
     - passes

The figures are the runs' own summary lines in the unmutated runs of ``signoff
run signoff/gsr_slice.toml --only mutants --seed 2`` on commit 104fd8c. Each
run takes under 0.1 s. On a copy of the RTL with counters (not committed),
``partused`` made 7 release reads slip behind a waiting write and 139
ordinary collisions of a read and a write on one bank pair, and the
``random`` run with seed 1 one slip.

The slice's sign-off configuration lists this bench under
``[[extra_bench]]``, and ``designs/gsr_slice.json`` keeps the top testbench as
the slice's bench, so the slice is still tested where it stands and its power
comes from the top's ``workload``. The ``signoff`` command runs an extra bench
in its coverage and mutants checks only. Its bench check and gate-level
simulation run the top testbench alone, and at a release (``--release``)
coverage and mutants count the top testbench alone as well. With the
extra bench in the configuration, ``signoff run --only gatesim`` on the
slice's existing synthesised and final netlists ran the top testbench's 12
runs and passed all 24 items. We also ran the slice bench by hand on the
synthesised slice netlist, built the way that run builds it, and every run
passed from three random starts and from all ones.

Larger sizes
------------

Sign-off judges the package's size of 8 contexts (*Sotkamo-GSR
specification*, section Memories and size). Both benches were also built,
unchanged, on copies of the RTL in which only ``PRODUCERS`` was set to 16
and to 32, and every run of each was run with Verilator (seed 1, ``clk`` at
889 ps). The ``reuse`` row comes from the present top testbench; the other
rows come from that of release 1.2, whose other runs the later change of
``reuse``'s sweep leaves as they were. At both sizes ``PRODUCERS`` x ``MAX_EMIT`` exceeds ``SLOTS``, so
``RELEASE_QUEUE`` is ``RELEASE_AHEAD`` (8) and the slice's request queue has
eight places. A second build of each size had counters bound into the
release engines (in the build folder, not committed), which gave the most
release requests that one slice held at once, queued or under release.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - top testbench run
     - 16 contexts
     - 32 contexts
   * - ``workload``
     - passes, 2 held
     - passes, 2 held
   * - ``contention``
     - passes, 2 held
     - passes, 2 held
   * - ``reuse``
     - passes, 2 held
     - passes, 2 held
   * - ``markers``
     - passes, 2 held
     - passes, 4 held
   * - ``ring``
     - passes, 5 held
     - passes, 5 held
   * - ``partused``
     - passes, 2 held
     - passes, 4 held
   * - ``short``
     - passes, 6 held
     - passes, 7 held
   * - ``ahb``
     - passes, 2 held
     - passes, 2 held
   * - ``reset_core``
     - passes, 2 held
     - passes, 2 held
   * - ``reset_fabric``
     - passes, 2 held
     - passes, 2 held
   * - ``random``, seeds 1 and 2
     - both pass, 2 held
     - both pass, 2 held
   * - ``waves_single`` alone
     - passes, 1 held
     - passes, 1 held
   * - ``reset_read_race`` alone
     - passes, 1 held
     - passes, 1 held

No run stopped on an assertion. A slice's queue held at most six requests
(``short`` at 32 contexts), two short of full. The figures match those at 8
contexts:
1,000 vertices and 968 triangles per 1,000 cycles in ``workload``, 8 cycles
for the oldest producer in ``contention``, 13, 12 and 29 records in as many
cycles from the stimulus of ``waves_single``, and the same 54 reads of each
register, with the same counts of ERROR and OKAY, from that of
``reset_read_race``. The slice testbench's five runs pass at both sizes.
``queue`` and ``random`` with seed 1 keep up to eight requests queued behind
the context under release, which fills the queue.

``reuse`` passes at both sizes in 91,673 and 133,582 cycles. Its sweep of
frees against lookups gives every slice empty producers that hold contexts 0
to ``PRODUCERS`` - 2 and end after 8 x ``PRODUCERS`` + 6 + 20 *i* cycles
(filler *i*), so that the producer that looks up takes the last context. A
round has 4 x ``PRODUCERS`` launches, with ``ln_ready`` low in the cycle after
each, and the wait keeps every filler of a slice live until that slice's last
launch of the round. Its cycle limit is 15,000 x ``PRODUCERS``. At 8 contexts
both are what they were (70 + 20 *i* cycles, a limit of 120,000), and the run
gives the same stimulus and result, 71,172 cycles. With the waits fixed at
70 + 20 *i*, the bench of release 1.2 failed ``reuse`` at 16 and 32
contexts: a slice's first filler ended and was released before the twelfth
launch of that slice, and the allocator gave that launch the lowest free
context, 0, where the sweep expects 11; the bench's allocator model agreed
with the design throughout.

Models
------

The bench's scoreboard is the reference model of the block's function. From
the producer programs and the order in which the ports took the beats, it
gives the record stream that the output must carry, by the rules of
*Sotkamo-GSR interface* alone and without looking inside the design.

The protocols between the top and the slices are model-checked in Murphi
with ``rumur``, at the smallest size at which requests collide. The message
model covers launch, write, release and free, with a message that a state
does not expect counted as an error. The pipeline model follows the slice's
write and release pipeline cycle by cycle, with its tables and only the
stalls and bypasses that the specification states. Both check ownership,
data, order and deadlock. ``make model`` runs them outside CI, and each
counterexample becomes a case in the bench run that covers its unit. Their
results go into the section Protocol model results of *Sotkamo-GSR
specification*.

============================ =======================================
model                        status
============================ =======================================
message model                passes (2.6 M states, 52 s)
pipeline model               passes at two sizes (1.9 M and 2.1 M states)
============================ =======================================

Sign-off checks on function
---------------------------

The ``signoff`` command judges these from the benches. At the slice, coverage
and mutants run the slice testbench as well as the top testbench. Misses are
listed in the pending list with their figures.

================== ================================================== ============
check              bar                                                status
================== ================================================== ============
bench              every run passes on the RTL                        passes, both
                                                                      levels
coverage           90% of lines and branches over all runs            passes
mutants            26 of 30 mutants over all modules and 14 of 20 in  see below
                   control logic caught
gate-level         every run passes on the synthesised and the final  passes on both
simulation         netlist, from three random starts and from all     synthesised
                   ones                                               netlists and the
                                                                      slice's final
                                                                      one; no final
                                                                      top netlist
equivalence        final netlist equal to the synthesised one and to  passes at the
                   the RTL                                            slice (S18);
                                                                      top not routed
crossings          every crossing between ``clk`` and ``hclk`` and    passes at the
                   every asynchronous input has a listed scheme       slice; top not
                                                                      routed
================== ================================================== ============

A surviving mutant gets a better test, and the design is never changed to
remove one. Coverage exclusions each carry a reason.

Gate-level simulation starts every register at a random value or at one,
and the RTL's own assertions could then judge states that no reset has
cleared. In the slice's run S18 (slice as netlist, top as RTL) every run from
seeds 1 and 2 and all ones stopped in its first cycle on the top's
slice-order assertion, and in the top's first run (top as netlist, slices as
RTL) the output queue's assertion in ``gsr_slice_output`` did the same from
seeds 2 and 3 and all ones. Both read a reset that comes from registers,
which start at random as well: the synchroniser and the core's reset
register for the top, and the slice's input register behind them for every
unit of a slice.

Every assertion block therefore counts the clock edges at which its reset is
low and judges nothing until it has counted four. The three registers between
the ``rst_n`` pin and the logic can give at most three such edges from their
start values, so the fourth falls in a real reset, which lasts at least 8
cycles. The counter is simulation code and stands with the assertions under
``ifndef SYNTHESIS``, which synthesis defines, so the synthesised netlists of
both levels do not change. With this form the top's synthesised netlist
passes every run from all four starts, and so do the slice's synthesised
netlist and its S21 final netlist. The top has no final netlist yet, since
it is not routed.

With ``PRODUCERS`` = 8 the default draw passes both bars at both levels. No
draw was made at 16 or 32 contexts. The present figures
come from ``signoff run signoff/gsr_slice.toml --only
lock,design,bench,mutants`` and ``signoff run signoff/gsr_top.toml --only
lock,design,bench,coverage,mutants``, and from ``--only mutants --seed 2`` at
each level, on the RTL and benches of the change of rows D1 and D2 of
*Sotkamo-GSR design review* (commits 0fee51b and d2435df). At the slice the
command counts both benches and notes the share that the top testbench
catches alone, which is what binds at a release. The rows for the top
testbench alone are those shares (96.7% and 95.0%, 86.7% and 80.0%) as
counts. At the top the top testbench is the only bench.

======= ====== ============== ============= ==============
level   draw   benches        all modules   control logic
======= ====== ============== ============= ==============
slice   1      both           29 of 30      19 of 20
slice   1      top alone      29 of 30      19 of 20
slice   2      both           27 of 30      16 of 20
slice   2      top alone      26 of 30      16 of 20
top     1      top            28 of 30      17 of 20
top     2      top            27 of 30      19 of 20
======= ====== ============== ============= ==============

At a release the slice therefore meets both bars on both draws. Of the four
survivors that the top testbench leaves in the second draw, the release
queue's entry select needs more requests queued in one slice than
``gsr_top`` sends (see Survivors that only the slice bench reaches), and
three change no specified output (the context entry's gate with its reset
term inverted, the loss of a pending cut at an end marker, and a flag group
clocked on the other edge, all in the list below). The top's default draw
leaves the five survivors of run T20f described next, and its second draw
four that the list below also gives: a tag way clocked on the other edge, a
tag entry seen as kept in the cycle of its owner's clear, the port's ready
without its reset term and a context-entry gate without its reset term.

The top's whole sign-off of run T20f (RTL of commit a636d70) drew again on
that RTL and gave 28 of 30 and 17 of 20 (93.3% and 85%, against 85% and
70%), with five survivors: the coarse gate's registered activity stuck at 1,
``select_write & end_take`` stuck at 0, the reset term of the beat register's
clock gate, ``!last[tail]`` in the output queue's late-end mark (all four
discussed below), and the merge's ``take`` stuck at 1 in the output
register's vertex flag (``out_vtx_valid <= take && taken.vtx_valid``). The
last one is new with the merge change of commit a636d70, which lets the
output register load in a cycle without a record: out_valid then falls, and
the flag takes the selected slice's ``ro_vtx_valid`` instead of 0. By the
interface a record's fields count only while ``out_valid`` is high, and the
event counters count vertices only on a handshake, so by reasoning (not by
proof) no port shows it; the flags load take-qualified only so that they are
0 between records. It stays, listed here.

The slice bench changes the slice's figures as follows. "Before" is commit
0e70ed5 with the top testbench alone, "after" is commit 104fd8c, and every
figure comes from ``signoff run signoff/gsr_slice.toml --only mutants``
(with ``--seed 2`` for the second draw) or ``--only coverage`` on that
commit.

============================== =============== ===============
figure                         before          after
============================== =============== ===============
default draw, all modules      29 of 30        29 of 30
default draw, control logic    18 of 20        19 of 20
second draw, all modules       25 of 30        27 of 30
second draw, control logic     16 of 20        16 of 20
line and branch coverage       100% and 100%   100% and 100%
============================== =============== ===============

The command notes that the top testbench alone still gives 96.7% and 90.0%
on the default draw and 83.3% and 80.0% on the second, and that this is what
binds at a release, since an extra bench does not count there. The coverage
was already complete (304 of 304 lines, 140 of 140 branches) with the top
testbench.

The slice's survivor in one tag entry's "kept" bit (the owner compare stuck
at 1, so that a lookup in the cycle of another context's free does not see
the entry) is now caught by the ``reuse`` sweep of frees against lookups into
a full set. Before that sweep, the freed producers' end markers shared a port
with the producer that looked up and reached the slice in a fixed phase with
its position beats, so no free ever fell in a lookup cycle.

A second draw (``--seed 2``), run for review, gives 27 of 30 and 19 of 20
at the top. In the slice it gave 24 of 30 and 16 of 20 (``signoff run
signoff/gsr_slice.toml --only mutants --seed 2`` on commit 2ab6214), which
misses the bar of 26 of 30. Its survivor in one tag set's clock gate without
the reset term kept that set's valid bits through a core reset, and
``reset_core`` now catches it: a tag entry is live in every set of every
slice when the reset comes, and the same contexts then emit the same keys,
which must all miss.

Its survivor in the owner bits of one tag way, loaded on every clock of
their set, is now caught by ``reuse``. A free of any context clocks every
set, so that way's owner becomes the context of the slice's last insert, and
a live producer then misses on its own key. The owner sweep meant to show
this (X fills eight sets, Y inserts elsewhere while Z is freed, X repeats its
keys) had Z's free fall before X's last inserts, while X was still the last
context to insert. X now inserts alone on its port, Y inserts from a later
start across Z's free, X repeats after a longer wait, and the sweep fails
when the free misses that window. With this change the same draw gives 25 of
30 and 16 of 20 (the same command on the changed bench), one short of the
bar. The two further survivors that ports can show are the release queue's
entry select and the output queue's tail select (see below). The slice bench
catches both, and the draw then gave 27 of 30 and 16 of 20 (the same command
on commit 104fd8c), which meets the bar outside a release. Sign-off uses the
default draw.

Survivors that only the slice bench reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One survivor of the top testbench is caught by the slice bench alone, the
release queue's entry select in the second draw. It shows only in a slice
that holds four release requests waiting behind the context under release,
and ``gsr_top`` never gives a slice more than two requests while its inputs
keep to *Sotkamo-GSR interface*. The argument runs in three steps.

1. The live producers in launch order go through the slices in turn and end
   at the slice of the last launch. A launch goes to the first candidate
   after that slice, and the next slice in turn holds the fewest live
   contexts. While fewer than 32 producers are live it holds at most 7, so it
   has a free context, and because no declared count exceeds 64 it also has
   at least 512 - 7 x 64 = 64 free slots. It is therefore a candidate, and
   the launch keeps the turn. Releases take producers from the front only,
   since the merge completes them in launch order, and a core reset empties
   the slices and sends the next launch to slice 0. The allocator sees a
   release a few cycles late, which only holds ``ln_ready`` low for longer.
2. Any eight consecutive live producers are then in the four slices, two in
   each. The sequencer keeps at most ``RELEASE_AHEAD`` (8) producers
   requested and not yet complete, and these are the oldest live ones. It
   issues a ninth only in the cycle in which the merge reports the oldest one
   complete, one cycle after that producer's record marked last left its
   slice. The ninth belongs to the slice of the oldest and of the fifth, and
   the oldest's release has then ended.
3. A slice therefore holds at most two release requests, and its queue,
   which has ``RELEASE_QUEUE`` = 4 places at 8 contexts, never fills. Entry 1
   of that queue can still hold a waiting request when entry 0 is written
   only with four requests queued.

The argument does not depend on the pattern of launches and end markers, on
producers that stay live for a long time, on ``out_ready`` (back-pressure
only changes which records wait, not which requests are issued), on
``LAUNCH_ENABLE`` or on either reset. Only inputs outside the interface break
it: a declared count above 64, which can leave a slice with a free context
and fewer than 64 free slots, or ``scan_en`` high in functional operation,
which opens every clock gate. Step 1 is also checked at the ports in every
run, since the bench predicts ``ln_producer`` in every cycle.

With two requests in a slice, the release engine is often busy with one
context when the next request comes, and it then starts the next context in
the cycle in which it finishes the first. Its output queue can then hold
records of two contexts, and an end marker can mark a record that waits
behind another context's record. Where the last slot of one context and the
first slot of the next are in the same bank pair, the release reads that pair
in two cycles running, and the collision of review finding R3 can make the
second read slip behind a waiting write. All of this occurs in ``gsr_top``.

We counted these events with counters bound into each slice's release
engine, output queue and ring in a separate build of the top testbench
(kept in the build folder and not committed, because a bench may not reach
inside the design). A request counts as coming to a busy engine when the
engine holds another context in that cycle. Every run held at most two
requests in a slice, with at most one of them waiting in the queue.

============== ========= ========== ============ ========= ========== =========== ========
run            requests  to a busy  two-context  late end  pair read  collisions  slipped
                         engine     cycles       marks     twice                  reads
============== ========= ========== ============ ========= ========== =========== ========
workload       72        68         0            0         0          577         0
contention     53        45         0            0         15         50          1
reuse          3,182     2,580      446          0         0          670         0
markers        770       719        727          1         131        1,248       10
ring           264       153        676          3         25         135         1
partused       100       22         2,366        2         6          67          1
short          213       19         2,945        14        0          0           0
ahb            22        10         0            0         3          6           0
reset_core     149       29         283          1         0          27          0
reset_fabric   191       60         614          1         8          44          0
random, 1      240       140        3,403        1         28         71          0
random, 2      240       132        6,087        2         9          38          0
all 12 runs    5,496     3,977      17,547       25        225        2,933       13
============== ========= ========== ============ ========= ========== =========== ========

"Two-context cycles" are cycles in which an output queue held records of two
contexts, and "late end marks" are end markers that marked a waiting record
in such a cycle. The same counters in the slice bench's ``partused`` gave 96
requests, 64 to a busy engine, 36 reads of one pair in two cycles running,
139 collisions and 7 slipped reads, with up to five requests held and four
waiting. Its ``late_end`` gave 31 late end marks with two contexts in the
queue.

- The release queue's entry select (second draw) writes a request into
  entry 1 as well when the write pointer is 0, which loses a request only
  with four waiting behind the context under release. At the top no slice
  had more than one waiting, so entry 1 is always written again before it is
  read. The slice bench's ``queue`` run catches it: records of another
  context come where the lost request's records are predicted, and their
  slots and reuse outcomes differ.
- The output queue's tail select (second draw) takes the context of the head
  record for the second place, which differs only when the queue holds
  records of two contexts. The top testbench's ``ring`` catches it: a final
  record that waits behind another context's record when its end marker
  comes leaves without ``out_last``.
- The ring's write grant stuck at 1 (default draw, control logic) needs the
  collision of review finding R3. With the grant always high, a record write
  that meets a release read on its pair goes to the row being read, after
  the read has taken the old word (the RAM returns the old word on a write).
  Because the write register now writes in every cycle, it writes the record
  into its own slot in the next cycle. The record is lost only if its pair is
  read again in that next cycle, or if the engine reads that slot in that
  cycle where it would have taken the record from the write register. Both
  are two reads of one pair in two cycles running. The top testbench's
  ``partused`` catches it, with vertex data that differs from the emission.
  In the slice bench's ``partused``, every wrong record came 7 to 19 cycles
  after one of the 7 cycles in which a read of a pair followed a collision on
  that pair, and none followed the other 132 collisions.

The argument needs 8 contexts. Above that a slice can run out of slots with
contexts free and step 1 no longer holds, so the package gives the queue
``RELEASE_AHEAD`` (8) places, as many as the sequencer has requests in
flight. At 16 and 32 contexts ``short`` held up to six and seven requests in
one slice (section Larger sizes). Sign-off and a release judge the design
with 8 contexts, and a bench may not change the package, so this is no way
for the top testbench to reach the entry select mutant. It stays a listed survivor of the top testbench
alone, and the slice bench catches it.

Other survivors
~~~~~~~~~~~~~~~

These survivors of both draws stay, each for the reason given.

- The ring's write valid stuck at 1 in the slot flags writes one slot's flags
  from the stale write register during a reset. That slot is written again
  by its own record before any read of it, so no output changes.
- The write bypass in the release engine (``go & in_record`` stuck at 0)
  makes the engine wait for the record to reach its bank and read it there.
  On a copy of the RTL with that change every run passes and the oldest
  producer's longest latency rises from 8 to 9 cycles, against the bound of
  12. No other output changes, so no check of specified behaviour sees it.
- ``select_write & end_take`` in one context's "accepts an emission" bit
  changes only the outcome of an emission after that producer's end marker.
  The reference model rejects a beat after the end marker as a protocol
  error and the interface gives no outcome for it, so the bench sends none.
  The second draw's loss of a pending cut at an end marker likewise changes
  only a cut that no emission follows.
- ``!last[tail]`` in the output queue's late-end mark is read only while the
  release engine finishes a context. A record of that context is marked last
  in the queue only after the engine has left the context, and the context is
  released again only after that record has left the slice, so no input
  reaches the term.
- The reset term of the beat register's clock gate only clocks registers
  that have no reset and are read only under the beat's valid bit, which is
  reset. The coarse gate's registered activity stuck at 1, and its
  output-queue term, only keep the slice clock running; the output queue
  holds records of live contexts alone, which the live term already covers.
  No port sees these. A bench check of a gate enable would have to reach
  inside the design, which the sign-off rules do not allow a bench to do
  (the design check ``bench/inside``), and the netlists of the gate-level
  runs keep no such nets. A gate left open shows in the idle-power check.
  The second draw adds more of this kind: context-entry gates without the
  reset term or with it inverted (the entry then keeps its live and open
  bits through a reset; the stale live bit keeps the slice clock running, and
  the allocation rewrites the open bit before any beat of that context),
  the reset term of the coarse gate's registered activity, the request queue
  term of the release engine's busy flag, tag reads in cycles without a
  beat, and a tag way or flag group clocked on the other edge. A flag group
  clocked on the falling edge takes its record's flags half a cycle early,
  which only a read of that slot in the cycle of its write could see, and the
  release engine takes such a record from the write register instead.
- The release read of a record that is also bypassed (``!in_record`` stuck
  at 1) only wastes a bank read and delays a write by a cycle, and the port's
  ready without its reset term (second draw, top) never differs, because the
  buffer is empty throughout a reset.
- A tag entry seen as kept in the cycle of its owner's clear (second draw,
  top) changes a victim only for a lookup in exactly that cycle. The bench
  bounds the cycle of a clear but does not know it, so its tag model leaves
  such lookups open.

Our own checks
--------------

These scripts cover what the ``signoff`` command does not measure. Each is
shown to fail once on a bad input before its result is trusted.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - check
     - what it does
     - status
   * - scan shift simulation
     - Shifts a pattern through every chain of the scan-inserted netlist in
       ``shift`` mode and compares what comes out after the chain's length.
     - passes on the routed slice of S18 (4,341 flops, pattern back after
       4,341 cycles, 56 s); the top has no routed netlist; passed on both
       placed netlists and failed on two planted faults
   * - four-state simulation
     - A short Icarus run from an unknown state through reset, which fails
       when any control output (valid, ready, last, ``ahb_hreadyout``,
       ``ahb_hresp``) is unknown after reset.
     - passes on the routed netlists of S23 and T15 and on Yosys's view of
       the RTL (``read_slang``, since Icarus 13 cannot elaborate the RTL
       itself), for the top alone and for the whole design; fails on a
       planted fault in the netlist and in the RTL view
   * - flat timing
     - Setup and hold of the whole block with the slices' extracted
       parasitics in all four placements, at the slow and fast corners, and
       each port's budget and flat slack before and after the rebudget.
     - on T15 with four copies of S23 (sign-off's netlists and SPEF,
       propagated clocks): func setup -53.0 ps at SS, hold -5.2 ps at FF,
       shift hold -42.9 ps at the reset synchroniser; port baseline in
       runs/flat/; fails on its planted faults on the routed and the placed
       views
   * - SLVT share
     - Counts SLVT cells at each level against the limit of 32%.
     - 0% on the placed netlists, fails on a planted fault; the routed slice
       of S18 has 24,398 RVT and 1,234 LVT cells and no SLVT cell (counted
       from its netlist)
   * - utilisation, aspect and channels
     - Holds the placed design and the flow's settings to the floorplan and
       scan targets: 53% starting utilisation, the slice's 1:1.6, channels of
       at most 12 um, pin sides, keep-outs, macro orientation, chains and
       routing layers.
     - runs in CI on the slice's global placement (``make ci-flow``), seen
       to fail on three planted faults
   * - idle power
     - Standard-cell power of the idle window, clocks running and no
       producers, against at most 15% of the ``workload`` window's power.
     - 7.31% on the routed slice S23 and top T15; fails on a planted fault
       (every clock gate stuck open in the idle window, 230.45%)
   * - clock slew
     - Reads the slew at every pin of the clock tree (buffers, gates, muxes
       and clock pins) at each corner and mode on the final layout, and fails
       where one is over the SDC's clock-path limit.
     - not built: no SDC of the project limits clock slew; ``signoff``'s
       clocks check holds clock-pin slew to its own limit

Continuous integration
----------------------

Every landing runs ``signoff run --only lock,design,bench,coverage,mutants`` on
the top and ``--only lock,design,bench,mutants`` on the slice; coverage joined
CI before the RTL froze at commit a636d70 (*Sotkamo-GSR specification*,
section RTL freeze). The bench check runs the
top testbench alone, so the slice testbench runs within coverage and
mutants. It also runs the flow of
the slice through global placement, ``signoff run --early`` on each level,
and the floorplan and scan check above. ``make signoff`` rebuilds both levels
to GDS from a clean checkout and runs the command and our own checks. It
runs outside CI: about 114 minutes at 8 threads to both levels' GDS and
sign-off (runs T20e and S23 rebuilt, in two calls), with the own checks on top.
