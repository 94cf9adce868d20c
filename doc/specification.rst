Kimolos-ATC specification
=========================

Kimolos-ATC translates the request headers of a four-headed CXL dynamic-capacity
memory device from host addresses to media addresses. Each head's link layer
sends headers (52-bit host address, tag, opcode) on two valid/ready channels,
Req and RwD. The block looks up both headers every cycle in an extent cache,
adds the offset into the extent to the extent's media base, and sends the
translated header, or an access-violation code, to the media controller. Write
data does not pass through the block. The kit is ASAP7, the core clock runs at
1.1 GHz (909 ps), and the flow is OpenROAD-flow-scripts.

Units
-----

==========================  ======  =======================================================
Unit                        Count   Contents
==========================  ======  =======================================================
slice (``atc_slice``)       4       extent cache of one head, lookup pipelines of both
                                    channels, miss entries, walk requests, release scan
table (``atc_table``)       1       every host's extent list, walk pipeline, firmware
                                    commands, walk-hold, release sequencer
top (``atc_top``)           1       edge registers and pipeline stations, walk stations,
                                    AXI4-Lite register block, clock and reset logic, scan
==========================  ======  =======================================================

Slice ``s`` serves head ``s`` and is placed as ``u_slice<s>``, and the table as
``u_table``. The estimated sizes are 23,000 cells for a slice, 19,000 for the
table and 12,000 for the top's own logic, 54,000 unique cells in all.

The number of miss entries (``MISS_ENTRIES``, allowed 8 to 32) moves the slice
size most and has no effect on hit throughput. It is set to 8 after trial
synthesis of the slice in the flow, which gave these cell counts against the
23,000 estimate:

================  ==========
``MISS_ENTRIES``  Cells
================  ==========
8                 32,318
16                40,667
32                55,160
================  ==========

Eight entries come nearest to the estimate. Every figure below that depends on
the entry count uses 8.

The slice stays 46% over the estimate at 8 entries: the frozen RTL
synthesizes to 33,571 cells (31,292 without buffers and ties). Its 5,216
flops take 16% of the count, 1,871 of them in the miss entries, about 990 in
each channel's pipeline and in the fill, and 384 in the way state. Most of
the rest is the per-way checking behind the SRAM read: 3,185 XOR2 cells form
the SEC-DED syndromes and encoders of eight ways, and the AO21, NOR and AND
cells form the range compares, the one-hot way select and the miss-entry key
compares. The table synthesizes to 22,645 cells and the top to 11,251, so
the die holds 4 x 33,571 + 22,645 + 11,251 = 168,180 cells from synthesis,
and about 157,000 placed cells in the routed top run P14 with repair and
hold buffers, against the planned 123,000.

Translation
-----------

An extent maps a run of 2 MB host granules to media. A cache way and a table
entry share one 128-bit format: first and last granule (host address bits
51:21), media base (media address bits 45:21), read, write and write-disable
rights, a 12-bit extent ID, and eight SEC-DED check bits over bits 111:0. The
Interface document gives the bit positions, the code and the status codes.

A Req header is a read and an RwD header is a write. A header that hits a way
with the right leaves with status ok and its media address. One without the
right leaves with status violation and address zero. A header whose granule
no extent of its host covers leaves with status unmapped, and one whose table
entry could not be corrected leaves with status uncorrected. In the base
design a write that hits a write-disabled extent is translated as usual and
reported on ``st_wd_write``, which the register block counts.

Lookup pipeline
---------------

Each channel reads its own copy of the cache, so the two channels of a head
never contend. The cache has 64 sets indexed by host address bits 35:30 (the
1 GB region) and four ways. Each copy is two ``fakeram7_64x256`` macros, A with
ways 0 and 1 and B with ways 2 and 3. The valid bits (64 x 4) and the
replacement state are flops shared by both copies, because the copies are
always written together.

A hit takes exactly eight core cycles from a top input to a top output.

=====  ==========================  =====  ==============================================
Cycle  Register                    Level  Work in the cycle before the register
=====  ==========================  =====  ==============================================
1      input register              top    head port to the north or south strip
2      slice input register        slice  input queue or replay select
3      SRAM read                   slice  set index and chip enable to both macros
4      match register              slice  four range compares, syndrome, way select,
                                          miss-entry and cross-channel key compares
5      slice output register       slice  media base plus offset, rights check
6      station 0                   top    wire toward the east edge
7      station 1                   top    wire toward the east edge
8      output register             top    east edge to the media port
=====  ==========================  =====  ==============================================

There is no spare cycle, so each station's wire must stay under about 150 um.

Misses, fills and replays
-------------------------

A header that misses parks in one of the eight miss entries, which holds the
2 MB granule key, the walk state and up to four parked headers from either
channel in acceptance order. The entry sends a walk request to the table (at
most four walks outstanding a slice) and waits for the fill. A found fill
takes four engine cycles. It reads the set from all four macros, registers
its decision, and then writes the victim's way into both copies by
read-modify-write of that macro, so the lookups of both channels lose two
cycles. An unmapped or uncorrected
fill takes one cycle and no SRAM access. Parked headers then replay into the
input register ahead of new headers, and they are looked up again.

Each channel has an input queue of eight headers, and its ``ready`` is a
registered permit that depends only on the room in that queue for every
header that can still arrive. A header keeps its place in the queue until it
leaves the decide stage. A header that cannot park rewinds its channel's
queue, so that it and every later header of the channel are read again in
acceptance order. One header a cycle, over both channels, may park or open an
entry, and the channels take turns when both need to in one cycle. A channel
whose header was sent back for want of an entry or slot is owed the next one.
It has the turn until it parks or opens, and until then the other channel may
not open the last free entry. When both channels are owed, the one owed first
goes first. Nothing stalls after the SRAM read, and hit throughput does not
depend on the number of miss entries.

The rules that keep one channel's headers to one granule in order, and the
outcomes of every collision, are given in the Ordering and collisions section
of the Interface document. The protocol models decided two of them (a replay
leaves only after the older headers of its channel in the entry, and a header
that cannot park goes back ahead of every later header of its channel). The
Protocol models document gives the counterexamples.

Syndromes and stuck cells
~~~~~~~~~~~~~~~~~~~~~~~~~

A way with a nonzero syndrome never hits. Its shared valid bit is cleared and
the error is counted on ``st_ecc_error``, so the lookup misses and the walk
refetches the extent. A fill writes nothing only when a valid way with a zero
syndrome in both copies already covers the missed granule. After a syndrome
failure in a set, the next fill in that set uses another way, so a stuck cell
cannot make a header miss for ever. The victim order is otherwise free. The fill
chooses its victim a cycle after its read, with the clears of earlier lookups
taken into account.

Releases
~~~~~~~~

Fills and releases come from the table on one in-order channel. A release
carries a media interval. The slice applies every fill that arrived before
it, reads all 64 sets of one copy, clears each valid way whose media range
overlaps the interval or whose syndrome is nonzero, and then pulses its own
``up_ack`` wire. The acknowledgement takes no credit and no queue slot. The
scan reads the Req copy and takes 64 of the Req channel's lookup cycles, while
the RwD channel goes on. With no fill queued, ``up_ack`` follows the release by
68 cycles.

Table partition
---------------

Each host (head) has a sorted list of up to 512 non-overlapping extents. Extent
``i`` of host ``h`` lies in bank ``i mod 8`` at row ``64h + i/8`` of eight
``fakeram_256x128`` banks, so one row read returns eight neighbouring extents.
A ``fakeram7_64x256`` index holds, for each host, eight words of eight 32-bit
keys (the first granule of each group of eight extents, with parity). Flops
hold eight level-1 keys a host, each with a valid bit.

A walk compares the level-1 keys, reads one index word and compares its eight
keys, reads one bank row, corrects single errors in the eight entries and
range-matches them. The walk pipeline takes one walk a cycle from the four
slices in round-robin order and answers found, unmapped or uncorrected, 11
cycles after the request reaches the table when there is no contention.

Firmware writes entries through four 32-bit staging registers and a command,
so an entry changes in one cycle. Each host has a walk-hold bit, and firmware
sets it for every edit of a host's list that takes several writes. To release
an extent, firmware removes it from every host's list and then writes the
release. The table stops starting walks, lets each walk in flight deliver its
fill, broadcasts the release to the four slices, waits for all four
acknowledgements and reports completion. No header accepted after completion
is translated through the released interval.

Memories
--------

================  ======  ================  ==========  ==============  =====================
Macro             Count   Size (um)         Area (um2)  Power (mW)      Use
================  ======  ================  ==========  ==============  =====================
fakeram7_64x256   16      33.25 x 46.80     1,556.1     3 each          cache, 4 per slice
fakeram7_64x256   1       33.25 x 46.80     1,556.1     3               table index
fakeram_256x128   8       16.72 x 84.00     1,404.5     5 each          table banks
================  ======  ================  ==========  ==============  =====================

A slice has 6,224 um2 of macros and the table 12,792 um2. The power figures
are the specification's counting rule for static IR drop. The macro views are
typical-only models, so every timing figure that rests on them is an estimate.

Clocks and modes
----------------

=============  ========  =====================================================
Clock          Period    Source
=============  ========  =====================================================
``core_clk``   909 ps    port, for both partitions and the top
``reg_clk``    1818 ps   ``core_clk`` through a clock gate, generated clock
                         with edges 1, 2 and 5 of ``core_clk``
=============  ========  =====================================================

The gate's enable is one ``core_clk`` flop that toggles every cycle, so
``reg_clk`` rises on every second ``core_clk`` edge. The same flop drives the
``reg_clk_phase`` output, high in the core cycle that ends on a ``reg_clk`` edge.
The outside AXI4-Lite master runs on ``core_clk`` and uses ``reg_clk_phase`` as
its enable. The two clocks are synchronous, so no synchronizer sits between
them, and every path between them is timed in one core cycle. Only the top's
register block uses ``reg_clk``.

The block has two modes. In ``func`` the clocks run as above. In ``shift``,
``core_clk`` is the 100 MHz scan clock, ``scan_en`` opens every clock gate
and ``test_mode`` holds the reset synchronizers inactive.

Every register is a scan flop with a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. Clock gating goes through ``atc_clock_gate``,
whose enable includes the synchronous reset so that a gated register takes
its reset. Pipeline registers are gated by their valid bit and miss entries
by their write enable.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is
synchronized on ``core_clk`` by ``atc_reset_sync``. The synchronized core reset
is stretched to at least 32 cycles, longer than a walk round trip, and reaches
every partition and the top's core-side logic in the same cycle. The Resets
section of the Interface document gives the cycle counts.

A core reset alone clears the slices' valid bits, miss entries and walk state,
the table's walk, release and hold state and its level-1 key valid bits, and
the register block's core-side command state. SRAM contents are kept but are
unreachable, so every walk answers unmapped until firmware rebuilds the
tables. The head ``ready`` outputs are low during it, core-domain registers
answer SLVERR, and ``reg_clk`` and the register-domain registers are not
touched.

A register reset alone clears the AXI4-Lite slave, the staging registers and
``CONTROL``, and holds the AXI4-Lite ready outputs low. The divider flop is
cleared only by this reset, and the gate is held open during it, so the
register block sees edges and takes its reset. Translation goes on, a command
already handed to the table completes there, and the walk-hold bits and the
release busy state survive.

Ports
-----

The Interface document gives every port, the register map and the walk and
command protocols. The top's port groups and budgets are:

==================  =====  ==================================================  =========================
Group               Edge   Ports                                               Budget
==================  =====  ==================================================  =========================
heads 0 and 1       N      ``h<h>_req_*``, ``h<h>_rwd_*``                      450 ps in and out
heads 2 and 3       S      ``h<h>_req_*``, ``h<h>_rwd_*``                      450 ps in and out
media 0 to 3        E      ``m<h>_req_*``, ``m<h>_rwd_*``                      400 ps out
AXI4-Lite           W      ``axil_*``, ``irq``                                 800 ps each way, ``reg_clk``
clock and resets    W      ``core_clk``, ``core_rst_n``, ``reg_rst_n``,        resets asynchronous
                           ``reg_clk_phase``
test                W      ``test_mode``, ``scan_en``, ``scan_in[23:0]``,      3 ns in ``shift``
                           ``scan_out[23:0]``
==================  =====  ==================================================  =========================

Budgets count from the mean clock arrival at the registers. With 30 ps of
setup uncertainty, the die keeps 909 - 450 - 30 = 429 ps from a head pin to its
input register, 909 - 400 - 30 = 479 ps from a media output register to its
pin, and 1818 - 800 - 30 = 988 ps on each AXI4-Lite path. Every partition port
meets a top register within about 150 um, and the Partition port budgets note
splits each such path 300 ps to the top and 579 ps to the partition; ``rst_n``,
driven by a copy of the top's reset register beside the pin, gets 200 ps
outside and 679 ps inside.

Throughput
----------

A head offers at most one header a channel a cycle, so the block can take
2 x 1.1 GHz = 2.2 G lookups/s a head against the x8 link's peak of 2 G
headers/s. The spare (2.2 - 2) / 2.2 = 9.1% of the lookup slots pays for fills
and replays under full load.

A fill takes two cycles on both channels (four slots) and each parked header
one more slot for its replay, so a walk with one parked header costs about
five slots. At 2 G/s the spare is 0.2 / 2 = 0.1 slot per header, so a head
holds 2 G/s while fewer than about 2% of its headers start a walk. A release
takes 64 slots of one channel in every slice, which is small at any practical
release rate.

The top bench's workload run offers a header on every channel every cycle
with a warm cache and prints ``FIGURE lookups_per_kcycle N``, the lowest over
the four heads of headers accepted per 1,000 core cycles. It must reach
2 / 1.1 x 1000 = 1818.2. The latency run prints ``FIGURE hit_latency_cycles N``,
which must be at most 8.

Match-stage timing
------------------

The match stage is the tightest in the slice, because it starts at the SRAM
output. At the slow corner the estimate is:

======================================  ==========
Item                                    ps
======================================  ==========
clock period                            909
setup uncertainty                       -30
SRAM clock to output, 218 + 10% derate  -240
match register setup                    -25
left for logic and wire                 614
same, after the 5% late derate          585
======================================  ==========

The 218 ps comes from the typical-only fakeram model, so the figure is an
estimate. The four range compares (two 31-bit magnitude compares a way), the
syndrome-zero test of each way and the one-hot AND-OR way select must fit in
it. To keep the miss-entry key compares out of this stage, they are made a cycle
earlier from the input register's key and corrected for entries opened in
between. The 31-bit subtract and 25-bit add of the media address are in
the next stage.

Floorplan
---------

The die is a rectangle of 457.92 x 306.18 um (1.50:1), wide east-west.
Heads 0 and 1 enter on the north edge and heads 2 and 3 on the south edge,
translated headers leave east, and AXI4-Lite, scan and clocks enter west.

- Slices 0 and 1 form the north row, placed R0 with their head side against a
  thin strip of top input registers at the north edge. Slices 2 and 3 form the
  south row, placed MX so that their head side faces south.
- Every slice's media side faces east. Slices 1 and 3 reach the east strip
  directly. Slices 0 and 2 route east through the 11.88 um channel between
  the slices of their row and then along a corridor between their row and
  the middle band.
- The middle band holds, from west to east, the register block with the
  clock, reset and scan logic, the thermal-monitor keep-out, and the table,
  as near the centre of the four slices as the keep-out allows, because all
  four fill buses converge on it.

The partition outlines were fixed at RTL freeze from the synthesized cell
area and the utilization targets below: the slice is 209.52 x 82.08 um
(17,197 um2) and the table 25,154 um2. The top's floorplan script derives
the die from them. With a channel of 11.88 um, a core margin of 1.08 um and a
40 um keep-out whose centre lies at 40% of the width, the table must fit
between the keep-out and the east strip, so

- width = (20 + 11.88 + table width + 11.88 + 1.08) / 0.6, unless a slice
  row (2 x 209.52 + 2 x 11.88 + 2 x 1.08 = 444.96 um) is wider;
- height = 2 x (1.08 + strip + 82.08 + 11.88) + table height, with a strip
  of 3.24 um for the 148 input and ready flops of a head.

A table 246 um wide gave a 484.5 x 299.2 um die (1.62:1). At the frozen
area, a table 229.824 um wide and 109.62 um tall gives 457.92 x 306.18 um,
which is 1.496:1 and 140,206 um2, so the table is built to that shape
(25,193 um2, within the frozen area's goal). Its two macros of a
back-to-back pair stand 0.54 um apart, which keeps 7.10 um between halos in
each pair channel, against the 7.0 um that the banks' pin escape needs.

The keep-out is 40 x 30 um, centred 40% of the width from the west and 60%
of the height from the south, at x 163.2 to 203.2 um and y 168.7 to
198.7 um, and it holds no cells and no metal on M1 to M7. It lies inside the
middle band, west of the table, so neither partition carries it.

Macros are placed R0 or MY only, so their M4 pins on the long edge face the
logic that reads them. In each slice the four macros stand in one row of two
facing pairs, with each channel's match logic between its A and B macro. The
table's nine macros crowd its edges, so their arrangement must leave pin-side
channels wide enough for the banks' 2,048 data pins and the walk logic.

Utilization is the standard-cell area, taps included and fill and decap left
out, over the core area less the macros' area with their placement halos.
With 2 um halos a ``fakeram7_64x256`` counts as 37.25 x 50.8 = 1,892 um2 and a
``fakeram_256x128`` as 20.72 x 88 = 1,823 um2.

===========  ===========  ==========  ==============  ============  ===========  ===================
Partition    Outline      Core        Macros + halos  Left          Target       Cell area it allows
===========  ===========  ==========  ==============  ============  ===========  ===================
slice        180 x 80     14,400      7,569           6,831         54%          3,689 um2
table        200 x 106    21,200      16,479          4,721         52%          2,455 um2
===========  ===========  ==========  ==============  ============  ===========  ===================

The outlines are fixed from these targets at RTL freeze, with the cell area of
the first synthesis in place of the estimate:

===========  ==================  ==========  =================  ===========
Partition    Outline (um)        Die (um2)   Cell area (um2)    Target
===========  ==================  ==========  =================  ===========
slice        209.52 x 82.08      17,197      4,866 with scan    54%
table        229.824 x 109.62    25,193      4,082 with scan    52%
===========  ==================  ==========  =================  ===========

The table's shape follows from the top's aspect ratio, as derived above. Plain top channels are at most
12 um wide.

Partitions route M1 to M6, with supply pins on M6. The top routes M1 to M7
and crosses partitions only on M7, which runs north-south, so east-west routes
use the channels and corridors. M8 and M9 carry power.

Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps, with macro grids tying
the SRAMs' M4 supply pins to M5. The top adds M7, M8 and M9 and ties down to
the partitions' M6 pins through M7. It is fed at C4 bump points on M9, each
rail's bumps 50 um apart.

The specification's static IR-drop limit of 3% a rail is shared between the
levels, because their drops add: 1% within each partition and 2% in the top.
Counting 3 mW for each ``fakeram7_64x256`` and 5 mW for each
``fakeram_256x128``, a slice's macros draw 12 mW, the table's 43 mW and the
die's 91 mW.

Top IR-drop check
~~~~~~~~~~~~~~~~~

The top's sign-off run draws each partition's whole current at the centres of
its M6 supply pins. No grid feeds a partition that way, and on P18 it read
VDD 9.07% where the same current spread along the pins gives 2.71%. The item
stays open in sign-off, and ``make ir-top`` stands in for the top's figure.

- A copy of the routed top database gets a load cell every 2.7 um along each
  partition's M6 supply pins, the pitch of the partition's M5 straps. The
  solver must read the copy in a new session, because PSM stops on masters
  made in the same one.
- Each partition's power, as the top's sign-off power check counts it from the
  partition's own run, is shared evenly between its loads on each rail. Every
  other instance draws its own power from the sign-off run's
  ``power/instances.tsv``.
- ``analyze_power_grid`` solves VDD and VSS at the typical corner's supply,
  fed at the bump points of ``[power]`` in ``signoff/atc_top_base.toml``.

Layer resistances are those of the platform's ``setRC.tcl``, per micron of
default width for M1 to M7 and per cut for V1 to V8, as in sign-off. Neither
the kit nor the platform states M8, M9 or V9, so they take M7's 0.401 ohm a
square and V8's 6.3 ohm a cut, again as sign-off does.

The figure of a rail is its worst instance pin in the solver's voltage file,
held to the top's share of 2% (``ir_drop_pct`` in
``signoff/atc_top.limits.toml``). The check prints a line per rail and
``IR TOP PASS`` or ``IR TOP FAIL``. It fails on a missing or unparsed input,
a power table that differs from the report's total by more than 0.1%, a bump
point on no wire of its rail, an OpenROAD error and a drop over the limit.
``make ir-top-fault`` runs it on a missing database, a power table with an
unparsed value, a file that is not a database and the real database with the
table at ten times its power, and each must fail.

A partition's pins still meet at one node inside the solver, which stands for
the partition's own grid. That grid's drop is the partition's own 1%.
``make ir-total IR_TOTAL_TOP=ir-top`` adds the partitions' sign-off figures to
the top's from the last ``make ir-top`` instead of the top's sign-off report.

Scan and ECO provisions
-----------------------

Every flop is swapped to ASAP7's ``SDFH`` scan flop and stitched by location,
four chains in each partition and four for the top's own flops, 24 in all.
Slice ``s`` uses ``scan_in[4s+3:4s]``, the table bits 19:16 and the top bits
23:20. Scan ports stand in the RTL with their outputs tied low, and a shift
simulation checks every chain.

``scan_in`` and ``scan_out`` carry no function. The chip drives ``scan_in`` and
samples ``scan_out`` only in shift mode, with ``scan_en`` high, where the 3 ns
budget holds. In function mode the top's SDC therefore has a false path from
``scan_in`` and no setup check to ``scan_out``, whose last flop of each chain
is a functional register of a partition or of the top. The top bench drives
``scan_in`` at random in every test, so gate simulation shows that no function
reads it. The hold check to ``scan_out`` stays.

The slice is built for the write-disable ECO. The selected write-disable bit
already travels through the match register to the rights check, which reports
such writes. Spare cells (inverters, NAND, NOR, AOI, OAI and buffers, 1% of
the cells, in clusters of ten on one tie-low cell) are scattered through the
slice and gathered near the rights check of both channels. There are no
spare flops, because a flop with a tied clock is an unclocked endpoint. The ECO adds ``is_write and write_disable`` to the
violation condition there, keeps the slice's outline, pins and hit latency,
and leaves at least 98% of its placed instances where they are.

Verification
------------

- A Python reference model (``model/atc_model.py``) is written from this
  specification. It generates the top bench's scenarios and expected results.
- The protocol is model-checked in Murphi before its RTL is trusted (Protocol
  models document). ``make model`` runs both models outside CI.
- The self-checking top bench ``tb/atc_top_tb.sv`` is written from the
  specification by someone other than the RTL's author. It checks every
  header against the model, the order rules, the reset outcomes and the
  register map, and its workload run measures throughput and gives the
  activity for power.
- The slice and the table each have their own bench, ``tb/atc_slice_tb.sv`` and
  ``tb/atc_table_tb.sv``.
- The Design review document maps every review finding to its runs.
- Sign-off is the ``signoff`` command for each level and flat. The project's
  own scripts cover the scan shift simulation, a four-state Icarus run in
  which no control output is unknown after reset, flat timing across the
  hierarchy, the top's IR drop with the partitions' current spread along their
  pins, and the floorplan check (utilization, keep-out, pin sides, macro
  orientation, chains and routing layers).
