Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second review (R2) followed once the slice
and table rules were written out. Each finding has a failing case that was
worked step by step. The protocol models then found two more ordering faults
(F1 and F2), the fix of F1 brought up F3, and checking the documents against
the RTL brought up F4. Every fix below is part of the specification.

Runs are named by bench and ``+test`` value: the top bench (``directed``,
``random``, ``workload``, ``release``, ``ecc``, ``core_reset``,
``reg_reset``, ``order``, ``storm``, ``sweep``, ``correct``), the slice bench
(``latency``, ``workload``, ``random``, ``ecc``, ``stuck``, ``release_full``,
``order``, ``storm``, ``reset``, ``wdis``, ``busy``, ``merge``) and the table
bench (``walks``, ``ecc``, ``fairness``, ``hold``, ``release``, ``level1``,
``reset``, ``readback``). Model variants are those of the Protocol models
document.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A slice with all four credits in use must acknowledge a release on its only upward channel, behind walks that start only after completion, so the release never completes.
     - high
     - ``up_ack`` is a separate wire with no credit and no queue slot, and one release is outstanding at a time.
     - top ``release`` (every credit and entry held), slice ``release_full``, model variant ``ack_needs_credit``
   * - DR-2
     - Same-granule RwD writes to a cold granule leave out of order, because a header that waited at the input hits before the first one's replay, and headers five to eight overflow the entry.
     - high
     - The entry stays outstanding until its last replay passes the decide stage, replays skip their own entry, a header matching a replaying entry of its own channel joins it, and a header with no slot rewinds its channel's queue.
     - top ``order`` and ``sweep`` (every slot of every entry), slice ``order`` and ``busy``, model variants ``hit_passes_parked`` and ``send_back_alone``
   * - DR-3
     - Misses on both channels to one granule in one cycle open two entries, and a later write leaves before the first.
     - medium
     - The decide stage compares the two channels' keys. One header opens the entry and the other is sent back and parks in it, so there is one entry and one walk, though not in one cycle.
     - slice ``order`` (one walk for simultaneous misses), top ``order`` (both channels miss in one cycle), pipeline model invariant
   * - DR-4
     - A bit error in the scanned copy moves a way's media range off the released interval, so the scan keeps it and the other copy translates into released media after completion.
     - high
     - The scan, and every lookup, clears each valid way with a nonzero syndrome.
     - top ``ecc`` (copy corrupted before its release), top ``sweep`` (every way), slice ``ecc``, model variant ``scan_keeps_way``
   * - DR-5
     - A corrupted way is refetched, the fill finds it already valid and writes nothing, and the header misses for ever.
     - high
     - A fill writes nothing only over a valid way with a zero syndrome in both copies, and a nonzero syndrome clears the valid bit when seen.
     - top ``ecc``, slice ``ecc``, model variant ``fill_over_bad_way``
   * - DR-6
     - With the divider on core registers, a core reset alone stops or speeds up ``reg_clk`` and the register block never leaves reset.
     - high
     - The toggle and ``reg_clk_phase`` are one ``core_clk`` flop set only by the synchronized register reset, with the gate open during it.
     - top ``reg_reset`` and ``core_reset``. The four-state Icarus run after reset is not written yet.
   * - DR-7
     - The top leaves core reset before the partitions, so a firmware write right after reset is lost, and a one-cycle pulse lets credits exceed four.
     - medium
     - The core reset is stretched to at least 32 cycles and every level gets the same depth, with ready and SLVERR taken from the last stage.
     - top ``core_reset`` (shortest pulse, then a level-1 write), table ``reset`` (level-1 write in the first cycle after it)
   * - DR-8
     - Reserving an entry for every header in flight admits 1.6 headers a cycle at ``MISS_ENTRIES`` = 8, below 1.818.
     - high
     - ``ready`` depends only on the input queue's room, and a header that cannot park is sent back.
     - top ``workload`` and ``storm``, also at ``MISS_ENTRIES`` 16 and 32 under ``make bench-top``, slice ``workload`` (also at 16 and 32 under ``make bench-slice``) and ``storm``
   * - DR-9
     - A miss entry behind a closed clock gate keeps waiting across a core reset for a walk that the table has forgotten.
     - high
     - The clock-gate wrapper's enable includes the synchronous reset.
     - top ``core_reset``, slice ``reset``
   * - DR-10
     - At 52% with halos ignored, the table's cells sit at about 80% local density in 2.6 um gaps that also carry 2,048 bank data pins.
     - medium
     - Utilization counts macro halos as macro area, giving a table of about 200 x 106 um and a die of about 420 x 291 um.
     - ``make check-floorplan`` (utilization by the specification's formula), the table's congestion map at its trial placement
   * - DR-11
     - The write-disable bit feeds only the syndrome, so synthesis removes its select and the ECO must rebuild a 4:1 select in the match stage.
     - medium
     - The selected bit is carried to the rights check and reported on ``st_wd_write``. The ECO is then one AND and one OR.
     - slice ``wdis``. The ECO's placed-instance count comes with the ECO.
   * - R2-1
     - A granule that both channels keep hitting keeps its entry open, so every header parks and replays and throughput halves.
     - medium
     - Fixed. An entry tracks its headers per channel. Once the fill is written, a new header parks only if its own channel still has headers in the entry.
     - slice ``busy``, top ``order`` (throughput after a fill)
   * - R2-2
     - Firmware merges two extents under walk-hold, the merged extent is filled next to the cached piece, and a lookup hits two ways and ORs their fields into a wrong address.
     - high
     - Fixed. A fill clears every other valid way of the set whose host range overlaps the new extent.
     - slice ``merge``, top ``release`` (merged extent), model variant ``no_overlap_clear``
   * - R2-3
     - A register reset during a list edit clears a register-side hold, walks resume and read the half-edited list.
     - high
     - Fixed. The walk-hold bits are core-domain flops cleared only by the core reset.
     - top ``reg_reset`` (hold outlives the reset), table ``hold``, model variant ``hold_no_drain``
   * - R2-4
     - A stuck SRAM cell clears its way, the refill prefers the invalid way, lands on the same cell, and the header misses for ever.
     - high
     - Fixed. After a syndrome failure in way w the set's pointer moves to w + 1, and the victim search never reaches the way below the pointer.
     - slice ``stuck`` (every way of every set), top ``ecc`` and ``sweep``, model variant ``no_failed_way_hint``
   * - R2-5
     - After a register reset, firmware writes a release while an older one is busy, and the older completion is reported as the new one's.
     - high
     - Fixed. A release while one is busy is refused with SLVERR, and the busy state is core-domain and survives the register reset.
     - top ``reg_reset`` and ``release``, table ``release``, model variant ``release_not_refused``
   * - R2-6
     - After a core reset alone, a walk reaches old SRAM contents and translates through a mapping that firmware has not rebuilt.
     - medium
     - Fixed. Level-1 keys have valid bits cleared by the core reset, so every walk is unmapped until firmware writes them again.
     - top ``core_reset`` (rebuild), table ``level1`` and ``reset``
   * - F1
     - A replay that misses goes round again while a younger replay of its channel, already at the input, hits and leaves first.
     - high
     - Fixed in the RTL. A replay leaves only when no older header of its own channel is in the entry, and otherwise parks again without a walk.
     - slice ``order`` (a rewalking entry swept against another entry's fill and the walk latency), model variant ``replay_overtakes``
   * - F2
     - A header sent back to the tail of its queue lands behind a younger header of its granule.
     - high
     - Handled by the queue rewind. Every header stays in its channel's queue until it leaves the decide stage, and a send-back rewinds the queue to it.
     - slice ``order`` (bounces on a full entry for every entry and slot), top ``sweep``, model variant ``send_back_alone`` and the wide run
   * - F3
     - While fixing F1, a failed replay was found to leave with the entry's current status, which can belong to a newer walk than the one the replay was staged with.
     - medium
     - Fixed. A replay carries the status of the fill it was staged after and leaves with it.
     - slice ``order`` (the same sweep with a Req header second, so that the RwD replay misses)
   * - F4
     - During a release scan the RwD copy's address follows the scan counter, so an RwD lookup reads the scanned set instead of its own. It can hit stale data of an invalid way there and translate through an extent released long before, or miss and walk for nothing.
     - high
     - Fixed. RwD lookups keep their own address during the scan, which reads the Req copy alone.
     - slice ``release_full`` (RwD headers streamed through an unrelated release next to a released extent)

Known weaknesses
----------------

These stand in the RTL as it is and are not fixed, W-1 aside.

- W-1, victim race, now closed. A fill used to choose its victim in the
  cycle of its read, so a way that a lookup found bad in that cycle could
  still be chosen. The fill now decides a cycle after its read, with every
  pending clear masked, and the slice ``ecc`` run puts a lookup in that cycle
  on a set with an unseen bad way.
- W-2, DR-3 is resolved as one entry but not in one cycle. The second header
  is sent back and rewinds its channel's queue, which costs that channel a
  few cycles.
- W-3, slots are not reused before the entry closes. An entry takes at most
  four headers in its life, so a granule that keeps missing sends more
  headers back than four reusable slots would.
- W-4, a Req replay staged before a release scan holds the replay stage
  until the scan ends, so RwD replays of that slice wait for the scan too.
- W-5, the plan places macros R0 or MY only, while the south-row slices are
  placed MX, so their SRAMs appear as MX or R180 in the flat view. The
  partition-level rule holds, and the flat view needs the exception.
- W-6, a read that shows several failed ways moves the pointer past the lowest
  one only, so the next fill may still take a higher failed way.
- W-7, the top ``sweep`` run expects fills into a set emptied by a core reset
  to take ways 0 to 3 in turn. The Interface document leaves the victim order
  free, so that run would fail on a different but correct victim order.
