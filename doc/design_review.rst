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
document. The R3 findings come from a review of the clocking across levels
(Partition port budgets, Clock insertion delay across levels) by a reviewer
who had only the requirements and that plan.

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
   * - R3-1
     - Clocking across levels. With the top port register 45 ps late, the table's tree 25 ps early and the table port register 45 ps early, the two registers of one boundary path are 115 ps apart against the 90.9 ps flat limit, and the top side of the path grows past its 300 ps budget once the budget's clock path takes 5% OCV.
     - high
     - The tolerance is now 6% of the budget (23 to 26 ps at SS). The per-side skew stays at sign-off's 45 ps, so a boundary path can still reach the limit, and flat timing with extracted parasitics judges every boundary path at SS and FF.
     - ``make check-clock-budget``, ``make flat-timing``
   * - R3-2
     - Clocking across levels. Budgets scaled from SS by the views' arcs would miss the FF arrival of a tree whose gated branches scale differently.
     - medium
     - Each budget is the arrival that sign-off measured at that corner, not a scaled one.
     - ``make check-clock-budget`` (SS, TT and FF)
   * - R3-3
     - Clocking across levels. Every top register is now clocked at least a partition budget after the ``core_clk`` port, so a chip that times the top's ports from the port edge loses that latency on every head and media path.
     - high
     - Open at the chip boundary. The top's port budgets count from the mean clock arrival, as for the partitions, and the integration notes give the top's insertion delay per corner from its sign-off.
     - top sign-off (port budgets against the mean arrival), Integration notes
   * - R3-4
     - Clocking across levels. At FF a top register 45 ps early, a partition 15 ps late, 5% derate on the capture clock and 8 ps hold uncertainty need about 80 ps of minimum delay on a boundary path, and a top register beside the pin gives about 66 ps.
     - medium
     - The top's hold repair times each boundary path through the partition's FF view, and flat timing at FF judges it.
     - top sign-off (hold at FF), ``make flat-timing``
   * - R3-5
     - ``reg_clk_phase`` has no budget of its own in the port table.
     - medium
     - It takes the top's catch-all output budget of 400 ps in ``func``, which leaves 479 ps from the divider flop to the pin.
     - top sign-off (``constrained`` and port budgets)
   * - R3-6
     - A tolerance of 25 ps at SS and 15 ps at FF lets a tree pass SS at its limit and miss FF.
     - low
     - Fixed. The tolerance is 6% of the budget at every corner.
     - ``make check-clock-budget``
   * - R3-7
     - In ``shift`` the scan ports pass through the top without a register, so a partition scan pin sees the die's 3 ns input budget plus the top's route, over the partition's own 3 ns.
     - low
     - Not fixed. Each partition's shift budget is its own bound, and the top's sign-off times every scan path whole in ``shift``, with 10 ns of period.
     - top sign-off (``shift``)
   * - R3-8
     - A table 200 um wide, east of the keep-out and its channel, would reach into the east strip.
     - low
     - No change. The top's floorplan script refuses an outline in which the table reaches the east strip, and the reshaped table is 229.8 um wide in a 457.9 um die.
     - ``make check-floorplan`` on the top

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
  few cycles. A header sent back for want of an entry or slot waits for an
  entry to free, and its channel is owed that entry, so the wait does not
  grow with the other channel's traffic.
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
