Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second review followed once the slice and
table rules were written out. Each finding has a failing case that was
worked step by step. The protocol models then found two more ordering faults
(PM-1 and PM-2). Every fix below is part of the specification.

Benches are named by file and run: the top bench ``tb/atc_top_tb.sv``, the
slice bench ``tb/atc_slice_tb.sv`` and the table bench ``tb/atc_table_tb.sv``,
each with its ``+test`` run. Protocol model variants are those of the Protocol
models document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A slice with all four credits in use must acknowledge a release on its
       only upward channel, behind walks that start only after completion, so
       the release never completes.
     - high
     - ``up_ack`` is a separate wire with no credit and no queue slot, and one
       release is outstanding at a time.
     - top ``test=release``, slice ``test=release_full``, model variant
       ``ack_needs_credit``
   * - DR-2
     - Same-granule RwD writes to a cold granule leave out of order, because a
       header that waited at the input hits before the first one's replay,
       and headers five to eight overflow the entry.
     - high
     - The entry stays outstanding until its last replay passes the match
       stage, replays skip their own entry, a header matching a replaying
       entry joins it, and a header with no slot is sent back with the ones
       behind it.
     - top ``test=order``, slice ``test=order``, model variants
       ``hit_passes_parked`` and ``send_back_alone``
   * - DR-3
     - Misses on both channels to one granule in one cycle open two entries,
       and a later write leaves before the first.
     - medium
     - The match stage compares the two channels' keys and opens one shared
       entry.
     - top ``test=order`` (both channels miss in one cycle), pipeline model
       invariant
   * - DR-4
     - A bit error in the scanned copy moves a way's media range off the
       released interval, so the scan keeps it and the other copy translates
       into released media after completion.
     - high
     - The scan, and every lookup, clears each valid way with a nonzero
       syndrome.
     - top ``test=ecc`` (copy corrupted before its release), slice
       ``test=ecc``, model variant ``scan_keeps_way``
   * - DR-5
     - A corrupted way is refetched, the fill finds it "already valid" and
       writes nothing, and the header misses for ever.
     - high
     - A fill writes nothing only over a valid way with a zero syndrome, and a
       nonzero syndrome clears the valid bit when seen.
     - top ``test=ecc``, slice ``test=ecc``, model variant
       ``fill_over_bad_way``
   * - DR-6
     - With the divider on core registers, a core reset alone stops or speeds
       up ``reg_clk`` and the register block never leaves reset.
     - high
     - The toggle and ``reg_clk_phase`` are one ``core_clk`` flop cleared only
       by the synchronized register reset, with the gate open during it.
     - top ``test=reg_reset`` and ``test=core_reset``, and the four-state
       Icarus simulation after reset
   * - DR-7
     - The top leaves core reset before the partitions, so a firmware write
       right after reset is lost, and a one-cycle pulse lets credits exceed
       four.
     - medium
     - The core reset is stretched to at least 32 cycles and every level gets
       the same depth, with ready and SLVERR taken from the last stage.
     - top ``test=core_reset`` (shortest pulse, then a table write)
   * - DR-8
     - Reserving an entry for every header in flight admits 1.6 headers a
       cycle at ``MISS_ENTRIES`` = 8, below 1.818.
     - high
     - ``ready`` depends only on the input queue's room, and a header that
       cannot park is sent back.
     - top ``test=workload`` at ``MISS_ENTRIES`` 8, 16 and 32, top
       ``test=storm``, slice ``test=workload`` and ``test=storm``
   * - DR-9
     - A miss entry behind a closed clock gate keeps waiting across a core
       reset for a walk that the table has forgotten.
     - high
     - The clock-gate wrapper's enable includes the synchronous reset.
     - top ``test=core_reset``, slice ``test=reset``
   * - DR-10
     - At 52% with halos ignored, the table's cells sit at about 80% local
       density in 2.6 um gaps that also carry 2,048 bank data pins.
     - medium
     - Utilization counts macro halos as macro area, giving a table of about
       200 x 106 um and a die of about 420 x 291 um.
     - floorplan check (utilization by the specification's formula), table
       congestion map at first placement
   * - DR-11
     - The write-disable bit feeds only the syndrome, so synthesis removes its
       select and the ECO must rebuild a 4:1 select in the match stage.
     - medium
     - The selected bit is carried to the rights check and reported on
       ``st_wd_write``. The ECO is then one AND and one OR.
     - slice ``test=wdis``, the ECO's placed-instance count
   * - R2-1
     - A granule that both channels keep hitting keeps its entry open, so
       every header parks and replays and throughput halves.
     - medium
     - An entry tracks its headers per channel. Once the fill is written, a
       new header parks only if its own channel still has headers in the
       entry.
     - slice ``test=busy``, top ``test=order`` (throughput after a fill)
   * - R2-2
     - Firmware merges two extents under walk-hold, the merged extent is
       filled next to the cached piece, and a lookup hits two ways and ORs
       their fields into a wrong address.
     - high
     - A fill clears every other valid way of the set whose host range
       overlaps the new extent.
     - slice ``test=merge``, top ``test=release`` (merged extent), model
       variant ``no_overlap_clear``
   * - R2-3
     - A register reset during a list edit clears a register-side hold, walks
       resume and read the half-edited list.
     - high
     - The walk-hold bits are core-domain flops cleared only by the core
       reset.
     - top ``test=reg_reset`` (hold outlives the reset), table ``test=hold``,
       model variant ``hold_no_drain``
   * - R2-4
     - A stuck SRAM cell clears its way, the refill prefers the invalid way,
       lands on the same cell, and the header misses for ever.
     - high
     - After a syndrome failure in a set, the next fill there uses a
       different way.
     - slice ``test=stuck``, top ``test=ecc`` (stuck bit), model variant
       ``no_failed_way_hint``
   * - R2-5
     - After a register reset, firmware writes a release while an older one
       is busy, and the older completion is reported as the new one's.
     - high
     - A release while one is busy is refused with SLVERR, and the busy state
       is core-domain and survives the register reset.
     - top ``test=reg_reset`` and ``test=release``, model variant
       ``release_not_refused``
   * - R2-6
     - After a core reset alone, a walk reaches old SRAM contents and
       translates through a mapping that firmware has not rebuilt.
     - medium
     - Level-1 keys have valid bits cleared by the core reset, so every walk
       is unmapped until firmware writes them again.
     - top ``test=core_reset`` (rebuild), table ``test=level1``
   * - PM-1
     - A replay that misses goes round again while a younger replay of its
       channel, already at the input, hits and leaves first.
     - high
     - A replay leaves only when no older header of its own channel is in
       the entry. Otherwise it goes back to its slot.
     - model variant ``replay_overtakes``. The slice bench case of the
       Protocol models document is not yet written.
   * - PM-2
     - A header sent back to the tail of its queue lands behind a younger
       header of its granule.
     - high
     - A header that cannot park goes back to the front of the queue, with the
       header behind it in the input register.
     - model variant ``send_back_alone`` and the wide pipeline run. The slice
       bench case of the Protocol models document is not yet written.
