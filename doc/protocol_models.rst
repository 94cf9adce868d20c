Protocol models
===============

The release, fill, walk-drain, coalescing and replay protocol is checked with two
Murphi models before the slice and table RTL is trusted. Both are explicit-state
models run by rumur. Each is kept at the smallest size at which requests
collide, and idle fields are undefined so that equal states compare equal.
``make model`` generates each verifier, compiles it with ``cc -O2 -mcx16``, runs
it on two threads with a five-minute limit, and fails unless the verifier prints
``No error found``. The same target then builds the broken variants listed
below and fails unless each of them is reported with its expected message.
The target is not part of CI.

Message model
-------------

``model/atc_messages.m`` has the table, two slices and the firmware. Each
message is one atomic step, and a message that its receiver does not expect in
its current state is an assertion failure.

- Each slice caches one granule ``G`` of its own host. Host 0 maps ``G`` to
  extent X and host 1 to extent Y. A slice has two walk credits and one miss
  entry for ``G``, and it may spend its other credits on walks whose answers
  only return the credit.
- The up channel is an in-order queue that stands for the top station and the
  table's walk queue. A walk reads the index key in one step and the bank row
  in a later step, as the table pipeline does. The down channel carries fills
  and releases in order.
- ``up_ack`` is a one-deep wire with no credit.
- Firmware, for each host and in any interleaving, sets the walk-hold, clears
  the entry and then the index key, clears the hold, writes the release and
  waits for completion. A release written while another is busy is refused
  and tried again.

It checks:

- ownership: credits are conserved (credits held plus walks queued, in the
  walk pipeline and as fills on the down channel equal two), a fill always
  finds its entry walking, and each release gets exactly one ``up_ack``;
- data: a header accepted after firmware saw a release complete never
  translates through the released extent, and no walk reads a half-edited list;
- order: no fill reaches a slice between a release and its acknowledgement,
  and no walk starts while the table waits for acknowledgements;
- progress: from every state both releases can complete and both slices can
  return to idle with all credits (a liveness property, proved by rumur).

Pipeline model
--------------

``model/atc_slice_pipeline.m`` is one slice, one core cycle per rule. It holds
both channels with their registered permit (two cycles), input queue, input
register and SRAM stage; the match-stage decision; one 2-way set with shared
valid bits, two copies that can each carry a bad syndrome, the replacement
pointer and the failed-way hint; two miss entries with two ordered slots each;
and the walk queue with the two-cycle fill. The environment may offer a
header on each channel in every permitted cycle, answer the oldest walk with
the granule's own extent, the merged extent or unmapped, and flip one bit in
one copy of a valid way. A second reset state has one stuck cell in one way of
one copy instead of the flip.

The stalls and bypasses are only those of the specification:

- a fill blocks lookup reads on both channels for its two cycles;
- parked headers replay into the input register ahead of the queue;
- an entry opened or a header parked at the match stage is seen by the next
  header of either channel, and the two channels' keys are compared in the
  same cycle.

It checks:

- order: headers of one channel to one granule leave in acceptance order;
- no loss: the input queue never overflows under the registered permit, every
  replay finds its slot, and there is one entry for each granule;
- no two ways hit one granule;
- drain: from every reachable state, with no new headers, no upsets and a
  table that answers every walk at once with the granule's own extent, the
  slice is empty within 40 cycles.

The drain check takes the place of a liveness property, because rumur's
liveness pass did not finish within 15 minutes at this model's state count. It
is stronger than "can eventually drain" for that quiet environment, but it
does not show that a header is never starved while new traffic keeps arriving.

Results
-------

================================  ==========  =========  ====================
Run                               States      Time (s)   Result
================================  ==========  =========  ====================
``atc_messages``                  346,920     6          no error
``atc_slice_pipeline``            717,080     33         no error
================================  ==========  =========  ====================

The pipeline model offers two headers per channel and has a three-deep input
queue. It was first run with three headers per channel and a four-deep queue.
Its safety search then took 13.1 million states and 393 s with no error, but the
liveness pass did not finish, so the size was cut and liveness replaced by the
drain check. At two headers per channel the model cannot reach the case of
finding F2 below, which needs a third header on one channel. That case is
covered by the wide run below.

What the models leave out:

- four slices, four credits, eight entries, four slots and four ways;
- the release scan inside the pipeline (the message model covers it as one step);
- the register block, AXI4-Lite and both resets;
- data values, the SEC-DED code and the media arithmetic.

Broken variants
---------------

Each variant is a copy in the build folder with one rule undone by ``sed``.

=========================  ====================  ==================================================  =========================================
Variant                    Model                 Rule undone                                         Reported
=========================  ====================  ==================================================  =========================================
``ack_needs_credit``       messages              ``up_ack`` waits for a credit and an empty up       liveness property violated
                                                 channel (DR-1)
``release_no_drain``       messages              the release is broadcast with walks in flight       invariant "no walk starts during a release"
``hold_no_drain``          messages              set-hold completes with a walk in flight            walk read a half-edited list
``release_not_refused``    messages              a release while one is busy is taken (R2-5)         unexpected up_ack
``scan_keeps_way``         messages              the release scan keeps the way (DR-4)               used the released extent
``replay_overtakes``       pipeline              a replay may leave past an older replay (F1)        header left out of order
``hit_passes_parked``      pipeline              a hit leaves while its channel has headers          header left out of order
                                                 parked on its granule (DR-2, R2-1)
``send_back_alone``        pipeline              only the failed header goes back, not the one       header left out of order
                                                 behind it (DR-2, F2)
``no_overlap_clear``       pipeline              a fill keeps overlapping ways (R2-2)                two ways hit one granule
``no_failed_way_hint``     pipeline              the next fill may reuse the failed way (R2-4)       headers still inside after the drain
``fill_over_bad_way``      pipeline              a bad syndrome keeps the valid bit and the fill     headers still inside after the drain
                                                 trusts a corrupted way (DR-5)
=========================  ====================  ==================================================  =========================================

Findings
--------

The pipeline model found two ordering faults in the rules as first written.
Both fixes are in the specification and in the model.

F1, a younger replay overtakes an older one that missed.
  RwD headers W0 and W1 to granule G park in one entry, the fill writes way 0
  and both replay. While W0 is at the match stage, a Req lookup of the same set
  sees a bad syndrome in its copy of way 0 and clears the shared valid bit, so
  W0 misses, goes back to its slot and the entry walks again. W1 had already
  left the entry and waits in the RwD input register behind the next fill's
  two cycles. The new walk is answered and W1 reaches the match stage after
  that fill is written, so it leaves before W0. The fix is that a replay may
  leave only when no older header of its own channel is still in the entry. If
  one is, the replay goes back to its slot without a new walk.

F2, a header sent back lands behind a younger one of its granule.
  RwD W0, W1 and W2 and Req R0 go to granule G. W0 opens the entry and R0 takes
  its last slot. W1 finds no slot and goes back. After the fill, W0's replay
  holds the RwD input register, so W2 waits in the queue. W1 is issued again,
  still finds no slot and, if it is appended at the tail, ends up behind W2,
  which then leaves first. The fix is that the queue is issued in order and a
  header that cannot park goes back to the front. The fresh header behind it
  in the input register goes back too, right after it and whatever its
  granule. Every header in the queue is younger than the one that failed, so
  acceptance order holds. The RTL goes one step further and keeps every
  header in the queue until it leaves the decide stage, so a header that
  cannot park rewinds the queue to itself and every later header of the
  channel is read again behind it.

Decisions that the RTL must follow, with no counterexample once they hold:

- A slot stays allocated, in acceptance order, until its header leaves. A
  replay that misses goes back to its own slot and the entry walks again.
- A fresh header on an entry whose fill is written, with none of its own
  channel's headers in it, is looked up. If it misses, it parks there and the
  entry walks again.
- The fill reads the set from all four macros in its first cycle and writes
  the victim's macro in its second. A granule counts as already covered only
  by a valid way whose syndrome is zero in both copies.
- The match stage may read the valid bits in its own cycle rather than with
  the SRAM data, because a fill blocks lookup reads for both of its cycles and
  a syndrome clear only removes ways.

Bench cases
-----------

Each counterexample should become a bench case. The table gives the scenario
and the committed run that covers it, named as in the Design review document.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Counterexample
     - Scenario
     - Run
   * - F1
     - Two RwD writes to granule G park in one entry. Arm a flip of the Req copy of the way that the fill writes. Send a Req read to G so that it reaches the match stage in the same cycle as the first RwD replay, and answer the second walk while the second replay waits behind the fill. RwD media order to G must hold.
     - slice ``order``
   * - F2
     - Headers of one channel to G bounce on a full entry while the channel's own replay is staged or in the pipeline, for every entry and slot. Media order to G must hold and every header must leave.
     - slice ``order``, top ``sweep``
   * - ``ack_needs_credit``
     - Every credit and entry in use when the release is written. The release must complete.
     - top ``release``, slice ``release_full``
   * - ``release_no_drain``
     - A walk granted around the release command, with slow acknowledgements. Every fill comes before the release message and none until all four acknowledgements are in.
     - table ``release``
   * - ``hold_no_drain``
     - Set-hold with walks of that host streaming. No fill of the host may follow ``fw_done``.
     - table ``hold``
   * - ``release_not_refused``
     - A release written while another is busy must be refused, and the first completion must not be reported for it.
     - top ``release``, top ``reg_reset``
   * - ``scan_keeps_way``
     - One media-base bit of one copy flipped before the release. No header accepted after completion may use the interval.
     - top ``ecc``, top ``sweep``, slice ``ecc``
   * - ``hit_passes_parked``
     - Same-granule writes on RwD with Req streaming to the same granule. Media order must hold.
     - slice ``order``, slice ``busy``
   * - ``send_back_alone``
     - As F2, with headers of other granules behind the one that bounces. Order holds per granule, and nothing is lost.
     - slice ``order``, slice ``storm``
   * - ``no_overlap_clear``
     - Extent A of granule G0 cached, then the merged extent filled for G1. A lookup of G0 must give the merged extent's address.
     - slice ``merge``, top ``release``
   * - ``no_failed_way_hint``
     - One stuck cell in one way of one copy. Every header to that set must leave, and the refetch must not fail again.
     - slice ``stuck``, top ``ecc``, top ``sweep``
   * - ``fill_over_bad_way``
     - One flipped bit in each field of a cached way, on each channel. The header leaves correctly and the error is counted.
     - slice ``ecc``, top ``ecc``

The slice ``order`` run reaches F1 by sweeping a rewalking entry against
another entry's fill and the walk latency. It fails on the RTL from before
the fix, and that it still reaches the race on the fixed RTL rests on the
sweep alone, since nothing at the ports shows it.

Wide run
--------

``make model-wide`` runs the pipeline model with three headers per channel, a
four-deep input queue and no drain check, because the drain check does not
finish in reasonable time at this size. It is outside ``make model``.

================================  ==========  =========  ====================
Run                               States      Time (s)   Result
================================  ==========  =========  ====================
``atc_slice_pipeline``, wide      13,122,850  398        no error
================================  ==========  =========  ====================

At this size a copy that appends the failed header at the tail of the queue
(the first reading of the rule behind F2) fails with ``header left out of
order`` after 5,066 states. That copy was made by hand and is not one of the
broken variants of ``make model``.
