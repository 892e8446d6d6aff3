Sotkamo-GSR interface
=====================

This document gives what is seen at the ports and registers of ``gsr_top``
and of the hardened slice ``gsr_slice``. It is written to verify from: every
rule that a testbench or an integrator needs is stated here once. Widths use
the constants of ``gsr_pkg`` (``PRODUCERS`` = 8, so ``CTX_W`` = 3 and
``PID_W`` = 5).

All core ports are sampled and driven on the rising edge of ``clk``. The
register port is on ``hclk``. A transfer on a valid/ready port happens in a
cycle in which both ``valid`` and ``ready`` are high. Once ``valid`` is high
it stays high, with its payload unchanged, until the transfer, a core reset
aside (section Resets). ``ready`` may rise and fall freely and never depends
on ``valid`` in the same cycle.

Producers, slots and records
----------------------------

A producer is one geometry-shader wave. It is launched on the launch port,
which answers with its global id ``{slice, context}``. The slice reserves a
segment of as many consecutive ring slots as the producer declared (1 to
64); emission number *i* of the producer is stored at slot ``base + i``
(modulo 512). Each slice has 512 slots. Records leave the block in launch
order of their producers, one producer after the other, and within a
producer in emission order.

Every emission that is stored gives exactly one output record. A record
carries at most one triangle and at most one new vertex, and the last record
of a producer carries ``out_last``. An emission past the declared count is
dropped and gives no record.

Top level: ``gsr_top``
----------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====================================================
port           dir   description
============== ===== ====================================================
``clk``        in    core clock, 889 ps
``hclk``       in    register-port clock, 2.5 ns, asynchronous to ``clk``
``rst_n``      in    core reset, active low, asynchronous assertion
``hresetn``    in    register-port reset, active low, released on an
                     ``hclk`` edge
``scan_en``    in    scan shift enable, also the test pin of every clock
                     gate
``test_mode``  in    high in every scan mode; the core reset then comes
                     straight from ``rst_n`` and every coarse clock gate is
                     held open
``scan_in``    in    scan chain input
``scan_out``   out   scan chain output
============== ===== ====================================================

Launch port
~~~~~~~~~~~

=================== ===== ==================================================
port                dir   description
=================== ===== ==================================================
``ln_valid``        in    launch request
``ln_ready``        out   a producer context can be given now
``ln_count[6:0]``   in    most emissions the wave can make, 1 to 64
``ln_producer``     out   ``[PID_W-1:0]``, the id that a transfer in this
                          cycle receives, ``{slice[1:0], context}``
=================== ===== ==================================================

``ln_ready`` and ``ln_producer`` come from registers and do not depend on
``ln_count``. A slice is a candidate when it has a free context and at least
64 free slots, whatever the declared count. The slice is picked round robin
among the candidates, starting after the slice of the last launch; within a
slice the lowest free context is taken. After a core reset the first launch
goes to slice 0. ``ln_ready`` is low in the cycle
after every transfer, so at most one launch is accepted every two cycles. It
is also low while ``CONTROL.LAUNCH_ENABLE`` is 0 and while the core is in
reset. ``ln_count`` of 0 or above 64 is a protocol error and its result is
not defined.

The free contexts and free slots that the choice uses are seen with a fixed
delay. A launch counts from the second cycle after its transfer, which is the
first cycle in which ``ln_ready`` can be high again. A release counts from
the third cycle after the cycle in which its record marked last leaves the
slice (the ``ro_`` transfer with ``ro_last``): its context and its segment's
slots come back together in that cycle and not before.

Write ports 0 to 3
~~~~~~~~~~~~~~~~~~~

``N`` is 0 to 3.

===================== ===== ================================================
port                  dir   description
===================== ===== ================================================
``wrN_valid``         in    beat valid
``wrN_ready``         out   beat accepted; from a register
``wrN_kind[1:0]``     in    0 position, 1 attribute, 2 strip cut, 3 end
``wrN_producer``      in    ``[PID_W-1:0]``, producer id, on every beat
``wrN_key[24:0]``     in    vertex key, read on position beats only
``wrN_data[127:0]``   in    position (x, y, z, w as FP32, x in bits 31:0)
                            or attribute vector; not read on cut and end
===================== ===== ================================================

An emission is a position beat followed by an attribute beat of the same
producer on the same port, with no other beat of that port between them
(cycles without ``valid`` may lie between them). A strip cut and an end are
one-beat markers. A producer uses one port for all its beats; a port may
interleave producers between emissions and markers. Beats of a producer are
sent only after its launch transfer.

The vertex key selects a set of the reuse tag store by ``key[5:0]`` and is
compared on ``key[24:6]``. Within one producer, a repeated key must carry the
same position and attribute data: the block may send a reference to the
earlier slot instead of the vertex.

Each port registers its beats in a two-entry input buffer. A position beat of
a producer that is not the oldest competes for its slice only once its
attribute beat is in the buffer too, so an emission of a younger producer
never holds a slice with a gap between its beats. The oldest producer (the
first producer in launch order that has not been fully released) competes
with its position beat alone. A producer is fully released when its record
marked last has left its slice on ``ro_``. The ports give the next producer
the oldest producer's priority from the third cycle after that, and until then
its beats compete as a younger producer's. At each slice one beat is taken per
cycle; the grant is held for both beats of an emission; the port carrying the
oldest producer wins, and the other ports are served round robin.

Output port
~~~~~~~~~~~

============================== ===== =========================================
port                           dir   description
============================== ===== =========================================
``out_valid``                  out   record valid
``out_ready``                  in    primitive setup takes the record
``out_producer``               out   ``[PID_W-1:0]``, producer of the record
``out_last``                   out   last record of the producer
``out_tri_valid``              out   the record carries a triangle
``out_tri_vertex0[10:0]``      out   first vertex, ``{slice[1:0], slot[8:0]}``
``out_tri_vertex1[10:0]``      out   second vertex
``out_tri_vertex2[10:0]``      out   third vertex, the emission's own vertex
``out_vtx_valid``              out   the record carries a new vertex
``out_vtx_slot[10:0]``         out   ``{slice, slot}`` of the new vertex
``out_vtx_data[255:0]``        out   position in bits 127:0, attribute in
                                     bits 255:128
============================== ===== =========================================

The output stage is a register with a skid buffer, so ``out_ready`` only
enables registers. The other outputs mean nothing while ``out_valid`` is low
and can change in such a cycle. Primitive setup keeps its own copy of each
vertex by ``{slice, slot}``.

Triangles follow the strip rules. Within a producer, vertex *v* of an
emission is its own slot when the emission was stored as a new vertex, or the
earlier slot that it references on a reuse hit. A strip cut restarts the
strip before the next emission. The emission that is at least the third since
the start or the last cut gives a triangle of the last three vertices
``(v[n-2], v[n-1], v[n])``; the first two are swapped on every second
triangle of the strip, so the first triangle after a cut is never swapped.
A new vertex (``out_vtx_valid``) is sent in the record of the emission that
stored it, which is the same record as the first triangle that uses it or an
earlier one. A reuse hit sends no new vertex.

``out_last`` marks the record of the producer's final emission when the end
marker has arrived before that record leaves the slice. Otherwise, and for a
producer that ends with no emission, the slice sends one more record with
``out_last`` set and ``out_tri_valid`` and ``out_vtx_valid`` low. An end
marker transferred in cycle *c* at an uncontended write port has arrived for
a final record that leaves the slice in cycle *c* + 6 or later, and not for
one that leaves earlier. A record leaves the slice one cycle before it is
valid on ``out_`` when the output register is free. The next producer's
records follow the record marked last with no idle cycle when they are stored
(every emission written and the end marker taken), whatever their number of
emissions, none included.

A slot is written again only after its producer has been fully released.

Register port
~~~~~~~~~~~~~

======================= ===== ===============================================
port                    dir   description
======================= ===== ===============================================
``ahb_hsel``            in    slave select
``ahb_haddr[7:0]``      in    byte address
``ahb_htrans[1:0]``     in    IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``          in    write
``ahb_hsize[2:0]``      in    transfer size; only 2 (32 bits) is served
``ahb_hwdata[31:0]``    in    write data, in the data phase
``ahb_hready``          in    previous transfer finished
``ahb_hrdata[31:0]``    out   read data
``ahb_hreadyout``       out   transfer finished
``ahb_hresp``           out   0 OKAY, 1 ERROR
======================= ===== ===============================================

This is an AHB-Lite slave. A transfer starts when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. Its data phase is held with
``ahb_hreadyout`` low while the request crosses into the core domain and the
core answers, which takes several ``hclk`` cycles. A transfer with
``ahb_hsize`` other than 2, and every transfer while the core is in reset,
ends with the two-cycle ERROR response and has no effect. At the rated
clocks an OKAY transfer takes 6 wait states. Right behind another access of
this port (back to back) it takes 6 or 7, depending on the phase of the two
clocks. Registers are read and written as whole 32-bit words;
``ahb_haddr[1:0]`` is ignored.

Registers
~~~~~~~~~

======= =================== ====== ========== =================================
offset  name                access reset      description
======= =================== ====== ========== =================================
0x00    ``ID``              RO     0x47535201 block identity and version
0x04    ``CONTROL``         RW     0x00000001 bit 0 ``LAUNCH_ENABLE``, bit 1
                                              ``COUNTER_CLEAR`` (write 1
                                              clears every counter, reads 0)
0x08    ``STATUS``          RO     0x00000000 bits 7:0 live producers
                                              (launched, not fully released)
0x10    ``HIT_COUNT``       RO     0          reuse hits, all slices
0x14    ``STORE_COUNT``     RO     0          vertices stored as new records
0x18    ``DROP_COUNT``      RO     0          emissions dropped past the
                                              declared count
0x1C    ``EVICT_COUNT``     RO     0          tag inserts that replaced a
                                              valid entry
0x20    ``VERTEX_COUNT``    RO     0          records with a new vertex taken
                                              on ``out_``
0x24    ``TRIANGLE_COUNT``  RO     0          records with a triangle taken on
                                              ``out_``
======= =================== ====== ========== =================================

Other offsets read 0 and ignore writes, with an OKAY response. Bits that the
table does not name read 0 and ignore writes. Writes to read-only registers
are ignored. Counters are 32 bits and wrap.

When requests meet
~~~~~~~~~~~~~~~~~~

================================================ ==============================
case                                             outcome
================================================ ==============================
same key twice in a row in one producer          the second lookup sees the
                                                 first insert and hits
same set, keys of two producers                  both miss and each inserts;
                                                 the victim is the first way
                                                 whose entry is not valid, else
                                                 the way of the slice's
                                                 round-robin pointer, which is
                                                 0 after reset and advances by
                                                 one after each insert that
                                                 replaces a valid entry
release read and record write on one bank pair   the release read goes first;
                                                 a write that has waited one
                                                 cycle goes first and the
                                                 release read slips a cycle
register read against a counter update           the read returns the counter
                                                 as it stood before the cycle
                                                 in which the core takes the
                                                 request
counter clear against a counter update           the clear wins; events in
                                                 that cycle are not counted
launch against a release that frees a context    the freed context can be
                                                 given from the third cycle
                                                 after the record marked last
                                                 leaves
two beats of the oldest producer's port and      the oldest producer's port
another port for one slice                       wins unless the slice's grant
                                                 is held for the second beat
                                                 of another emission, or in
                                                 the first two cycles after
                                                 the producer before it was
                                                 fully released
================================================ ==============================

Resets
~~~~~~

======== ============ ======================================================
reset    minimum      what it does alone
======== ============ ======================================================
rst_n    8 ``clk``    clears every core register: contexts, ring pointers,
         cycles and   tag valid bits, launch-order FIFO, pipelines, counters
         2 ``hclk``   and ``CONTROL``. ``ln_ready`` and every ``wrN_ready``
         cycles       are low while the core is in reset. Records in flight
                      and live producers are lost. The write ports' masters
                      drop ``wrN_valid`` and forget their producers; a launch
                      request may stay on ``ln_valid`` and is taken in the
                      first cycle after the core leaves reset. The register
                      port stays in service: accesses during a core reset,
                      and an access still waiting for the core when the
                      reset came, end with ERROR. An access that the core
                      had answered (acknowledge raised) before the reset
                      cleared its acknowledge ends OKAY if the register
                      port's synchroniser saw the acknowledge, a read with
                      the value that the core read when it took the access.
                      Otherwise it ends with ERROR. An acknowledge that was
                      high for more than one ``hclk`` cycle is always seen.
hresetn  2 ``hclk``   clears the register port's state. An access in flight
         cycles       is abandoned; its request is dropped, and the core
         (5 ns)       completes or ignores it without harm. The core keeps
                      running. The first access after ``hresetn`` rises is
                      served, waiting with ``ahb_hreadyout`` low until the
                      abandoned handshake has finished. At the rated clocks
                      it takes the 6 wait states of an access alone.
======== ============ ======================================================

``rst_n`` is synchronised by two ``clk`` stages and reaches the slices one
register later (the register at each slice's input), so the core leaves
reset 3 ``clk`` cycles after ``rst_n`` rises and a launch or a beat is
accepted from then on. The register port
keeps a core-in-reset flag, set from the core's own reset and cleared through
a two-stage synchroniser; ``hresetn`` does not clear it. The flag follows the
core's reset state by up to three ``hclk`` edges in both directions, so an
access that starts within about 3 ``clk`` plus 3 ``hclk`` cycles after
``rst_n`` rises can still end with ERROR. ``rst_n`` is held for at least two
``hclk`` cycles, so the flag always sees a core reset.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

From the transfer of the attribute beat of an emission at a write port to the
first cycle in which its record is valid at the output port, the oldest
producer takes at most 12 cycles while ``out_ready`` is high. Sustained
output is one record per cycle, each with its triangle and its new vertex,
when producers are stored ahead of the output.

Slice: ``gsr_slice``
--------------------

The slice does not know its index; the top adds it. All ports are on
``clk``. ``rst_n`` is the already-synchronised core reset, active low and
synchronous. The slice registers it once at its input, so the slice acts in
each cycle on the value that ``rst_n`` had in the cycle before. While that
registered reset is low the slice takes nothing from ``wb_``, ``al_`` or
``rl_`` and ``ro_valid`` is low. The top drives ``rst_n`` one cycle ahead of
its own core reset, so the slices leave reset in the same cycle as the rest
of the core.

=========================== ===== ===========================================
port                        dir   description
=========================== ===== ===========================================
``clk``                     in    core clock
``rst_n``                   in    synchronous reset, active low
``scan_en``                 in    scan shift enable, clock-gate test pin
``test_mode``               in    holds the coarse clock gate open
``scan_in``                 in    scan chain input
``scan_out``                out   scan chain output
``wb_valid``                in    write beat
``wb_kind[1:0]``            in    as ``wrN_kind``
``wb_context``              in    ``[CTX_W-1:0]``
``wb_key[24:0]``            in    vertex key, position beats
``wb_data[127:0]``          in    beat payload
``al_valid``                in    context allocation
``al_context``              in    ``[CTX_W-1:0]``
``al_count[6:0]``           in    declared emissions, 1 to 64
``rl_valid``                in    release request
``rl_context``              in    ``[CTX_W-1:0]``
``ro_valid``                out   release record
``ro_ready``                in    the merge takes the record
``ro_last``                 out   last record of the producer
``ro_tri_valid``            out   triangle present
``ro_tri_slot0[8:0]``       out   first vertex slot
``ro_tri_slot1[8:0]``       out   second vertex slot
``ro_tri_slot2[8:0]``       out   third vertex slot
``ro_vtx_valid``            out   new vertex present
``ro_vtx_slot[8:0]``        out   its slot
``ro_vtx_data[255:0]``      out   its data
``st_hit``                  out   one-cycle pulse a reuse hit
``st_store``                out   one-cycle pulse a new vertex stored
``st_drop``                 out   one-cycle pulse an emission dropped
``st_evict``                out   one-cycle pulse a valid tag entry replaced
=========================== ===== ===========================================

``wb_`` has no ready: the slice takes one beat in every cycle, and the top
sends one beat per cycle at most, both beats of an emission in order with no
other beat of the slice between them. ``al_`` in cycle *c* makes the context
live for ``wb_`` and ``rl_`` from cycle *c* + 1. ``al_`` gives the context the
next ``al_count`` slots after the previous allocation (the ring head), with
no check of free space: the top keeps the free count. ``rl_`` requests are
queued in order, up to ``RELEASE_QUEUE`` behind the context under release.
``RELEASE_QUEUE`` is 4 while ``PRODUCERS`` x ``MAX_EMIT`` is at most
``SLOTS`` (the package's 8 contexts), and ``RELEASE_AHEAD`` (8) above that.
At 8 contexts the top sends a slice at most two requests whose record marked
last has not yet left, and at any size no more than ``RELEASE_AHEAD``, so the
queue never fills. The slice releases one context at a time, in the order of
its requests. When the context's last record
leaves on ``ro_`` (``ro_valid``, ``ro_ready`` and ``ro_last``), the context
is free and its tag entries are cleared. The ``ro_`` outputs come from
registers and hold until taken, with one exception: ``ro_last`` of a waiting
record rises when its producer's end marker arrives after the record was read
from the ring, so the merge must take ``ro_last`` in the cycle of the
transfer. No other field changes.
