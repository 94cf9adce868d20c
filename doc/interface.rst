Interface
=========

Kimolos-ATC has one clock input, ``core_clk``, and derives ``reg_clk`` from it.
All head, media, walk and firmware-command signals are on ``core_clk``.
The AXI4-Lite slave is on ``reg_clk``.
Widths and field positions below are the ones in the package ``atc_pkg``.

Entry format
------------

A cache way and a table entry share one 128-bit format.
Bits 111:0 are protected by eight SEC-DED check bits in bits 119:112.

============  =========  ==========================================================
Bits          Field      Meaning
============  =========  ==========================================================
30:0          first      first 2 MB granule of the extent (host address bits 51:21)
61:31         last       last 2 MB granule, inclusive
86:62         base       media granule of ``first`` (media address bits 45:21)
87            read       reads allowed
88            write      writes allowed
89            wdis       write-disable, stored and reported, not enforced in the base design
101:90        id         extent ID
102           present    table entries only; zero in an unused table slot
111:103       reserved   written as zero
119:112       check      SEC-DED check bits
127:120       unused     written as zero, not covered by the code
============  =========  ==========================================================

The code is an extended Hamming code.
Data bit ``i`` takes the ``i``-th Hamming position that is not a power of two, counting from position 3.
Check bit ``k`` (0 to 6) is the XOR of the data bits whose position has bit ``k`` set.
Check bit 7 is the XOR of all 112 data bits and check bits 6:0.
An all-zero word is a valid codeword.
The syndrome is the recomputed bits 6:0 XOR the stored ones, with the overall parity of the stored word as bit 7.
A syndrome with bit 7 set is a single error at the position given by bits 6:0 (zero means check bit 7 itself).
A syndrome with bit 7 clear and bits 6:0 nonzero is a double error, and so is one with bit 7 set and bits 6:0 above 119,
the last position that holds a data bit.

The media address of a host address ``A`` in extent ``E`` is
``{E.base + (A[51:21] - E.first), A[20:0]}``, truncated to 46 bits.
An extent's media range must not pass the top of the media space, so ``base + last - first`` must be at most 0x1FFFFFF.

Status codes
------------

=====  ============  ==============================================================
Code   Name          Meaning on a media port (``m*_status``, ``mc_*_status``)
=====  ============  ==============================================================
0      ok            translated; the address is the media address
1      violation     the extent lacks the right: read for Req, write for RwD
2      unmapped      no extent of the head's host covers the granule
3      uncorrected   the table read an uncorrectable entry or key
=====  ============  ==============================================================

On every status but ok the media address is zero.
Tag and opcode always pass through unchanged.
Every Req header is a read access and every RwD header a write access.

Slice partition (``atc_slice``)
-------------------------------

The slice has eight miss entries (``MISS_ENTRIES`` = 8).
The parameter accepts 8 to 32, and no port or rule below depends on its value.

=================  ======  ======  ==================================================
Port               Dir     Width   Description
=================  ======  ======  ==================================================
core_clk           in      1       core clock
rst_n              in      1       synchronous active-low reset from the top's reset pipe
test_mode          in      1       test mode, not read inside the slice
scan_en            in      1       scan shift enable, to every clock gate's test enable
scan_in            in      4       scan chain inputs
scan_out           out     4       scan chain outputs, tied low in the RTL
hd_req_valid       in      1       a Req header is presented
hd_req_ready       out     1       permit to send, registered (see below)
hd_req_addr        in      52      host address
hd_req_tag         in      16      tag
hd_req_opcode      in      4       opcode, passed through
hd_rwd_*           in/out          the same five signals for the RwD channel
mc_req_valid       out     1       a translated Req header, registered
mc_req_addr        out     46      media address, zero unless status is ok
mc_req_tag         out     16      tag
mc_req_opcode      out     4       opcode
mc_req_status      out     2       status code
mc_rwd_*           out             the same five signals for the RwD channel
up_valid           out     1       a walk request
up_key             out     31      the granule to walk (host address bits 51:21)
up_entry           out     5       the miss entry that waits for it (0 to 7)
up_ack             out     1       one-cycle pulse: the current release is applied
dn_valid           in      1       a fill or release from the table
dn_kind            in      1       0 fill, 1 release
dn_entry           in      5       fill: the miss entry named in the walk
dn_data            in      128     fill: the entry; release: the media interval
dn_status          in      2       fill: 0 found, 2 unmapped, 3 uncorrected
st_ecc_error       out     2       syndrome events, bit 0 Req copy, bit 1 RwD copy (see below)
st_wd_write        out     1       one-cycle pulse with each RwD header that leaves ok from a write-disabled extent
=================  ======  ======  ==================================================

While ``mc_*_valid`` is low, the other ``mc_*`` outputs hold the last header that left, and they are zero after a reset.
``up_key`` and ``up_entry`` likewise hold the last walk request and are zero after a reset.
``st_ecc_error``, ``st_wd_write``, ``up_valid`` and ``up_ack`` are low during and right after a reset.

Head flow control
~~~~~~~~~~~~~~~~~

``hd_*_ready`` is a registered permit, not a handshake.
The sender presents a header in cycle ``t + 2`` only if ``hd_*_ready`` was high in cycle ``t``,
because the top holds one ready register and one input register between the slice and the head port.
The slice takes every header so presented, and it holds both ready outputs low while ``rst_n`` is low.
A header presented without a permit is a protocol error, and the slice bench flags it.

Each channel has an input queue of eight headers.
A header holds its queue place from its arrival until it leaves the decide stage, either sent out or parked in a miss entry.
With ``n(t)`` the number of headers held in cycle ``t``, counting one that arrives and one that leaves the decide stage in that cycle, the permit is

``hd_ready(t + 1) = n(t) + hd_ready(t) + hd_ready(t - 1) < 8``

so the queue always has room for the headers that the last two permits may still bring.
A header that arrives on an empty queue, with no replay or fill taking its cycle, leaves as a hit with ``mc_*_valid`` high exactly four slice cycles after its ``hd_*_valid``.

Walk channels
~~~~~~~~~~~~~

Each direction passes through one top station (one register) between the slice and the table.
A slice has at most four walks outstanding.
A walk's credit returns when its fill is applied, and a release takes no credit.
``up_ack`` is a separate wire, needs no credit and is sent exactly once for each release.
The down channel has no ready, and the slice takes one message every cycle.
Fills and releases arrive in the order the table sent them.

A found fill (status 0) is applied in four engine cycles: start, read, decide and write.
The input registers of both channels load nothing at the end of the start and decide cycles, and the lookup SRAM reads of both channels are replaced by the fill's read and write, which are one cycle apart.
A lookup may read the SRAM in the decide cycle.
An unmapped or uncorrected fill is applied in one cycle with no SRAM access, and ``dn_data`` is ignored.
Its parked headers replay and leave with that status and media address 0.
Fills queue in the slice (four deep, one per credit) and are applied in arrival order.

A release carries the media interval in ``dn_data[24:0]`` (first media granule)
and ``dn_data[49:25]`` (last media granule, inclusive).
Bits 127:50 and ``dn_entry`` and ``dn_status`` are ignored.
The slice applies every fill that arrived before the release and then scans all 64 sets of the Req copy.
It clears every valid way whose media range ``[base, base + last - first]`` overlaps the interval or whose syndrome is nonzero,
and then pulses ``up_ack``.
With no fill queued, ``up_ack`` is high 68 cycles after the cycle in which the release is on ``dn_valid``.
A fill that arrives after a release is held until ``up_ack``.
During the scan the Req channel loads no lookups (64 cycles), Req replays are not staged, and the RwD channel goes on.

Syndrome events
~~~~~~~~~~~~~~~

``st_ecc_error[c]`` is high for one cycle for each cycle in which copy ``c`` shows at least one valid way with a nonzero syndrome.
Several bad ways in one read give one pulse.
The copies are read by:

* a lookup of channel ``c``, which reads its own copy,
* a fill, which reads the set in both copies, each copy counting on its own bit,
* the release scan, which reads the Req copy and counts on bit 0.

A way is valid here if its valid bit was set when it was read and no earlier read had already found it bad.
A bad way seen by a lookup is cleared for every later reader, so one bad way gives one pulse, even when a fill reads the set in the next cycle.
The top's ``ECC_COUNT`` register counts these pulses.

Cache SRAMs
~~~~~~~~~~~

The four macros sit behind the ``atc_sram_64x256`` wrapper, whose macro instance is ``u_macro``.
The SRAM address is the set (host address bits 35:30).
A bench reaches them only through the fault package, which matches a part of the macro's instance path.

=================  ==========  ===================================================
Instance           Copy        Contents of a 256-bit word
=================  ==========  ===================================================
``u_req_a``        Req         way 0 in bits 127:0, way 1 in bits 255:128
``u_req_b``        Req         way 2 in bits 127:0, way 3 in bits 255:128
``u_rwd_a``        RwD         way 0 in bits 127:0, way 1 in bits 255:128
``u_rwd_b``        RwD         way 2 in bits 127:0, way 3 in bits 255:128
=================  ==========  ===================================================

Table partition (``atc_table``)
-------------------------------

==================  =====  ======  =================================================
Port                Dir    Width   Description
==================  =====  ======  =================================================
core_clk            in     1       core clock
rst_n               in     1       synchronous active-low reset from the top's reset pipe
test_mode           in     1       test mode, not read inside the table
scan_en             in     1       scan shift enable
scan_in             in     4       scan chain inputs
scan_out            out    4       scan chain outputs, tied low in the RTL
s<s>_up_valid       in     1       walk request of slice ``s`` (0 to 3)
s<s>_up_key         in     31      granule
s<s>_up_entry       in     5       miss entry, echoed in the fill
s<s>_up_ack         in     1       release applied by slice ``s``
s<s>_dn_valid       out    1       fill or release to slice ``s``
s<s>_dn_kind        out    1       0 fill, 1 release
s<s>_dn_entry       out    5       echoed miss entry, 0 in a release
s<s>_dn_data        out    128     entry with fresh check bits, or the release interval
s<s>_dn_status      out    2       0 found, 2 unmapped, 3 uncorrected, 0 in a release
fw_valid            in     1       firmware command
fw_ready            out    1       the command is taken in this cycle
fw_op               in     3       command (table below)
fw_host             in     2       host, which is also the head and slice number
fw_index            in     9       entry, group or level-1 slot
fw_data             in     128     command data
fw_done             out    1       one-cycle pulse: the command has taken effect
fw_error            out    1       with ``fw_done``: the command was refused
fw_rdata            out    128     with ``fw_done`` of a read: read data
fw_hold             out    4       walk-hold bit of each host
fw_release_busy     out    1       a release is in progress
fw_release_done     out    1       one-cycle pulse: the release is complete
==================  =====  ======  =================================================

While ``s<s>_dn_valid`` is low, the other ``s<s>_dn_*`` outputs hold the last message.
After a reset ``dn_kind``, ``dn_entry`` and ``dn_status`` are zero, while ``dn_data`` and ``fw_rdata`` are not reset and are undefined until the first message or read.

Walks
~~~~~

Each slice has a walk queue of four requests in the table.
A push into a full queue is dropped, which can only happen if a slice breaks the credit rule.
A reset empties the queues.
Each cycle one walk is granted, round-robin starting from the slice after the last one granted, among queues that are not empty and whose host is not held.
No walk is granted in a command slot or while a release is busy.
A held host's walks wait in its queue while the others pass.

Without contention a walk takes 11 cycles, from ``s<s>_up_valid`` high in cycle ``t`` to ``s<s>_dn_valid`` high in cycle ``t + 11``.
The table answers one walk a cycle when every slice keeps its queue busy.

A walk of host ``h`` for granule ``k``:

1. selects the highest level-1 slot ``l`` whose key is valid and at or below ``k``, and with none the walk is unmapped,
2. reads index word ``8h + l`` and selects the highest group slot ``g`` of the eight whose key is at or below ``k``,
   and the walk is uncorrected if any of the eight keys has wrong parity, and otherwise unmapped if none qualifies,
3. reads row ``64h + 8l + g`` of all eight banks, corrects single errors, and returns the entry with ``present`` set and ``first <= k <= last``.

An entry with a double error never matches.
When several entries match, the lowest bank wins.
With no match the walk is uncorrected if an entry of the row had a double error, and unmapped otherwise.
A syndrome with bit 7 set and bits 6:0 above 119 counts as a double error.
A found fill carries the corrected entry with fresh check bits and bits 127:120 zero.
An unmapped or uncorrected fill carries ``dn_data`` all zero.

Both levels choose by slot index, not by comparing keys with each other, so firmware must write each host's level-1 keys and group keys in ascending order of slot.
When two slots hold the same key the higher slot is taken.
An unused group key is 0x7FFFFFFF with its parity bit, so granule 0x7FFFFFFF selects the highest unused group of its word and reads as unmapped unless all eight groups of that word are in use.

Entry ``i`` of host ``h`` is in bank ``i mod 8``, row ``64h + i / 8``.
Group ``g`` (extents ``8g`` to ``8g + 7``) has its key in index word ``8h + g / 8``, bits ``32 (g mod 8) + 31 : 32 (g mod 8)``.
Index words 0 to 31 are used and words 32 to 63 are not.
Level-1 key ``l`` of a host is the first granule of its extent ``64 l``.
An unused entry has ``present`` clear.

=====================  =====================  =============================================
Instance               Macro                  Contents
=====================  =====================  =============================================
``g_bank[b].u_sram``   ``fakeram_256x128``    bank ``b`` (0 to 7), address = row
``u_index``            ``fakeram7_64x256``    index words, address = word
=====================  =====================  =============================================

Firmware commands
~~~~~~~~~~~~~~~~~

The table holds one command at a time.
``fw_ready`` is ``rst_n`` AND the command unit being idle, a short combinational path from ``rst_n``.
``fw_op``, ``fw_host``, ``fw_index`` and ``fw_data`` are sampled in the cycle in which ``fw_valid`` and ``fw_ready`` are both high, and may change afterwards.
The sender waits for ``fw_done`` before the next ``fw_valid``.

=====  ================  ===================================================================
op     Name              Effect
=====  ================  ===================================================================
0      write entry       entry ``fw_index`` (0 to 511) of host ``fw_host`` gets ``fw_data[111:0]``,
                         and the table computes the check bits and zeroes bits 127:120
1      write index key   key of group ``fw_index[5:0]`` of the host gets ``fw_data[30:0]``,
                         and the table sets bit 31 to the XOR of bits 30:0 (read-modify-write)
2      write level-1     level-1 key ``fw_index[2:0]`` gets ``fw_data[30:0]`` and its valid bit ``fw_data[31]``
3      set hold          walk-hold bit of the host gets ``fw_data[0]``
4      release           release the media interval in ``fw_data[49:0]``, as on the down channel,
                         with the first granule ``fw_data[24:0]`` at most the last ``fw_data[49:25]``
5      read entry        ``fw_rdata`` gets the stored 128 bits of the entry, uncorrected
6      read index key    ``fw_rdata[31:0]`` gets the stored 32-bit key of the group, bits 127:32 zero
7      (none)            refused
=====  ================  ===================================================================

A command slot is a cycle in which no walk is granted.
With the command taken in cycle ``A``, ``fw_done`` is high in the cycle given below.

=====================================  ======  ==============
Command                                Slots   ``fw_done``
=====================================  ======  ==============
write entry                            1       ``A + 7``
write index key                        2       ``A + 6``
write level-1                          0       ``A + 2``
set hold, ``fw_data[0]`` = 0           0       ``A + 2``
set hold, ``fw_data[0]`` = 1           0       ``A + 3`` or later
release                                0       ``A + 2``
read entry                             1       ``A + 8``
read index key                         1       ``A + 6``
op 7                                   0       ``A + 2``, refused
=====================================  ======  ==============

Setting a hold completes only once no walk of that host is past the walk queue, so firmware can edit the host's list as soon as ``fw_done`` arrives.
The hold bit is visible on ``fw_hold`` from ``A + 2``.
While a host's hold bit is set its walks wait in the queue.
A reset clears every hold bit.

A release is taken with ``fw_done`` at ``A + 2``, and ``fw_release_busy`` is already high in that cycle.
The table grants no new walk, waits until every walk past the queue has sent its fill, and then sends the release to all four slices in one cycle.
The release message has ``dn_kind`` 1, ``dn_entry`` 0, ``dn_status`` 0, the interval in ``dn_data[49:0]`` and zero in ``dn_data[127:50]``.
Once all four ``up_ack`` have arrived, ``fw_release_done`` pulses in the next cycle and ``fw_release_busy`` is low from that cycle.
A release completes even while a held host's walks wait in its queue.
A release while ``fw_release_busy`` is high is refused.
The top's register block refuses such a release first, so the table's own refusal cannot be seen from the top.

Top (``atc_top``)
-----------------

===========================  ======  ======  ===========================================
Port                         Dir     Width   Description
===========================  ======  ======  ===========================================
core_clk                     in      1       core clock, 909 ps
core_rst_n                   in      1       core reset, asynchronous, active low
reg_rst_n                    in      1       register reset, asynchronous, active low
reg_clk_phase                out     1       high in the core cycle that ends on a ``reg_clk`` edge
test_mode                    in      1       test mode
scan_en                      in      1       scan shift enable
scan_in                      in      24      chains: slice ``s`` on bits ``4s+3:4s``, table on 19:16, top on 23:20
scan_out                     out     24      the same chains, with the top's bits 23:20 tied low in the RTL
h<h>_req_valid               in      1       head ``h`` (0 to 3) Req header valid
h<h>_req_ready               out     1       Req ready (valid/ready handshake)
h<h>_req_addr                in      52      host address
h<h>_req_tag                 in      16      tag
h<h>_req_opcode              in      4       opcode
h<h>_rwd_*                   in/out          the same five for RwD
m<h>_req_valid               out     1       translated Req header of head ``h``
m<h>_req_addr                out     46      media address
m<h>_req_tag                 out     16      tag
m<h>_req_opcode              out     4       opcode
m<h>_req_status              out     2       status code
m<h>_rwd_*                   out             the same five for RwD
axil_awvalid, axil_awready   in/out  1       write address handshake
axil_awaddr                  in      16      write address
axil_wvalid, axil_wready     in/out  1       write data handshake
axil_wdata                   in      32      write data
axil_wstrb                   in      4       byte strobes, ignored: every write is a full word
axil_bvalid, axil_bready     out/in  1       write response handshake
axil_bresp                   out     2       0 OKAY, 2 SLVERR
axil_arvalid, axil_arready   in/out  1       read address handshake
axil_araddr                  in      16      read address
axil_rvalid, axil_rready     out/in  1       read data handshake
axil_rdata                   out     32      read data
axil_rresp                   out     2       0 OKAY, 2 SLVERR
irq                          out     1       release-done interrupt, level, on ``reg_clk``
===========================  ======  ======  ===========================================

Head ports use a plain valid/ready handshake: a header is taken in a cycle in which valid and ready are both high.
The top keeps no state for a header that has not been taken, so the sender may lower valid without a handshake.
This is needed at the start of a core reset, when ready falls under a waiting header.
Media ports have no ready.
The AXI4-Lite ports are timed on ``reg_clk``.
The outside master runs on ``core_clk`` and changes or samples them only at the end of a core cycle in which ``reg_clk_phase`` is high.

Header path
~~~~~~~~~~~

Each head channel has a ready register and an input register at the head's edge.
The ready register copies the slice's ``hd_*_ready`` permit, and the input register takes a header in every cycle in which ``valid`` and ``ready`` are both high.
The slice therefore sees each header two cycles after the permit that allowed it.
On the way east each slice channel passes two stations and an output register.

=====  =========================  ==========
Cycle  Register                   Level
=====  =========================  ==========
1      input register             top
2      slice input register       slice
3      SRAM read                  slice
4      match register             slice
5      slice output register      slice
6      station 0                  top
7      station 1                  top
8      output register            top
=====  =========================  ==========

A hit taken at a head port in cycle ``t`` leaves on the media port with ``m<h>_*_valid`` high in cycle ``t + 8``,
provided that no fill, replay, release scan or send-back takes its cycles at the slice.
While ``m<h>_*_valid`` is low, the other media outputs hold the values of the last header, or zero after a core reset.

The walk channels pass one top station in each direction, so ``up_*``, ``up_ack`` and ``dn_*`` each arrive one cycle after they leave.
The slices' ``st_*`` pulses pass one station before they are counted.

Clocks
~~~~~~

``reg_clk`` is ``core_clk`` through a clock gate whose enable is a single ``core_clk`` flop.
That flop toggles every cycle and is also the ``reg_clk_phase`` output, so the phase output and the gate never disagree.
``reg_clk`` rises on every second ``core_clk`` edge, at the end of each cycle in which ``reg_clk_phase`` is high.
In shift mode ``scan_en`` opens the gate on every edge.

The phase flop is forced high while the register reset is asserted, and a core reset never touches it.
During a register reset ``reg_clk`` therefore runs at the core rate and ``reg_clk_phase`` is high in every cycle, so the register block's flops take their synchronous reset.

Every path between ``core_clk`` and ``reg_clk`` registers is timed in one core cycle, and none needs a multicycle path.
A ``reg_clk`` register that a core register reads is sampled by the core side only in a cycle with ``reg_clk_phase`` high, so each register-domain pulse (two core cycles long) acts exactly once.
When a register reset begins, one ``reg_clk`` cycle can be a single core cycle long.
Every ``reg_clk`` register takes its reset at the end of that cycle, so no register-domain path needs to meet the shorter period.

Resets
~~~~~~

Both reset inputs are synchronized on ``core_clk`` by two flops.
A reset input must stay asserted for at least two core cycles, because a shorter pulse can fall between two samples and be missed.
In ``test_mode`` the synchronizers' outputs are held inactive.

The core reset is then stretched to at least 32 cycles and passes two more pipeline registers.
The last of them drives ``rst_n`` of all four slices and the table, and resets the top's own core-side registers, so every level leaves reset in the same cycle.
The head ready registers take their reset from the stage before the last.
A head ``ready`` is therefore low in every cycle in which the partitions are in reset, and a header taken at a head port is never dropped by a reset that has already reached the ports.
A header taken while ``ready`` is still high, up to four cycles after the edge that samples the reset input, may be lost with the others in flight.

The register reset passes two pipeline registers after its synchronizer.
The AXI4-Lite ready outputs are already held low by the synchronizer's output, because a register clock edge can follow the start of the reset by a single core cycle.

The timing below is counted in core cycles from the first ``core_clk`` edge that samples the new level of the reset input.
That edge comes at most one core cycle after the input changes, so the AXI4-Lite ready outputs are low at most four core cycles after ``reg_rst_n`` falls.

=========================================================  ===========
Event                                                      Core cycles
=========================================================  ===========
core reset reaches the partitions and top after assertion  4
head ``ready`` outputs low after assertion                 4
core reset leaves the partitions and top after release     35
head ``ready`` outputs high again after release            37
shortest core reset at the partitions                      32
register block enters reset after assertion                3
AXI4-Lite ready outputs low after assertion                2 or 3
register block leaves reset after release                  3
``reg_clk_phase`` first low after release, then toggles    3
AXI4-Lite ready outputs rise after release                 5
=========================================================  ===========

A core reset alone has these effects:

* the slices, the table and the top's stations and command state are reset, and the head ``ready`` outputs are low,
* an access to a register marked core completes with SLVERR and no effect, and the other registers stay accessible,
* ``IRQ_STATUS``, ``RDATA`` and ``cmd_error`` are cleared, so ``irq`` falls,
* ``STATUS`` reads zero in bits 7:0 and one in bit 8,
* ``reg_clk``, ``reg_clk_phase``, ``CONTROL`` and the staging registers are not affected.

A register reset alone has these effects:

* the AXI4-Lite slave, ``CONTROL``, the staging registers and ``irq`` are cleared, and the ready outputs stay low until it ends,
* translation goes on, and a COMMAND write that has taken effect still goes to the table and completes there, even if the reset removes its response,
* ``IRQ_STATUS``, ``RDATA``, the counters and the busy and error bits are kept, so a release written before the reset still sets ``IRQ_STATUS`` when it completes,
* a release command while that release is busy is refused with SLVERR, so its completion is never reported as that of a later release.

A core reset abandons the command in progress, including one whose COMMAND write completed with OKAY just before the reset.

Register access
~~~~~~~~~~~~~~~

The slave holds one write and one read at a time.
The write address and write data may arrive in either order or together.
The write takes effect one register cycle after both have been taken and the previous response has completed, and ``axil_bvalid`` rises in the same cycle.
A write to a core register (``IRQ_STATUS`` or ``COMMAND``) reaches the core domain at the following register clock edge, so ``irq`` follows an ``IRQ_STATUS`` write one register cycle later than a ``CONTROL`` write.
The read is sampled one register cycle after its address has been taken and the previous read response has completed.
A read whose address is taken in or after the cycle of a write's response handshake returns the value after that write, for core registers as well.
A read whose address is taken earlier may return the value before or after the write.
Every access to an address not in the register map, including one that is not a multiple of four, responds SLVERR, and a read of it returns zero.
A write to a read-only register and a read of ``COMMAND`` complete with OKAY and have no effect, except for core registers during a core reset.
A read of ``COMMAND`` returns zero.
``irq`` is a register on ``reg_clk`` that takes ``CONTROL.irq_enable`` AND ``IRQ_STATUS.release_done`` one register cycle later.
It is a level that stays high until firmware clears ``IRQ_STATUS`` or ``CONTROL``, or a reset clears them.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide at word addresses; a bit not listed reads zero and ignores writes.
Registers marked core live in the core domain.
During a core reset an access to them completes with SLVERR and has no effect, and a read of them returns zero, while the others stay accessible.
An address not listed reads zero and responds SLVERR.

=======  ===========  ======  ====  ==============================================================
Offset   Name         Access  Dom.  Fields
=======  ===========  ======  ====  ==============================================================
0x000    ID           RO      reg   0x41544331
0x004    CONTROL      RW      reg   [0] irq_enable
0x008    STATUS       RO      reg   [0] cmd_busy, [1] release_busy, [2] release_done (the sticky
                                    ``IRQ_STATUS`` bit), [3] cmd_error, [7:4] hold, [8] core_in_reset.
                                    Bits 7:0 read zero in a core reset
0x00C    IRQ_STATUS   W1C     core  [0] release_done, set when a release completes
0x010    STAGE0       RW      reg   staging data bits 31:0 of the next command
0x014    STAGE1       RW      reg   staging bits 63:32
0x018    STAGE2       RW      reg   staging bits 95:64
0x01C    STAGE3       RW      reg   staging bits 127:96
0x020    COMMAND      WO      core  [2:0] op, [5:4] host, [24:16] index; a write starts the table command
                                    with the staging registers as ``fw_data``
0x030    RDATA0       RO      core  read data bits 31:0 of the last read command
0x034    RDATA1       RO      core  bits 63:32
0x038    RDATA2       RO      core  bits 95:64
0x03C    RDATA3       RO      core  bits 127:96
0x040    ECC_COUNT0   RO      core  syndrome errors seen by slice 0, 16 bits, saturating;
0x044    ECC_COUNT1   RO      core  slice 1, and so on to 0x04C
0x050    WDIS_COUNT0  RO      core  writes translated from a write-disabled extent by slice 0, 16 bits, saturating;
                                    0x054 to 0x05C for slices 1 to 3
=======  ===========  ======  ====  ==============================================================

A COMMAND write while ``cmd_busy`` is set, or a release command while ``release_busy`` is set, completes with SLVERR and has no effect.
``cmd_error`` is set when the table refuses a command and cleared by the next accepted COMMAND write.

Command path
~~~~~~~~~~~~

An accepted COMMAND write raises ``fw_valid`` at the register clock edge after the one at which the write takes effect, with ``fw_op``, ``fw_host`` and ``fw_index`` from the written word.
``fw_data`` is copied from the staging registers at that edge and held in the core domain.
Firmware may rewrite the staging registers as soon as the COMMAND write's response has arrived, and a register reset does not change a command in progress.
``fw_valid`` stays high until the table raises ``fw_ready``, so each accepted COMMAND write gives exactly one transfer.

* ``cmd_busy`` is set from the accepted COMMAND write until ``fw_done``.
* ``cmd_error`` takes ``fw_error`` at ``fw_done``.
* ``RDATA0`` to ``RDATA3`` take ``fw_rdata`` at the ``fw_done`` of a read command (op 5 or 6) that the table did not refuse. Every other command leaves them unchanged.
* ``release_busy`` is high from an accepted release command until ``fw_release_done`` or until the table refuses that command, and whenever ``fw_release_busy`` is high.
* ``IRQ_STATUS.release_done`` is set by ``fw_release_done``. When a completion and a write of one to the bit fall in the same cycle, the bit stays set.
* Each ``ECC_COUNT`` adds both bits of its slice's ``st_ecc_error`` in every cycle, and each ``WDIS_COUNT`` adds ``st_wd_write``. Both stop at 0xFFFF and clear only on a core reset.

Ordering and collisions
-----------------------

This section gives the outcome wherever two requests can meet on one granule,
one cache set or one table resource. Where it says the order is free, a bench
must accept either order.

Headers of one head
~~~~~~~~~~~~~~~~~~~

- Headers of one channel to one 2 MB granule leave that channel's media port
  in the order in which they were accepted, whatever mix of hits, misses,
  replays and send-backs they take.
- Headers of one channel to different granules are not ordered. A hit may
  leave before an older miss.
- The Req and RwD channels are not ordered against each other, even to one
  granule and one address.
- Headers of different heads are not ordered.
- Every header leaves either as a hit or with the answer of a walk that was
  made after the header was accepted. The answer of an older walk is never
  reused.

Inside the slice this order rests on these rules:

- One miss entry serves one granule. At most one header a cycle, over both
  channels, parks in an entry or opens one. When both channels need to, they
  take turns, and the other header is sent back. Misses on both channels to
  one granule in one cycle therefore open one entry and start one walk, and
  the header that was sent back parks in that entry when it returns.
- A channel whose header was sent back for want of an entry or slot is owed
  the next one. It has the turn until it parks or opens, and until then the
  other channel may not open the last free entry. When both channels are
  owed, the one owed first goes first.
- An entry opened or parked into at the decide stage is seen by the next
  header of either channel in the next cycle.
- An entry takes at most four headers in its life. Slots are used in
  acceptance order and are not reused until the entry closes, even after
  their headers have left.
- Until its fill is written, every header whose granule matches the entry
  parks there, even if it hits. Once the fill is written, a new header parks
  only if its own channel still has parked or replaying headers in the entry.
  Otherwise it is looked up. If it misses, it parks and the entry walks again
  at once.
- Replays are not matched against their own entry. A replay leaves only when
  no older header of its own channel is still in the entry, and otherwise it
  parks again without a walk. A replay that misses goes back to its slot and
  the entry walks again. A header that parked before the entry's walk was
  issued, and whose replay is staged after an unmapped or uncorrected fill,
  leaves with the status of that fill, even if the entry has walked again
  since. A header that parked after the walk was issued never leaves with
  that walk's failed status, because its replay makes the entry walk again.
- A header that finds no free entry or no free slot rewinds its channel's
  input queue. It and every later header of that channel, whatever their
  granule, are read again from the queue in acceptance order. Hits on a
  channel therefore stall only while entries or slots are exhausted.
- The entry stays outstanding until its last replay has passed the decide
  stage.

Hit and fill in one set
~~~~~~~~~~~~~~~~~~~~~~~

- A found fill reads the set from all four macros in one cycle and writes the
  victim's macro in both copies two cycles later, and no lookup reads the SRAM
  in either of those cycles. A lookup that reads in the cycle between sees the
  set as before the fill, except that the ways the fill clears or overwrites
  read as invalid to it. A header therefore never sees a half-written set.
- The fill writes nothing when a valid way whose syndrome is zero in both
  copies already covers the missed granule.
- Otherwise the fill clears every other valid way of the set whose host range
  overlaps the new extent (a merged extent replaces the pieces it covers), and
  every valid way with a nonzero syndrome in either copy.
- The victim order is free. The only rule is that the next fill in a set after
  a syndrome failure there does not use the failed way (the lowest one if a
  read shows several), even though it is now invalid. The RTL takes the first
  invalid way of three starting at the set's pointer, else the pointer's way.
  A fill moves the pointer past its victim, and a syndrome failure in way
  ``w`` moves it to ``w + 1``.
- The fill chooses its victim in its decide cycle, with every clear still
  pending from an earlier lookup taken into account, so a way that a lookup
  found bad in any read before the fill's own is not chosen.
- A way with a nonzero syndrome never hits, and its valid bit is cleared for
  both channels at the end of the cycle in which it was seen.
- Fills to one slice are applied in the order the table sent them. Parked
  headers replay ahead of new headers once their fill is written.

Fill and release
~~~~~~~~~~~~~~~~

- When a release is written the table stops starting walks. Every walk already
  past the walk queue delivers its fill before the release on each down
  channel, and walks requested meanwhile wait in the queues.
- A slice writes every fill that arrived before the release, then scans, then
  pulses ``up_ack``. No fill reaches a slice between a release and the
  completion of that release.
- A header accepted at a head port after ``fw_release_done`` is never
  translated through the released interval. A header accepted before it may
  be translated through the interval or may miss, and either outcome is
  correct.
- Translation goes on during the scan. The scan reads the Req copy only, so
  Req lookups wait for it and RwD lookups go on, each reading its own set.
- A Req replay that was staged before the scan began holds the replay stage
  until the scan ends, so RwD replays of that slice wait too.

Firmware edit and walk
~~~~~~~~~~~~~~~~~~~~~~

- Firmware makes an edit of several writes to a host's list only while that
  host's walk-hold bit is set. Moving or removing extents, rewriting keys and
  the rebuild after a core reset are such edits. Set hold completes only once no walk of that
  host is past the walk queue, so no walk reads a half-edited list. Walks of
  other hosts go on.
- A single write to a host that is not held is allowed, such as a new extent
  in an unused slot or one level-1 key. Table writes and reads take cycles
  from walks, and the order between such a write and walks in flight is free.
  A walk that reads an entry in the cycle of its write sees either the old or
  the new entry, and every header accepted after the write's ``fw_done`` that
  misses is answered from the new table.
- Removing an extent from a list does not clear cached copies. Only the
  release does, so firmware must remove the extent from every host's list
  before it writes the release.
- A release while ``fw_release_busy`` is high is refused, and its COMMAND write
  completes with SLVERR. The completion of the release that is busy is never
  reported as the completion of the refused one.

Resets alone
~~~~~~~~~~~~

The Resets section above gives the timing and the effect on registers. For
requests that meet a reset:

- Core reset: headers accepted before the reset and not yet sent may be lost,
  and every header accepted after it is translated. With no valid level-1 key
  every walk answers unmapped, so a granule that was mapped before the reset
  stays unmapped until firmware has rebuilt the table, even though the SRAM
  still holds the old entries. A busy release is abandoned and never reports
  completion.
- Register reset: translation, walks and a busy release go on. The walk-hold
  bits and ``fw_release_busy`` are core-domain state and survive, so a list
  edit under hold stays protected until firmware clears the hold.
