Sotkamo-GSR design review
=========================

The plan was reviewed before any design work, from the requirements and the
plan alone. Each finding was worked through as a concrete case, and the plan
was then fixed. After the fixes the revised plan had a second review, whose
cases are S1 to S4. The runs named below are the testbench runs listed in
*Sotkamo-GSR test plan*. Each row's runs and results are in section Results.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Slice 0 starts the last read of P0 in cycle *c*. That fact passes
       slice 0's output register, the sequencer and the ``rl_`` register of
       slice 1, which reads P1's first record in *c* + 3. Two idle cycles
       per producer of 64 give 970 vertices and 939 triangles per 1,000
       cycles.
     - high
     - The next producer's slice is requested as soon as the current release
       starts. ``ro_`` has valid and ready, so that slice fills and holds its
       first record. The merge switches in the cycle after a record marked
       last, and every slice has the same number of spine stages.
     - ``workload`` (fails on any idle output cycle in its window, goals
       ``bench_vtx_per_kcycle`` and ``bench_tri_per_kcycle``), ``short``,
       flat timing run
   * - R2
     - The oldest producer writes slice 0 on port 0 while ports 1 to 3 carry
       younger producers of slice 0 and the round-robin pointer is at port 1.
       It waits 3 x 2 = 6 cycles and its last triangle takes about 16.
     - high
     - The oldest producer's port wins at its slice's arbiter, round robin
       among the others. The tracker takes the oldest producer's record from
       the write register. The chain is 11 cycles with one to spare.
     - ``contention`` (``FIGURE oldest_latency_cycles``, goal
       ``bench_oldest_latency_cycles`` at most 12), and the latency assertion
       in every run
   * - R3
     - After a part-used segment the release reads one bank pair in two
       cycles running, and a record for that pair arrives in both. Two
       records wait for a one-record buffer on a port without ready, and one
       is lost.
     - high
     - A write that has waited one cycle takes its pair, and the release read
       slips a cycle. A write never waits longer.
     - The slice bench's ``partused``: in an instrumented copy of the RTL it
       made 7 release reads slip behind a waiting write, and every record
       was checked. In ``gsr_top`` a slice holds up to two release requests
       (row D1), so its release engine can start the next context in the
       cycle in which it finishes one, and the collision occurs there too.
       With counters bound into a separate build (not committed), the top
       bench's 12 runs gave 2,933 ordinary collisions and 13 slipped reads
       (10 in ``markers``, one each in ``contention``, ``partused`` and
       ``ring``). The same counters gave 2,828 collisions and no slipped
       read with ``RELEASE_AHEAD`` at 4.
   * - R4
     - Cut and end were flags on the previous vertex. A wave that cuts or
       ends after its last vertex has left cannot flag it, so the next strip
       joins the old one, or the producer never ends and all later output
       stops.
     - high
     - Cut and end are one-beat markers sent when the wave executes them. A
       cut is stored as "cut before" on the next slot, and the end takes no
       slot and fixes the final count.
     - ``markers``, the message model's cut and end messages
   * - R5
     - Counting from the first output includes the first producer's release
       at the write rate, so the run reports 984 vertices and 954 triangles
       per 1,000 cycles from a design that meets the target.
     - medium
     - The window opens once the first producer launched is fully released,
       with ``out_ready`` high, and the run prints its start cycle.
     - ``workload``
   * - R6
     - A wave declares 3, emits 4 and ends. The end is dropped with the
       overflowing emission, the release waits at write index 3 for ever, and
       every later producer queues behind it.
     - high
     - Overflowing emissions are dropped and counted, and an end marker is
       taken from a live context at any write index.
     - ``markers`` (three records out, ``DROP_COUNT`` 1, the next producer
       released)
   * - R7
     - After reset no context is live, so the coarse slice clock gate is
       closed. The first ``al_`` never reaches its context, and a synchronous
       reset from a state with no live context gets no clock edge.
     - high
     - The coarse enable is the reset, a live context, a valid on ``wb_``,
       ``al_`` or ``rl_``, or a release pipeline not yet empty. Every fine
       enable includes the reset, and the minimum reset length counts the
       gate's latch cycle.
     - ``reset_core`` (ports ready in the first cycle after reset and a
       launch right after it, minimum resets from random starts and with no
       live context), four-state simulation, gate-level runs from random
       starts
   * - R8
     - ``rst_n`` asserts while a register write waits on the handshake. The
       port holds ``ahb_hreadyout`` low through the reset and applies the
       write after it, or writes twice. A synchroniser on ``hresetn`` drops an
       access at the first edge after it ends.
     - high
     - A core-in-reset flag on the fabric side, set by the core's reset and
       not cleared by ``hresetn``, ends new and waiting accesses with ERROR.
       The four-phase handshake keeps the acknowledge low in reset, and
       ``hresetn`` is used as AHB-Lite gives it.
     - ``reset_core`` (``rst_n`` in each cycle of a read and a write),
       ``reset_fabric`` (access at the first edge after ``hresetn``,
       ``hresetn`` released before ``rst_n``), ``ahb``
   * - R9
     - The cell limits of 48,000 and 28,000 are twice the estimates of 24,000
       and 14,000, so the size check admits a design three times the
       estimate.
     - medium
     - No change. Synthesis settings alone move a count by about half, so the
       limit is a ceiling. The sizing record, with the cells at each
       ``PRODUCERS`` value, holds the count to the estimate.
     - sizing synthesis runs
   * - S1
     - The end marker arrives after the producer's final record has left the
       slice, or the producer makes no emission at all. No record can carry
       ``last``, so the merge never moves on.
     - high
     - The end then gives one more record with ``last`` and no triangle or
       vertex.
     - ``markers`` (end after the final record, producer with no emission),
       the message model
   * - S2
     - A younger producer's position beat wins a slice and its attribute
       beat comes some cycles later. The grant is held across the gap and the
       oldest producer waits behind it, past the 12-cycle bound.
     - high
     - Each port has a two-entry buffer. A younger producer's position beat
       asks for its slice only when its attribute beat is in the buffer too,
       and the oldest producer asks with its position beat alone.
     - ``short`` (a younger producer spacing its beats by 20 cycles in the
       oldest producer's slice), ``random`` (gaps between beats), the latency
       assertion in every run
   * - S3
     - Producers of one or two emissions follow each other. With one release
       request ahead, each finishes before the next slice has filled its
       pipeline, and the output idles between them.
     - medium
     - Release requests go up to eight producers ahead and are queued in each
       slice, and the merge follows launch order (row D1).
     - ``short`` (with the stimulus of ``waves_single``)
   * - S4
     - ``hresetn`` asserts near the ``hclk`` edge that raises a register
       request. Some flops of the access see the reset and some do not, so
       the core takes the request with cleared or mixed write data and writes
       a wrong value.
     - high
     - Address, control and write data are held in flops without reset, and
       the request rises one ``hclk`` cycle later only if ``hresetn`` is
       still high.
     - ``reset_fabric`` (``hresetn`` in each cycle of a write and of a read,
       ``CONTROL`` read back after), the sign-off crossings check. RTL
       simulation resets every flop on the same edge, so it checks the
       outcome of each cycle but cannot show the split itself.
   * - L1
     - Found by the testbench (``partused``, ``short``). The final record of
       a part-used producer is read into the slice's output queue before its
       end marker arrives, and waits there while another slice's producer is
       released. The record leaves without ``last`` and an extra empty record
       follows, although the end came before the record left the slice.
     - medium
     - The end marks the waiting record last in the read stage or the output
       queue; only a producer with no record left in the slice gets the
       extra record. ``ro_last`` may rise while the record is offered.
     - ``partused``, ``short``, ``markers``

The review also worked through the tag lookup and insert order, segment
freeing in launch order, ring wrap, stale tags after a context is reused,
eviction, strip cuts at the first and second vertex, the pin count on the
slice edge, the outer bank column's wires crossing the inner column on M5 and
M6, the port budgets against the flight times and the 1.5% and 1.5% IR-drop
split, and found no fault in them. It corrected two figures, which the
specification now carries: the tag compare and select take about 220 ps, and
the spine needs about 50 um.

Review of the merge change (release 1.1)
-----------------------------------------

Flat timing of T23g with S24e showed the top taking up to 648 ps of the
north pair's 600 ps release-stream budget (*Slice port budgets*, section The
top's share). The change after the RTL freeze has three parts: the output
register's clock-gate enable takes the merge's own registered ``ro_ready``
instead of ``ro_valid``, the merge is held between the two pairs' release pins
during global placement, and the top's flow constrains each slice pin at its
budget, with an own check of the top's share in flat timing. One reviewer read
the requirements and the changed plan only, and hunted failures of ordinary
operation, limits and mode changes, and budgets. The findings are C1 to C9.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The budget constraints at the slice pins serve as minimum delays too,
       so the top's hold repair sees a slice output change 289 ps after the
       clock and inserts nothing, while ``ro_ready`` now runs about 25 um
       from the merge to a north slice's pin. And a hold check written as
       "share above budget" can never fail.
     - medium
     - Each bound comes from the slice's own ``-max`` and ``-min`` line:
       an output may change 8 ps after the mean clock (minimum output delay
       0 plus the hold uncertainty the slice already counts), an input must
       arrive 20 ps after it. The hold half of the check fails where the
       top's earliest input arrival is below 20 ps or its hold requirement at
       an output pin is above 0.
     - ``check-budget-share`` (hold at FF, all four contexts), the flow's hold
       repair at global route, sign-off hold at FF
   * - C2
     - A box 120 um tall is centred between the pairs, but the placer pulls
       the select and output registers to its south end, towards the two
       south slices and the 310 output pins, so the north flight stays at
       195 um.
     - medium
     - The box is 50 um tall (x 105.6 to 145.6 um, y 107.9 to 157.9 um).
     - ``check-budget-share`` setup at SS for the north pair
   * - C3
     - The mirrored slices take their clock at different times. A
       constraint or check that counts from the ideal clock, or from a
       pin-to-register delay alone, lets one context lose what another
       gains.
     - medium
     - The check counts each context from its own slice's mean register
       clock arrival, as the flat split table gives it. The flow's
       constraints count from the top's mean, which the trunk taps hold
       within a few ps of each slice's mean, since a reference inside the
       slice would need a different insertion delay at each corner. They are
       read from the slice's functional constraints, never copied.
     - ``check-budget-share``, which fails on T23g's split table
       (``check-budget-share-fault``)
   * - C4
     - The enable as written in the plan has no reset term, so the gated
       flags stay unknown after reset until the first take.
     - low
     - None needed in the RTL: the gate's enable is
       ``out_gate_enable || !rst_n``, as for every fine gate. The plan's
       text left it out.
     - four-state check after reset (netlist, RTL with routed slices, RTL)
   * - C5
     - If ``ro_ready`` were high with no head producer, the 310-bit output
       register would be clocked every idle cycle.
     - low
     - None needed: ``ro_ready`` is ``select_next`` masked by the skid, and
       ``select_next`` needs a valid head, so it is low with no producer in
       the merge queue.
     - the idle window of ``workload`` and the idle power check
   * - C6
     - The skid register's gate opens in every stall cycle with an empty
       skid, even when no record can be taken.
     - low
     - No change. That enable is as before the change and costs power only
       in stall cycles.
     - ``random`` (``out_ready`` high 40% of the time; function only)
   * - C7
     - The plan's 533 ps for the output port leaves out the setup
       uncertainty and the output register's clock-to-output.
     - low
     - The figure is 506 ps less the clock-to-output
       (``flow/gsr_top/merge_region.tcl``, specification section
       Floorplan).
     - sign-off timing of the ``out_`` port at SS
   * - C8
     - Mutants of the gate enable (stuck open, or ``any_ready`` back to
       ``any_valid``) change only power and the payload while ``out_valid``
       is low, so the bench cannot kill them.
     - low
     - No change. The enable had the same property before the change.
       Such a survivor is a known weakness of a port-level bench, and it is
       listed with the mutants' results.
     - sign-off mutants at the top
   * - C9
     - The change after the freeze needs its record, and the interface must
       say that the outputs mean nothing while ``out_valid`` is low.
     - low
     - The specification's section RTL freeze records the change and its
       reason, and *Sotkamo-GSR interface* says so under Output port.
     - documents

Review of the release-request and read-data change
---------------------------------------------------

The report *Two RTL defects in release 1.1: one-emission waves idle the
output, and a register read racing a core reset returns the reset value*
gives two failing cases of the signed-off RTL. Both are mended in one RTL
change after the freeze (*Sotkamo-GSR specification*, section RTL freeze).
The findings are D1 and D2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - Producers of one emission, or of none, are stored with ``out_ready``
       low and then taken. A release request becomes a record on ``ro_`` six
       cycles after the merge takes the record marked last before it, and
       with ``RELEASE_AHEAD`` at 4 the output carries four records and idles
       two cycles in every six (12 records in 16 cycles). ``short`` alternates
       producers of one and three emissions and does not show it.
     - medium
     - ``RELEASE_AHEAD`` is 8 and the merge queue holds eight requests. The
       slice's request queue has ``RELEASE_QUEUE`` places, four at the
       package's 8 contexts, so the slice's netlist at that size is
       unchanged. There producers go through the slices in turn, so a slice
       holds at most two of eight requests. Above 8 contexts the turn can
       break and the queue has ``RELEASE_AHEAD`` places. A slice can start
       its next context in the cycle in which it finishes one, so the
       collision of R3 occurs in ``gsr_top``.
     - ``short``, which ends with the stimulus of ``waves_single``
       (producers of one emission and empty producers, stored, then taken,
       also run alone by ``+test=waves_single``), ``workload``,
       ``contention``
   * - D2
     - A read is answered by the core, and ``rst_n`` falls 8 to 12 ``clk``
       cycles after the read's address phase, 2 to 5 cycles after the
       acknowledge rises. The read-data register has no reset and reloads in
       every cycle of the core reset, while the register port may still load
       ``ahb_hrdata`` from it after seeing the acknowledge. The read ends
       OKAY with the register's reset value, or with a word that changes at
       the port's capture edge.
     - high
     - The read-data clock gate opens only when the core takes a read, so
       the data changes only at a take, and the next take comes only after
       the port has dropped its request. A read that the core answered before
       its reset ends OKAY with the value read at the take if the port saw
       the acknowledge, and with ERROR otherwise (*Sotkamo-GSR interface*,
       section Resets). The read data therefore holds from before the
       acknowledge rises until the port has loaded it, which is the reason
       given for the top's crossing check.
     - ``reset_core``, which ends with the stimulus of ``reset_read_race``
       (also run alone by ``+test=reset_read_race``), the sign-off crossings
       check

Results
-------

Every testbench run below is a run of the sign-off bench item, which fails on any error of the
run's own checks. The top's runs are those of sign-off run T25b, on the RTL of the second change
after the freeze (all 12 pass, ``bench`` 16 of 16 items), and the slice's own bench runs as the
extra bench of S26's mutants check, whose unmutated runs pass. Rows C1 to C9 give their results
on T24g with S25, the layout they were judged on; the README gives those of the present layout.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - id
     - run
     - result
   * - R1
     - ``workload``, ``short``; flat timing of T24g with S25
     - pass: 1,000 vertices and 968 triangles per 1,000 cycles, no idle output cycle in the
       window; flat timing 16 of 16 (T24g with S25)
   * - R2
     - ``contention``, and the latency assertion in every run
     - pass: ``bench_oldest_latency_cycles`` 8 (at most 12)
   * - R3
     - the slice bench's ``partused``; the top bench's ``partused``,
       ``markers``, ``contention`` and ``ring``
     - pass: slice bench (S26, mutants check, unmutated runs) and top bench
       (T25b), with 13 slipped reads over the top bench's runs
   * - R4
     - ``markers``
     - pass
   * - R5
     - ``workload``
     - pass: the window opens after the first producer's release
   * - R6
     - ``markers``
     - pass
   * - R7
     - ``reset_core``
     - pass
   * - R8
     - ``reset_core``
     - pass
   * - R9
     - ``make sizing``
     - run in release 1.0 (runs/sizing.rst); the RTL change of 1.1 touches no sized logic
   * - S1
     - ``markers``
     - pass
   * - S2
     - ``short``
     - pass
   * - S3
     - ``short`` (with the stimulus of ``waves_single``)
     - see D1
   * - S4
     - ``reset_fabric``
     - pass
   * - L1
     - ``partused``, ``short``, ``markers``
     - pass
   * - C1
     - ``make check-budget-share IMPL_FINAL=1`` (hold at FF), sign-off hold
     - pass: every hold share within its minimum; sign-off hold +6.7 ps at FF (T24g)
   * - C2
     - ``make check-budget-share IMPL_FINAL=1`` (setup at SS)
     - pass on T24g: 200 of 200 shares, the north pair's release stream 558 to 587 ps (T23g up
       to 648 ps); T24f, before the third ECO round, failed 9 shares
   * - C3
     - ``make check-budget-share-fault``
     - pass: the check fails on T23g's table and names ``u_slice0``'s ``ro_valid`` at 648.2 ps
   * - C4
     - four-state check after reset
     - see the README's own-check table for T24g
   * - C5
     - idle power check
     - see the README's own-check table for T24g
   * - C6
     - ``random``
     - pass
   * - C7
     - sign-off timing of the ``out_`` port at SS
     - pass (T24g setup +9.7 ps over all endpoints)
   * - C8
     - sign-off mutants at the top
     - pass, 28 of 30 and 17 of 20 (T24g); survivor 95 is in the merge's ``out_vtx_valid``
       logic (``take`` stuck at 1), a flag that counts only with ``out_valid``
   * - C9
     - documents
     - done
   * - D1
     - ``short`` (with the stimulus of ``waves_single``), ``workload``,
       ``contention``
     - pass (T25b): 13, 12 and 29 records in as many cycles; on the RTL of
       release 1.1 the same stimulus fails with 4, 4 and 12 idle cycles
   * - D2
     - ``reset_core`` (with the stimulus of ``reset_read_race``), sign-off
       crossings check
     - pass (T25b): every raced read ends ERROR or OKAY with the value held
       at the take; crossings 7 of 7. On the RTL of release 1.1, 28 of the
       54 raced reads of each register end OKAY with the reset value
