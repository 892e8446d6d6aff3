Sotkamo-GSR specification
=========================

Sotkamo-GSR is the geometry-shader output ring and vertex-reuse cache of a GPU
geometry engine. Geometry-shader waves in the shader arrays emit vertices and
strip cuts. The block keeps them in an on-chip ring, rebuilds the triangles of
each strip and hands them to primitive setup in the order in which the waves
were launched. The chip has eight geometry engines, and each one carries a
Sotkamo-GSR.

The design is built in ASAP7 at 1.125 GHz (889 ps) as two levels. The top
``gsr_top`` holds the write crossbar, the launch allocator, the in-order
sequencer, the output merge and the register port. The ring slice
``gsr_slice`` is hardened once and placed four times (``u_slice0`` to
``u_slice3``), two of them mirrored, with one layout and one constraint set
for all four places. At full rate the block sends one triangle descriptor and
one new 256-bit vertex every cycle. The ports, registers and the outcome of
colliding requests are given in the document *Sotkamo-GSR interface*, and
this specification does not repeat its tables.

Producers and emissions
-----------------------

A producer is one wave. The wave launcher asks for a producer context on the
launch port and states the most emissions that the wave can make, from 1 to
64. The top picks a slice and a free context in it and answers with the
global producer id ``{slice, context}``. The id is pushed into the
launch-order FIFO, and that FIFO is the order of release.

At launch the slice reserves as many consecutive ring slots as the wave
declared. We call this run of slots the producer's segment. Emission number
*i* always goes to slot ``base + i`` (modulo 512), so a producer's emissions
lie in order in the ring whatever else the write ports carry. The ring
allocator advances its head at launch and its tail only when a producer has
been released. Launches and releases are both in launch order, so segments
are freed in the order in which they were taken.

An emission is two 128-bit beats on one write port. The first beat carries
the position (FP32 x, y, z, w), the producer id and the vertex key, and the
second carries one attribute vector. A strip cut and the end of a wave are
one-beat markers of their own, sent when the wave executes them, so a wave
never has to hold a vertex back to learn whether a cut or the end follows.
A producer uses one port, and a port may interleave producers between
emissions and markers.

For example, a wave declared with 6 emissions that emits V0, V1, V2, a cut,
V3, V4 and V5 and then ends sends six emissions and two markers. Its records
go to slots ``base`` to ``base + 5``, slot ``base + 3`` carries the "cut
before" flag, and the output carries the triangles (V0, V1, V2) and
(V3, V4, V5).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 8 20 30 42

   * - level
     - unit
     - modules
     - job
   * - top
     - port input stage
     - ``gsr_port_in``
     - two-entry buffer per write port, launch port register
   * - top
     - write crossbar
     - ``gsr_crossbar``, ``gsr_crossbar_arbiter``
     - one beat per slice per cycle, grant held for both beats of an
       emission, oldest producer's port first, round robin among the others
   * - top
     - launch allocator
     - ``gsr_launch``, ``gsr_launch_fifo``
     - free slots and free contexts of each slice, slice choice,
       launch-order FIFO (4 x ``PRODUCERS`` entries)
   * - top
     - in-order sequencer
     - ``gsr_sequencer``
     - release requests in launch order, up to eight producers ahead
   * - top
     - output merge
     - ``gsr_merge``
     - takes the records of the releasing slice in launch order, output
       register with a skid buffer
   * - top
     - register block
     - ``gsr_reg_fabric``, ``gsr_reg_core``, ``gsr_event_counter``
     - AHB-Lite slave on ``hclk``, registers and counters on ``clk``,
       four-phase handshake
   * - top
     - core reset
     - ``gsr_reset``
     - synchroniser and distribution of ``rst_n``
   * - slice
     - write input stage
     - ``gsr_slice_write``
     - beat register, position buffer, write register
   * - slice
     - reuse tag store
     - ``gsr_slice_tag``
     - four ways of 64 sets in 64x28 macros, valid and owner bits in flops
   * - slice
     - ring allocator
     - ``gsr_slice_alloc``
     - ring head and tail, context table (base, size, write index, flags)
   * - slice
     - ring banks
     - ``gsr_slice_ring``
     - four 256x128 macros and two flags per slot
   * - slice
     - release engine
     - ``gsr_slice_release``
     - request queue of four at 8 contexts (eight above), one record a cycle
       from the segment of the context under release
   * - slice
     - strip-cut tracker
     - ``gsr_slice_tracker``
     - last two vertex slots and winding parity of the producer under
       release
   * - slice
     - output queue
     - ``gsr_slice_output``
     - drives ``ro_`` and holds its head until taken

SRAMs, clock gates and synchronisers are instantiated only through the
wrappers ``gsr_ram_ring``, ``gsr_ram_tag``, ``gsr_clock_gate`` and
``gsr_sync``.

Write path in a slice
---------------------

The crossbar sends a slice at most one beat a cycle on ``wb_``, with both
beats of an emission in order and no other beat of that slice between them.
``wb_`` has no ready, so the slice takes every beat.

Tag lookup
~~~~~~~~~~

The tag lookup takes exactly one cycle. The four ways are read at the edge
that registers a position beat in the slice, at the set given by
``key[5:0]``. In the following cycle the four 19-bit tags are compared with
``key[24:6]``, the valid and owner bits of the four entries (held in flops)
are checked, and the hit way selects its 9-bit slot into a register. A hit
means that the same live producer emitted the same key earlier and that its
vertex is still in the producer's segment.

Two things keep this cycle short, and both came from placed timing. With the
ways, the valid and owner bits of the eight sets that share ``key[5:3]`` are
registered, with the pending insert and that cycle's release clear merged in,
so the lookup selects one of eight sets by ``key[2:0]`` instead of one of 64.
Each context entry keeps its next slot and a bit that says whether it still
accepts an emission (live, not ended, below its declared count), so the
lookup only selects them and needs no adder or compare.

Insert
~~~~~~

On a miss the key and the new slot are written into the victim way at the
next edge. That is the edge that registers the attribute beat, and no lookup
can start there because the crossbar holds the slice for both beats, so the
next emission's lookup always sees the insert. The valid and owner flops take
the insert one edge later still, which is before the next lookup, because
driving the write enables of all 256 entries from the hit decision did not fit
the cycle. The victim is the first way
whose entry is not valid, or else the way of the slice's round-robin pointer.
An insert that replaces a valid entry is counted as an eviction.

Reference records and flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a hit the new slot holds a reference record, which names the earlier slot,
and the attribute beat is dropped. On a miss the two beats are written as
the record. Two bits per slot are kept in flops beside the banks: the slot
holds a reference, and a cut comes before it. A cut marker sets a pending bit
in the context, which is stored as "cut before" on the producer's next slot.
The end marker takes no slot and fixes the producer's final count at its
current write index.

An emission past the declared count is dropped and counted. An end marker is
taken from a live context whatever its write index, so a wave that
overflowed its declaration still ends and releases.

Bank pairs and the write wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot ``s`` lives in bank pair ``s[0]`` at row ``s[8:1]``. Its position half
is in bank ``2*s[0]`` and its attribute half in bank ``2*s[0]+1``. The macros
are single-port, so a release read and a record write can meet on one pair.
The release read normally has priority, and consecutive slots alternate
pairs, so a write seldom waits. Skipped slots at the end of a part-used
segment can make the release read one pair twice running. A write that has
waited one cycle in the write register therefore takes the pair, and the
release read slips a cycle. A write never waits longer, and an output cycle
is lost only after a part-used segment.

As an example, producer A has base 0, declared 4 and emitted 3, and B follows
at base 4. The release reads slot 2 (pair 0) in cycle *t* and slot 4 (pair 0)
in cycle *t* + 1. A record of producer C for slot 70 (pair 0) that is ready
in cycle *t* waits one cycle, is written in cycle *t* + 1, and the read of
slot 4 moves to cycle *t* + 2.

Release path
------------

Requests ahead of the output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer takes producers from the launch-order FIFO and sends each one's
slice a release request on ``rl_`` while fewer than ``RELEASE_AHEAD`` (8)
producers are requested and not yet fully released. It counts a request
until the merge takes the producer's record marked last. Every request is
also passed to the merge, which keeps the requests in launch order in a queue
of eight. Each slice queues its requests in order, in a queue of
``RELEASE_QUEUE`` places, and releases one context at a time. At the
package's 8 contexts, producers go through the four slices in turn, so of
eight requests in flight a slice holds at most two, and ``RELEASE_QUEUE`` is
4. The turn holds only while a slice with a free context always has room for
the largest producer (``PRODUCERS`` x ``MAX_EMIT`` at most ``SLOTS``). Above
8 contexts a slice can run out of slots with contexts free, so
``RELEASE_QUEUE`` is ``RELEASE_AHEAD`` (8), as many places as there are
requests in flight. Because a slice's first record waits on ``ro_`` with valid
high until the merge takes it, the slices that are next in launch order have
filled their pipelines before the current producer finishes.

A request becomes a record on ``ro_`` six cycles after the merge takes the
record marked last before it. The merge registers the release, the sequencer
issues the next request and registers ``rl_valid``, the slice registers the
request in its queue, the release engine starts, the record enters the read
stage, and the output queue drives ``ro_``. Eight requests ahead therefore
keep stored producers of one emission, or of none, back to back with no idle
cycle. With a slice holding two requests, its release engine can start the
next context in the cycle in which it finishes one, so the release can read
one bank pair in two cycles running after a part-used segment (section Bank
pairs and the write wait).

Reading the segment
~~~~~~~~~~~~~~~~~~~

The release engine walks the context from its base and reads one record a
cycle, up to the context's write index, so the oldest producer can be
released while it is still being written. A record comes from a bank read
once it has been written, or as a copy of the write register when it is
there in that cycle. The second case is the bypass for the producer under
write, and it keeps the oldest producer's latency within its bound. The bank
outputs are not held, so the engine starts a record only against a free
place in the slice's output queue. Three places keep the stream at one record
a cycle, because a credit returns one cycle after a record leaves.

Strip-cut tracker
~~~~~~~~~~~~~~~~~

The tracker runs on the release stream and keeps the last two vertex slots
and the winding parity of the producer under release. Each producer's
emissions sit in order in its own segment and a slice releases one producer
at a time, so one live copy of the strip state serves the slice, and the
write side keeps only the write index of each context. For each record the
tracker takes the vertex's slot, which is the record's own slot or the slot
that a reference record names. It restarts the strip at the first record of a
release and on a "cut before" flag. From the third vertex after a restart it
forms the triangle ``(v[n-2], v[n-1], v[n])`` and swaps the first two
vertices of every second triangle to keep the winding.

A strip V0 to V4 with no cut gives (V0, V1, V2), (V2, V1, V3) and
(V2, V3, V4). Each released emission gives at most one triangle and at most
one new vertex, the latter when its slot is not a reference, and both leave
in the same record.

The last record
~~~~~~~~~~~~~~~

The record of the producer's final emission carries ``last`` when the end
marker has arrived before that record leaves the slice. The release engine
marks it when it reads the record if the end is known by then; when the end
comes later, the record is marked where it waits, in the read stage or in the
output queue, and ``ro_last`` may rise while the record is offered. Only when
no record of the producer is left in the slice, and for a producer that ends
with no emission, does the slice send one more record with ``last`` set and
no triangle or vertex. The release engine takes the next
queued request in the same cycle, so the output does not idle between
producers. The merge moves to the next producer's slice at the edge that
takes a record marked last, and every slice has the same number of spine
stages to the merge.

Freeing and tag clearing
~~~~~~~~~~~~~~~~~~~~~~~~

When the record marked last leaves on ``ro_``, the slice frees the context,
and in the next cycle it clears every tag entry whose owner is that context.
At the same transfer the top's launch allocator returns the whole segment,
unused reserved slots included, to the slice's free count, which the top
keeps because it decides where a producer goes. The
owner bits are flops, so this takes one cycle, and a later producer in the
same context can never hit a stale entry. Primitive setup keeps its own copy
of each vertex by ``{slice, slot}``, and a slot is written again only after
its producer has been fully released.

Launch allocator
----------------

The top keeps, for each slice, the count of free ring slots and a bitmap of
free contexts. A slice is a candidate when it has a free context and at least
64 free slots, whatever count the wave declares. The choice therefore never
waits on ``ln_count``, and ``ln_ready`` and ``ln_producer`` come from
registers. The slice is picked round robin among the candidates, starting
after the slice of the last launch, and within it the lowest free context is
taken.

A launch is applied in the cycle after its transfer. The context is marked
busy, the declared count is taken from the slice's free slots, ``al_`` goes
to the slice and the producer is pushed into the launch-order FIFO. The
choice for the next launch is made from that new state, so ``ln_ready`` is
low in the cycle after every transfer and at most one launch is accepted
every two cycles. The output needs one launch of 64 emissions every 64
cycles, so this rate is ample. When a slice's record marked last
is taken, the top adds the segment's size back to the slice's free slots and
marks the context free. The context and the slots can be given again from
the third cycle after that record leaves.

The choice is made from registers, with no slot arithmetic in front of it.
In the transfer cycle the slice named by ``ln_producer`` has its free count,
with a release of that cycle added and ``ln_count`` taken off, compared with
64, and the result is registered for the cycle in which the launch is
applied. Every other slice is a candidate by the
high bits of its registered free count. A release is therefore seen one
cycle after it reaches the allocator's registers. This can only hold a slice
back for a cycle, and it never lets a launch into a slice with fewer than 64
free slots or without a free context. The free-count update takes the launch
and the release as one carry-save step and one adder.

With producers of 64 emissions a slice holds at most eight, since the eighth
launch leaves 0 of the 512 slots free, which matches the eight contexts of a
slice at the chosen size.

Clocks, resets and modes
------------------------

====== ========== ========== =========== ==========================================
clock  port       ``func``   ``shift``   note
====== ========== ========== =========== ==========================================
clk    ``clk``    0.889 ns   10 ns       core, setup uncertainty 27 ps, hold 8 ps
hclk   ``hclk``   2.5 ns     10 ns       AHB-Lite fabric, asynchronous to ``clk``
====== ========== ========== =========== ==========================================

The modes are ``func`` and ``shift`` (scan shift at 100 MHz with ``scan_en``
high). Setup is timed at SS (0.63 V, 100 C), hold at FF (0.77 V, 0 C) and
power at TT (0.7 V, 25 C), with 5% on-chip variation on cells and nets and
10% on the SRAMs.

ASAP7 scan flops have no asynchronous reset, so all logic is reset
synchronously and the clocks must run during a reset.

=========== =================== ===============================================
reset       minimum length      scope
=========== =================== ===============================================
``rst_n``   8 ``clk`` cycles    core domain, the slices and the core side of
            and 2 ``hclk``      the register block
            cycles
``hresetn`` 2 ``hclk`` cycles   fabric side of the register block
            (5 ns)
=========== =================== ===============================================

``rst_n`` may be asserted at any time. It passes a two-stage synchroniser and
one distribution register, so the core leaves reset three ``clk`` cycles after
the pin rises. For the slices that register is at each slice's own input,
and the top sends them the synchroniser's output, because a reset that fans
out to every flop of a slice cannot also cross the spine in the same cycle.
The port ready registers read the reset one cycle ahead of the logic behind
them, so a port is ready in the first cycle after the core leaves reset and
never while it is in reset. The 8 cycles are longer than the three cycles
of synchroniser and distribution plus the latch cycle of the clock gates, and
the two ``hclk`` cycles let the fabric side always see a core reset. At the
rated clocks 8 ``clk`` cycles (7.1 ns) cover both.

``hresetn`` is used as AHB-Lite gives it, asserted at any time and released
on an ``hclk`` edge. The first access after it ends is served. The fabric side
keeps a core-in-reset flag, set from the core's reset and cleared through a
two-stage synchroniser, and ``hresetn`` does not clear it. While the flag is
set, a new access gets the two-cycle ERROR response, and an access still
waiting for the acknowledge ends with ERROR and drops its request. The
handshake has four phases and the core holds its acknowledge low while in
reset. After its own reset the core waits to see the request low before it
takes one, so a request left high from before the reset is never applied.

The core loads its read data only when it takes a read, and that register
has no reset, so the data holds from the take until the core takes the next
access, which comes only after the fabric side has dropped its request. The
fabric side tests the synchronised acknowledge before the core-in-reset flag.
An access that the core answered before its reset therefore ends OKAY when
the acknowledge synchroniser sampled the acknowledge before the reset cleared
it, and a read then returns the value read at the take. Otherwise the flag
ends it with ERROR. An acknowledge that stays high for longer than one
``hclk`` cycle is always sampled.

What each reset does alone, and how a port behaves around it, is given in
the section Resets of *Sotkamo-GSR interface*.

Clock gating
------------

Clock gating is in two levels, and every gate is a ``gsr_clock_gate``
(ICGx1) whose test pin is ``scan_en``.

A coarse gate at each slice's clock entry stops the whole slice when it has
no live context and no work in flight. Its enable is the reset, a live
context, a valid on ``wb_``, ``al_`` or ``rl_``, or a release pipeline that is
not yet empty. After reset every context is free and the gate would stay
closed. The reset term gives the slice the edges that clear its flops from a
start with no live context, and the ``al_`` term lets the first launch after
reset reach its context. ``test_mode`` holds the coarse gate open.

The coarse gate stands ahead of the slice's whole clock tree, so its enable
must settle within the period less the tree's insertion delay. The slice's
own activity (reset, live contexts, port valids and the busy flags of the
units) is therefore registered on the free clock, and the enable is that
register, ``al_valid``, the registered reset or ``test_mode``. The clock
runs one cycle longer after the last active cycle. An idle slice changes
state only through an allocation or the reset, both of which reach the gate
in the same cycle. Writes and release requests come only for a live
context, and a context is live from the cycle after its ``al_``, which the
register holds, so no state change is lost and only ``al_valid`` of the
three port valids reaches the gate within the cycle.

Fine gates cover register groups that load together, such as the flag rows,
the context entries and the data pipeline registers. Every fine gate's
enable includes the reset. The idle-power limit pulls gating toward the
clock root, and the insertion delay that this adds at every slice port is
part of the slice port budgets.

Clock trees
-----------

Each level's tree is built after placement from LVT buffers (``BUFx4``,
``BUFx8`` and ``BUFx12``). Clock nets route on M4 and above, where the
resistance is 12 to 20 mohm a square against the platform's average of 51, so
the tree is estimated with M5's resistance and capacitance. The slice's coarse
gate stands at its clock pin, the 115 fine gates below it, and the tree
builder balances the gated branches against each other and against the
coarse-gated registers. The SRAMs' clock pins are left out of the build, since
the builder would clock them on a macro tree of their own, and each then gets
a buffer at its pin fed from the net of its branch that brings it nearest to
the registers' mean arrival. In the routed slice of run S23 this mean lies
339 ps after the clock pin at SS, 247 ps at TT and 196 ps at FF.

The slice's port budgets count from the slice's registers' mean clock
arrival, and the top's constraints count from the top's own registers' mean.
The top's tree must therefore bring its registers' mean to the slices'
registers' mean, or every slice budget moves by the difference. Until its
tree is built, the top's clock is ideal, with the slice's mean insertion at
SS as its latency. That figure is written beside the slice's slow view, from
the routed slice.

The tree builder would take the slices' clock pins as macro sinks and put
delay chains of up to 24 buffers ahead of the top's registers (run T13), so
the slices' pins are taken off while it builds the top's own tree. A trunk
then runs down the spine. A buffer at the ``clk`` port drives one at the
middle of the die, and that one drives a buffer between the two slices of
each pair at the height of their clock pins, which clocks both slices of the
pair. The north and the south pair are therefore clocked together. The top's
own tree hangs on the trunk's middle, so that its paths to the slices share
the trunk down to there and the derating of that part cancels. A chain of
delay buffers, added one at a time, holds the top's tree back until the top's
registers' mean reaches the slices' registers' mean, which is the slice pins'
arrival plus the slice's mean insertion.

The tree builder puts the top's free registers and its clock gates on separate
subtrees and balances them only coarsely. In run T22 the free registers, which
include most port registers of the write ports, the launch allocator and the
merge, came up to 65 ps after the gated ones. Each subtree at the end of the
chain is therefore moved to the tap of the chain (its input or the output of
one of its buffers, all beside one another at the die's middle) that brings
the subtree's registers nearest the mean of the top's registers on ``clk``. In
T22 four delay buffers took the top's registers' mean from 472 to 582 ps at SS
against the slices' 572 ps, and the taps brought it to 563 ps. The figures at
this stage are placement estimates (*Sotkamo-GSR integration notes*, section
Slice clock).

Sign-off holds every register on a port path within 5% of the period
(44.45 ps) of the mean at every corner. The flow reports each port register's
clock arrival against the mean after the tree and after global route, on its
own placement estimates. The report fails nothing and shows where a register
lies on the tree rather than what sign-off will measure. At T22's tree stage
every port register lay between 24.0 ps before and 20.9 ps after the mean over
SS, TT and FF, and T22's sign-off measured a port skew of 18.7 ps, where T20i,
before the merge box and the taps, had 62.1 ps.

``hclk`` has a tree of its own for the fabric registers.

Slice timing views
------------------

Sign-off times the top with each slice as its Liberty view, one for each
corner, written from the routed slice and its extracted parasitics. The model
writer takes the port slews as they are set and leaves the SDC's derates out.
S23's first views were written that way, at ideal slews, with the output load
counted twice and one path for both checks, and they were up to 107 ps
optimistic against flat timing of both netlists (run T20i with S23). The views
are now written at the slews and loads that the top brings to the slice pins.
The model is written over a grid of clock slews (10 to 100 ps) and input slews
(10 to 700 ps), and the grid is merged into one view. An input's setup and
hold checks are tables over the clock's and the input's slew, each moved by
what the slice's derates take from the input's required time. The delay arcs
carry no derate, since the top applies its own. The outputs are unloaded
before the parasitics are read, so that the clock-to-output tables count only
the load that the top puts on the pin. Each output also has an early arc from
its earliest path, which OpenSTA and OpenROAD take for hold. The views were
not tried in other tools. The arcs are listed in *Sotkamo-GSR integration
notes*, section Slice timing model.

The project's own abstract check times the top alone on the views and fails
where a slice port is more than 3 ps more optimistic than flat timing, for
setup at SS and hold at FF. On T20i with S23's database the views written
this way came within 2.3 ps of flat (*Slice abstract against flat timing*).
The views of the rebudgeted slice have not been compared yet, and the check
leaves out the typical corner, shift mode and the scan ports.

Scan
----

The design is full scan. Every flop of a level is on that level's scan chain,
which runs from ``scan_in`` to ``scan_out``. The top's chain takes its own
flops and the four slices' chains. ``scan_en`` selects the shift path and
opens every clock gate through its test pin. ``test_mode`` is high in every
scan mode, and it takes the core reset straight from ``rst_n`` and holds every
coarse gate open. The SRAM macros are not on the chains. In ``func`` both
test inputs are held low.

Memories and size
-----------------

=================== =============== ========= ===== ======================
macro               size (um)       per slice total use
=================== =============== ========= ===== ======================
``fakeram_256x128`` 16.72 x 84.00   4         16    ring banks
``fakeram7_64x28``  14.63 x 6.00    4         16    tag ways
=================== =============== ========= ===== ======================

Both macros have typical-only timing (218 ps clock to output, 50 ps setup),
so they carry a 10% derate and every timing figure that rests on them is an
estimate. The kit has no simulation model of ``fakeram7_64x28``, so the
project keeps its own model of both macros for simulation.

The sizing parameter is ``PRODUCERS`` in ``gsr_pkg``, the number of contexts
per slice. It is planned at 16, and any value from 8 to 32 is accepted. The
slice takes no parameter override at the top, so the package sets the size
for both levels. The planned size is 24,000 cells a slice and 14,000 at the
top, about 110,000 placed cells in all (4 x 24,000 + 14,000). The count is
taken at the first synthesis, and ``PRODUCERS`` is then set to the value
whose count comes nearest. The parts that grow with ``PRODUCERS`` are the
context table, the owner bits of the tags (256 entries of ``CTX_W`` bits) and
the launch-order FIFO at the top. The 256 tag valid bits and the 1,024 slot
flags (two for each of 512 slots) do not depend on it.

The slice counts below are from synthesis with the flow's settings (runs
S14 and sweep C of the sizing record); the top's count is of the top's own
cells, the four slices apart.

============= =================== =================== ==================
``PRODUCERS`` slice cells         top cells           run
============= =================== =================== ==================
8 (in use)    23,112              see the run table   sizing sweep C, S15
12            26,098              not measured        sizing sweep C
16            27,192              16,608              S14, top T9
============= =================== =================== ==================

8 comes nearest the estimate of 24,000 a slice (3.7% under), so the package
sets ``PRODUCERS`` to 8: 32 live producers in the block, eight a slice, as
many as 64-emission waves can fill.

The cell limits are 48,000 for the slice and 28,000 for the top. They are
ceilings at twice the estimate and do not hold the count to it. The sizing
record does.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle of 1:1.67 at 53% starting utilisation, with all pins
on the long edge that faces the spine. Its outline is fixed, as given below.
The four ring banks stand in two columns of two against the outer edge, flush
with the core edges, with their pin edges facing the spine. The tag ways are
stacked beside the write input pins. Write, allocation and release-request
pins are in the north half of the pin edge, release-stream pins in the south
half, and ``clk`` near the middle. The slice routes on M1 to M6.

The plan derived the size from the cell and macro areas, with the cell area to
come from synthesis. Until then we planned with 0.15 um² a cell on average,
which lies between a NAND2xp5 (0.058 um²) and a scan flop SDFHx1 (0.365 um²).

============================== ==================================== ===========
quantity                       arithmetic                           result
============================== ==================================== ===========
ring banks                     4 x 16.72 x 84.00 um                 5,618 um²
tag ways                       4 x 14.63 x 6.00 um                  351 um²
standard cells (planned)       24,000 x 0.15 um²                    3,600 um²
core area at 53%               (3,600 + 5,618 + 351) / 0.53         18,055 um²
height at 1:1.6                sqrt(1.6 x 18,055)                   170.0 um
width                          18,055 / 170.0                       106.2 um
on the row and site grid       630 x 0.27 um by 1,967 x 0.054 um    170.10 x
                                                                    106.22 um
bank column height             2 x 84.00 um                         168.0 um
============================== ==================================== ===========

The bank columns fit the height with 2.1 um to spare. Below about 3,400 um²
of cells, the columns set the height instead. It stays at 623 rows
(168.21 um) and the width alone shrinks to keep 53%, so the aspect rises a
little above 1.6.

As built (run S15, ``PRODUCERS`` = 8), synthesis gave 2,995 um² of cells
and 5,969 um² of macros, so the columns set the height: the core came out at
100.60 x 168.21 um (1:1.67) at 53.3%. The flow widened the channel between
the bank columns to 8.0 um and keeps it free of rows, because placement
filled a narrower channel with the outer banks' buffers (the run record of
the slice floorplan gives the numbers). With 8 contexts ``CTX_W`` is 3, so the
context ports are one bit narrower than in the table below, 481 pins in all.

The outline is now fixed at the core of run S23, 100.602 x 168.210 um, and no
longer follows each synthesis. The die stands two rows above and below the
core, so it is 100.602 x 169.290 um (17,030.9 um²). The floorplan reports a
netlist that takes more than 53% of this core and never gives it a larger
one. The rebudgeted slice (run S24) filled 53.0% of it at the floorplan with
the same synthesis. The slice's locked limits hold the die area at most
17,100 um² as a goal, which is S23's die with rounding only.

The derivation that follows was made before synthesis, with 16 contexts.
Across the width, the two bank columns take 2 x 16.72 = 33.44 um and the
channel between them 2.0 um, which leaves about 70.8 um beside the pin edge
for the logic and the tag ways. That region is 70.8 x 170.1 = 12,040 um² and
holds 3,951 um² of cells and tag ways, so the cells there start near 33%
density. The banks fill their own columns, and the 53% holds over the whole
core (9,569 um² in 18,068 um²).

The channel between the bank columns serves the outer column's pins. A bank
has 267 signal pins on M4 along its pin edge, mostly at a pitch of
0.288 um. The
bank blocks M1 to M4, so the outer column's wires rise to M5 in the channel
and cross the inner column on M6. The 267 wires of one bank take
267 x 0.064 = 17.1 um of M6 tracks, about 20% of those over the 84 um of the
inner bank. In the channel each pin needs only a via stack and a short M5
jog, so 2.0 um (41 M5 tracks) is enough.

The slice has 484 signal pins.

=============================================== ===========================
group                                           pins
=============================================== ===========================
``wb_`` (1 + 2 + 4 + 25 + 128)                  160
``al_`` (1 + 4 + 7)                             12
``rl_`` (1 + 4)                                 5
``ro_`` (1 + 1 + 1 + 1 + 3 x 9 + 1 + 9 + 256)   297
``st_``                                         4
clock, reset and test                           6
total                                           484
=============================================== ===========================

On the vertical pin edge they go on M4 and M6. At every second track, a pin
takes 0.096 um of M4 or 0.128 um of M6, which is 18.2 pins per um, so the
484 pins need 26.6 um of the 170.1 um edge.

Top
~~~

The top is a rectangle with a north-south spine and two slices on each side.
``u_slice0`` is north-west, ``u_slice1`` north-east, ``u_slice2`` south-west
and ``u_slice3`` south-east. The east slices are placed R0 and the west
slices MY, so every slice has its pins on the edge that faces the spine. In
the spine, the port input stage, the crossbar, the launch allocator and the
register block are at the north end, the sequencer is in the middle, and the
output merge and output registers stand between the two pairs' release pins
(from release 1.1, run T24; at the south end before). The north pair is
nearer the write ports and the south pair nearer the output, so the slice's
port budgets are set for the worse of the two at each port. The top routes
on M1 to M7, and M8 and M9 carry its power grid.

The merge takes the release streams of all four slices and drives the output
port. Placed freely, its cells spread along the whole spine (run T20i), and
the paths from the north pair's ``ro_valid`` and the clock branch of the
merge's ready registers ran the length of the die. From run T22 to T23g,
global placement held the merge's cells in a box in the south part of the
spine (y 15 to 140 um). Its select and output registers then sat 150 to
200 um from the north pair's release pins, and flat timing of T23g with S24e
showed the top taking up to 648 ps of the north pair's 600 ps release-stream
budget (*Slice port budgets*, section The top's share). From run T24 the box
straddles the midpoint between the two pairs' release pins, which stand in
the south half of each slice's spine edge: x 105.6 to 145.6 um and y 107.9 to
157.9 um, 3,115 cells (``flow/gsr_top/merge_region.tcl``). Both pairs then fly
about equally far, and the longer wire moves behind the output register, where
the output port leaves 506 ps less the register's clock-to-output. A lane of
5 um beside each slice stays free for repeaters. The box is taken off again
at the end of global placement, before the timing repair's buffers are
legalised. Those buffers join no group, and with the box in place
legalisation found no site for 74 of them (run T21c, DPL-0036).

The spine width is set by the north-edge pins and by the wires that run
along it.

=========================================== ================================
north-edge pins                             count
=========================================== ================================
``wr0_`` to ``wr3_``, 4 x (1 + 1 + 2 + 6    652
+ 25 + 128)
``ln_`` (1 + 1 + 7 + 6)                     15
``ahb_`` (1 + 8 + 2 + 1 + 3 + 32 + 1 + 32   82
+ 1 + 1)
clocks, resets and test                     8
total                                       757
=========================================== ================================

The north edge takes pins on M5 and M7. At every second track a pin takes
0.096 um of M5 or 0.128 um of M7, 18.2 pins per um, so the 757 pins need
41.5 um. The 311 output pins on the south edge need 17.1 um by the same
arithmetic.

Across the middle of the spine run the write side of the two south slices
(at most 2 x 177 wires of ``wb_``, ``al_`` and ``rl_``), the release streams
of the two north slices (2 x 297 wires of ``ro_``) and the events of the two
south slices (2 x 4), 956 wires in all. A 50 um spine has 1,041 M5 and 781 M7
tracks, so these wires take 52% of them. We therefore make the spine 50 um
wide, which holds the 41.5 um of north pins and keeps the long wires at about
half the vertical tracks. The spine's 14,000 cells (2,100 um² at 0.15 um²)
fill only about 12% of its area, so the cells do not set its width.

The channel between the north and the south slice of each side carries no
signal, because every slice pin faces the spine, and the power straps on M8
and M9 pass over the slices. Its width is therefore not set by routing. We
planned 20 rows (5.40 um) for the top's tap and filler cells. The flow keeps
this channel free of rows, as it keeps every channel around the slices, and
makes it 40 rows (10.8 um), within the limit of 12 um.

============================== ===================================== ===========
quantity                       arithmetic                            result
============================== ===================================== ===========
die width                      2 x 106.22 + 50                       262.4 um
die height                     2 x 170.10 + 5.40                     345.6 um
die area                       262.4 x 345.6                         90,700 um²
============================== ===================================== ===========

These sizes rest on the planned slice and channel. As built, with the
slice's fixed outline and the 10.8 um channel, the top is
251.262 x 350.730 um (88,125 um², runs T20f to T22).

Budgets
-------

Tag lookup path
~~~~~~~~~~~~~~~

The tag lookup is fixed at one cycle and is the slice's known critical path.
The figures are estimates, because the macro's timing is typical-only.

================================================================ ===========
step                                                             ps
================================================================ ===========
macro clock to output (218 ps with the 10% derate)               240
wire from the ways to the comparators                            40
four 19-bit compares, valid and owner check, hit-way select      220
insert write enable, macro setup and setup uncertainty (27 ps)   150
total                                                            650
margin to the 889 ps period                                      239
================================================================ ===========

Latency
~~~~~~~

From the transfer of the attribute beat of an emission at a write port to the
first cycle in which its record is valid at the output port, the oldest
producer takes at most 12 cycles while ``out_ready`` is high. The design takes
at most 8, with one register stage per cycle, or at most 10 and 9 for an
emission whose attribute beat is transferred in the first and the second cycle
after the producer before it is fully released (*Sotkamo-GSR interface*, Write
ports). The attribute beat is transferred in cycle 0.

======= =====================================================================
cycle   stage
======= =====================================================================
1       port input buffer
2       wait for a grant, at most one cycle, since the oldest producer's port
        wins and a held grant ends with the beat after it; up to three and
        two cycles for an emission whose attribute beat came in the first and
        the second cycle after the producer before it was fully released,
        since its beats still compete as a younger producer's
3       crossbar register, driving ``wb_``
4       slice input register
5       write register, from which the release engine issues the record
        (bypass) in the same cycle
6       read stage, with the strip-cut tracker
7       output queue head, driving ``ro_``
8       output register, driving ``out_``
======= =====================================================================

The position beat goes at least one cycle ahead of the attribute beat, so its
tag lookup takes place in cycle 3 at the latest. The merge loads the output
register straight from ``ro_`` and no spine stage is built, so a record
leaves the slice one cycle before it is valid on ``out_`` when the output
register is free.

Throughput
~~~~~~~~~~

Sustained output is one released emission per cycle, each with its
descriptor and its new vertex. A slice takes one beat a cycle, half an
emission, so the four slices can store two emissions a cycle, twice the
output rate, and producers are stored ahead of the output. In the
``workload`` run every producer makes 64 emissions with unique vertices in
one strip, which gives 64 - 2 = 62 triangles.

========================== ============================ ==================
figure                     arithmetic                   target
========================== ============================ ==================
vertices per 1,000 cycles  1,000 x 1                    1,000
triangles per 1,000 cycles 1,000 x 62 / 64 = 968.75     968
========================== ============================ ==================

The first producer is released while it is still being written, at one
emission every two cycles. The window therefore opens once the first
producer launched has been fully released, and it runs for 4,096 cycles.
Counted from the first output instead, the first producer's write-paced
release would bring the figures down to 4,032 vertices and 3,906 triangles in
4,096 cycles, which is 984 and 954 per 1,000 cycles.

Static IR drop
~~~~~~~~~~~~~~

The 3% limit is shared between the levels, since their drops add. At the
0.7 V supply of the power corner, 1.5% is 10.5 mV.

========== ========== ========================================================
level      share      macro power at full rate
========== ========== ========================================================
slice      1.5%       4 x 3.0 mW + 4 x 0.6 mW = 14.4 mW
top        1.5%       4 x 14.4 mW = 57.6 mW through the top grid
========== ========== ========================================================

Other targets
~~~~~~~~~~~~~

=========================================== ===================================
target                                      limit
=========================================== ===================================
setup and hold                              met flat across both levels with
                                            extracted parasitics, in all four
                                            placed contexts
SLVT cells                                  at most 32% at each level
standard-cell idle power                    at most 15% of the ``workload``
                                            power, clocks running, no producers
port budgets                                0.444 ns write and launch ports,
                                            0.356 ns output port, 1.25 ns
                                            register port on ``hclk``
=========================================== ===================================

The slice's own port budgets are derived in *Slice port budgets*. The first
budgets were estimates from the floorplan, and the partition constraint set
has been rebudgeted once, from the flat runs (section Rebudget). The first
flat run, top run T15 with slice run S23, is the baseline. The time split of
run T20i with S23 gives each slice port's arrival and required time from its
own slice's mean clock, and so the top's and the slice's share of the 862 ps
(the period less the setup uncertainty). The new budgets move time to the
side that needed it. The release stream's outputs, for example, go from 300
to 600 ps, since the top took up to 590 ps on them in T20i, and the top now
holds the merge in the south part of the spine to shorten those paths
(section Floorplan). That section of the budgets keeps the before table
(flat slack in each context, the slice alone against the first budgets and
both shares) and the new budgets with their reasons. They stand in the
slice's functional constraints and sign-off port entries from run S24 on.
The rebuilt slice meets every new budget alone (run S24e, smallest margin
+14.4 ps at ``ro_last``). No flat run has been made on the rebudgeted slice
yet, so the flat slacks after the rebudget are not recorded.

Decisions from the second review
--------------------------------

The second review of the plan, kept in *Sotkamo-GSR design review*, found
four cases that the plan left open. They are settled as follows.

1. **End after the final vertex has left.** An end marker that finds no
   unsent emission of its producer gives one record with ``last`` and no
   triangle or vertex. A producer that ends with no emission gets the same
   record. Without it, no record could carry ``last``, the merge would never
   move on and all later output would stop.

2. **Gap between the beats of a younger emission.** A position beat of a
   producer that is not the oldest asks for its slice only when its
   attribute beat is in the port's two-entry buffer too. The oldest producer
   asks with its position beat alone. A younger emission therefore never holds
   a slice with a gap between its beats, which would block the oldest
   producer and break the 12-cycle bound.

3. **Short waves.** Release requests are sent up to eight producers ahead
   and queued in each slice, and the merge follows launch order. A request
   becomes a record on ``ro_`` six cycles after the merge takes the record
   marked last before it. With fewer requests ahead, producers of one
   emission, or of none, finish before the next slices have filled their
   pipelines, and the output idles between waves. With four ahead, for
   example, stored producers of one record each leave the output idle two
   cycles in every six. Eight requests ahead cover those six cycles.

4. **Asynchronous assertion of** ``hresetn``. The register port holds the
   address, control and write data of an access in flops without reset, and
   raises the request one ``hclk`` cycle later, only if ``hresetn`` is still
   high. A reset that arrives near the edge that would raise the request
   either stops the request or finds the data already settled, so the core
   never writes a value that was cleared or half cleared.

Protocol model results
----------------------

The two rumur models (the document *Protocol models and reference model*
gives their sizes and cuts) were run with ``make model``: the release
protocol model explored 2,634,814 states in 52 s, and the write-pipeline model
1,929,800 and 2,106,006 states at its two sizes, with no error, every
liveness property met and every cover hit. Each was seen to fail on a
deliberate break (the merge switching at the declared count, no extra last
record after a late end, no bypass from the write register, a clear winning
over an insert).

The models fixed these rules, which the RTL follows:

- ``al_`` reaches the slice before any beat or release request of the same
  producer, so no path from the write ports or the launch-order FIFO may be
  shorter than the launch port's path to ``al_``.
- A producer is complete only when its end marker arrives, even when it has
  written its whole declared count.
- The sequencer counts a request against ``RELEASE_AHEAD`` until the merge
  takes its last record. In the models a slice's request queue has
  ``RELEASE_AHEAD`` places, so it cannot overflow. At 8 contexts the RTL's
  queue has ``RELEASE_QUEUE`` = 4 places against ``RELEASE_AHEAD`` (8), which
  rests on producers going through the slices in turn (section Requests ahead
  of the output). The models do not cover that. Above 8 contexts
  ``RELEASE_QUEUE`` is ``RELEASE_AHEAD``, as in the models.
- When an insert and a release clear meet on one entry, the insert wins.
- An emission past the declared count is looked up but never inserted, and
  both its beats are taken.

Each counterexample found while the models were written became a testbench
case: the first beat in the cycle after its launch, an end after the final
record has left, the oldest producer released while it is written, and a
younger producer's eviction of the oldest producer's entry while its last
record leaves. The one-cycle write wait after a part-used segment (review
finding R3) needs a third producer, which the models' sizes leave out; the
testbench run ``partused`` covers it.

RTL freeze
----------

The RTL freeze is at commit a636d70, and two changes follow it (below). The
top's whole sign-off on that RTL (runs T20f to T20i) passed every
function item (bench, coverage, mutants, equivalence, RTL rules and the
gate-level simulation), setup, hold, slew and static drop. It left open the
port skew of six registers, 62.1 ps against 44.45 ps, which lay in the clock
tree and the placement of the output merge. Run T22 rebuilt the top on the
same RTL with the merge box and the trunk taps (sections Floorplan and Clock
trees), and its sign-off measures a port skew of 18.7 ps. Flat timing's last
miss in T20i, 1.2 ps at the merge's output-gate enable, starts at the top's
input ``out_ready``. That run counted the top's budgets from the mean of every
register, the slices' included. Counted from the top's own registers, as
sign-off does, the same flat run meets setup (+3.9 ps at SS, inside a slice),
as *Slice abstract against flat timing* gives in its section The gate enable.
Neither miss was in the RTL.

The slice has since been rebudgeted and rebuilt on the same RTL. Run S24
missed setup at SS by 7.6 ps, and its routed-database ECO, run S24e (85 cells
swapped to LVT), gives ``SIGNOFF PASS gsr_slice``. T22 is the first top on
that slice, and its sign-off run read S24e's views. Its sign-off fails setup
at SS by 33.2 ps (``ln_count[1]`` to ``u_launch/launch_room``), hold in shift
mode by up to 47.6 ps at the reset synchroniser from ``rst_n``, and slew on 85
pins of the crossbar's long nets, the class of misses that T20 had before its
first ECO round (*Top placement, clock tree and global route*, section Run
T22). T22's placement and tree read slice views from an intermediate version
of the view script, so it cannot be rebuilt from the committed files, and it
is to be repeated as run T23 on S24e's views.

The slice's outline at the freeze has joined its locked limits as a goal on
its die area (section Floorplan).

A later RTL change needs a reason from a report, a review or a failing test,
and is recorded with it in ``runs/``.

The first change, in release 1.1 (commit 6d3da33), has as its reason the
flat split of T23g with S24e: on the north pair's release stream the top took
up to 648 ps of its 600 ps budget (*Slice port budgets*, section The top's
share). The worst path ran from ``u_slice0``'s ``ro_valid`` through
``any_valid`` into the enable of the output register's clock gate, which is
clocked ahead of the registers it gates. The enable takes the merge's own
registered ``ro_ready`` (``any_ready``) in its place. A take needs a slice's
``ro_valid`` and ``ro_ready`` both high, so every cycle that takes a record
has the gate open. In a cycle where a slice is offered ready and brings no
record, the output register loads and its flags load zero, as they already did
in a cycle where a slice was valid and not taken. The handshake, the merge's
switch after a record marked last, the latency and the throughput are
unchanged, which the sign-off bench of run T24 measures (8 cycles for the
oldest producer, 1,000 vertices and 968 triangles per 1,000 cycles). The
change went with a new position of the merge box (section Floorplan) and the
slice budgets as constraints of the top's flow. Its review is rows C1 to C9 of
*Sotkamo-GSR design review*.

The second change, at commits 0fee51b and d2435df, mends the two defects of
the report *Two RTL defects in release 1.1: one-emission waves idle the
output, and a register read racing a core reset returns the reset value*. It
has two parts.

- ``RELEASE_AHEAD`` is 8, and the slice's request queue has a size of its
  own, ``RELEASE_QUEUE``. It is 4 at the package's 8 contexts, so the slice's
  netlist at that size is unchanged, and ``RELEASE_AHEAD`` above it. Stored
  producers of one emission, or of none, follow each other on the output
  with no idle cycle (section Requests ahead of the output).
- The register block's read data loads only when the core takes a read, and
  the core takes none while an answered access waits, so a read that races a
  core reset ends OKAY with the value read at the take, or with ERROR
  (section Clocks, resets and modes).

Its review is rows D1 and D2 of *Sotkamo-GSR design review*.
