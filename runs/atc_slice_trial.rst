atc_slice trial placement
=========================

We took ``atc_slice`` from the RTL in the checkout through synthesis,
floorplan, power grid, scan swap and stitch, global and detailed placement
at 909 ps, with setup repair after detailed placement. Repair and the
figures below load the slow and the fast corner. The SRAMs have a
typical-only fakeram view, derated by 10% in the SDC, so every slack here is
an estimate. The clock is still ideal, so hold is not judged yet.

.. image:: atc_slice_placed.png

SRAMs are blue, scan flops orange, clock gates red, buffers green and other
logic grey. West to east the row holds the Req copy's macros A (MY) and B
(R0) and then the RwD copy's A (MY) and B (R0). Each pair's read pins face
each other across that channel's match logic, and the pinless backs of the
two pairs meet in the middle. Head ports are on the north edge above their
own channel, media ports on the east edge clear of the macro row, and the
walk, clock, reset, scan and status ports on the south edge.

Synthesis
---------

=================================================  ========  ======  ===========  =======
Netlist                                            Cells     Flops   Clock gates  SLVT
=================================================  ========  ======  ===========  =======
Plan estimate                                      23,000
First synthesis (MISS_ENTRIES 16)                  35,492    6,657   125          19.5%
S3 synthesis, stock ABC script                     35,314    6,741   126
S3 synthesis, ``ABC_AREA = 1``                     40,663    6,741   126          20.0%
S6 synthesis (MISS_ENTRIES 8)                      32,717    4,949   78           17.9%
S10 synthesis (lookup errors registered)           33,575    5,216   79           13.7%
S11 placed                                         34,945    5,216   79           8.6%
=================================================  ========  ======  ===========  =======

With 16 miss entries the slice came out 54% above the plan's estimate, and
the miss entries held 3,625 of its 6,741 flops (the channels 994 and 996,
the fill and release engine 740, the valid and replacement state 384). The
RTL then moved to the lower end of the allowed range, 8 entries, which cut
the flops to 4,949 (1,871 in the miss entries). The netlist that S11 placed
is still 46% above the estimate, with 1,871 flops in the miss entries, 985
and 987 in the channels, 987 in the fill engine and 384 in the valid and
replacement state.

Floorplan
---------

``flow/atc_slice/floorplan.py`` keeps the core 296 rows high (79.92 um) and
sizes the width from 54% utilization by the plan's formula: cells and taps
over the core less each macro with its 2 um row halo, clipped to the core.
The cell area is the synthesis with every flop counted as SDFH (4,731 um2)
plus the 3% that port buffers and repair added when S10 placed the same
netlist, 4,866 um2. The outer macros sit flush with the core edges and the
spare width goes to the two match channels.

==============  ====================================
Item            S11
==============  ====================================
Core            207.36 x 79.92 um
Die             209.52 x 82.08 um
Match channels  31.18 um between halos
Macro row       y = 19.44 um
==============  ====================================

Runs
----

===  ===============================================  ==========  =====  ========  =========  =========  ========
Run  Change                                           Core (um)   Util.  WNS (ps)  TNS (ps)   Hold (ps)  Overflow
===  ===============================================  ==========  =====  ========  =========  =========  ========
S1   ``ci-slice``, stock ABC script                   225 x 80    56.0%
S2   S1 through detailed placement                    225 x 80    55.9%  -121.6    -86,696    -9.1
S3   synthesis only, ``ABC_AREA = 1``                                    +33.3     0
S4   ``ABC_AREA = 1``, core for 6,113 um2             236 x 80    55.2%  -93.6     -73,807    -8.4       0
S5   synthesis only, ``SYNTH_HIERARCHICAL = 1``                          -35.8     -1,293
S6   RTL with 8 miss entries, core for 4,877 um2      208 x 80    53.6%  -58.2     -13,938    -9.6       0
S7   S6 with ``u_ways`` fenced mid-north (failed)     208 x 80           -377.7
S8   S6 again from an empty build folder              208 x 80    53.6%  -58.2     -13,938    -9.6
S9   RTL with lookup errors registered, S6's core     208 x 80    50.4%  -1.7      -1.7       -8.8
S10  core for 4,561 um2, RTL changed again            200 x 80    57.3%  -3.8      -10.8      -10.1
S11  core for 4,866 um2, S10's RTL                    207 x 80    53.6%  -4.0      -20.6      -8.4       0
===  ===============================================  ==========  =====  ========  =========  =========  ========

WNS and TNS are setup at the slow corner after the flow's repair, hold is at
the fast corner with ideal clocks, utilization is the floorplan check's (S1
after global placement, where ``ci-slice`` stops), and overflow is the total
of a global route of the placed database. S3 and S5 are synthesized
netlists with ideal wires, each against the stock setting on the same RTL
(-85.5 ps in S3, -6.2 ps in S5). S7's WNS is before repair.

The first try of S1 ran the flow's stock timing repair at the floorplan,
which held -79 ps for 2,680 moves in over ten minutes, since no wire exists
there yet. It was stopped, and the flow now removes the synthesis buffers at
the floorplan instead (``REMOVE_ABC_BUFFERS = 1``) and repairs after
detailed placement.

S1 and S2 ran the stock ABC script. After detailed placement and 310 s of
repair the slice stood at -121.6 ps. The worst paths start at an SRAM's read
data and run through the SEC-DED syndrome of a way, six levels of XOR2 of
about 30 ps each, so S3 tried the delay-oriented ABC script that the closing
notes suggest. On the same RTL it turned -85.5 ps into +33.3 ps at
synthesis, for 15% more cells and 7% more area, and the slice keeps it. A
second group ran from the fill engine's state (``u_fill.scan_busy``,
``queue_read``, ``fills_ahead``) into the 16 miss entries, 19 to 26 cells at
-86 ps, and went away with 8 entries. S4 placed the ``ABC_AREA = 1``
netlist at -93.6 ps, from -224.1 ps before repair. S5 kept the hierarchy in
synthesis, which was 30 ps worse than flat on the same RTL, so the flow
stays flat. S6 is the RTL with 8 miss entries on a core resized for it.

S7 tried to shorten S6's worst wire by fencing the 384 valid and pointer
flops into the north strip between the two channels. Before repair it stood
at -377.7 ps against S6's -241.6 ps, because the set decode that feeds those
flops moved away from both channels, and detailed placement then failed
(DPL-0033, five flops outside their region). The fence was dropped.

S6 missed the goal of -45 ps by 13 ps, and the cause was in the RTL (see
below). The RTL then registered each channel's lookup errors for one cycle
before they clear valid bits and move the pointer, and S9 placed it at
-1.7 ps on S6's core. The smaller netlist left S9 at 50.4%, outside the
floorplan check's 54 +/- 3%, so S10 resized the core, but the RTL had
changed again by then (240 more flops in the fill engine), and S10 came out
at 57.3%. S11 is sized for that netlist.

The CI target (``make ci-slice``, synthesis to global placement and the CI
checks) took 6 min 9 s at 6 threads in S1 and 4 min 45 s at 3 threads in
S6. With the check of the shift SDC added it took 5 min 24 s at 2 threads
from an empty build folder.

Limiting paths
--------------

In S6 the failing endpoints grouped as follows (cells counts the cells on
the worst path of the group).

========================================  ==================================  =====  =========  ========
Start                                     End                                 Cells  Endpoints  WNS (ps)
========================================  ==================================  =====  =========  ========
``u_rwd_a``/``u_rwd_b`` SRAM read data    ``u_ways.pointer[*]``               25     127        -58.2
``u_rwd_a``/``u_rwd_b`` SRAM read data    ``u_ways.valid[*]``                 24     251        -49.1
``u_rwd_a``/``u_rwd_b`` SRAM read data    ``we_in`` of the other macros       23     3          -42.1
``u_req_b`` SRAM read data                ``u_ways``, ``st_ecc_error``,       23     8          -35.5
                                          ``u_fill.scan_end[*]``
``rst_n``                                 ``u_req.mc_addr[*]``,               6      3          -28.4
                                          ``u_req.decide_valid``
``u_rwd.read_key``, ``u_req.decide_key``  ``decide_base``, ``decide_first``,  20     8          -13.0
                                          ``u_req.mc_addr``
========================================  ==================================  =====  =========  ========

The worst path took 240 ps from the SRAM clock to its read data (218 ps in
the view plus the 10% derate), 211 ps through the syndrome tree, 99 ps to
the failing way, then 89 ps of wire from the RwD channel at x = 150 um to
the valid and replacement state, which the placer kept beside the Req
channel (x = 8 to 68 um), and 269 ps of set decode and update::

    4  8.0  10.3  239.8  239.8 v u_rwd_a.u_macro/rd_out[67] (fakeram7_64x256)
    3 26.8  19.2   30.0  550.2 v place7057/Y (BUFx10_ASAP7_75t_SL)
    1  3.0  18.7   88.7  638.9 v place7056/Y (BUFx6f_ASAP7_75t_SL)
                    0.0  908.3 ^ u_ways.pointer[35][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                         -58.2   slack (VIOLATED)

``atc_slice_ways`` cleared valid bits and moved the replacement pointer in
the same cycle as the SRAM read that found a nonzero syndrome, and both
channels' error ways met there, 100 um apart. A fill likewise decided its
read-modify-write enable (``we_in`` of all four macros) from the read data
of the same cycle. The RTL now registers the errors first, which removed
these groups.

In S11 the worst paths are:

==============================  ==============================  =====  =========  ========
Start                           End                             Cells  Endpoints  WNS (ps)
==============================  ==============================  =====  =========  ========
``u_fill.phase[*]``             ``u_fill.req_partner[*]``       29     7          -4.0
``u_rwd.decide_match_q[*]``     ``u_miss.freed[*]``             25     1          -1.7
``u_fill.phase[*]``             ``u_fill.rwd_partner[*]``       29     1          -1.0
``u_rwd.read_key[*]``           ``u_rwd.decide_first[*]``       18     1          -0.5
==============================  ==============================  =====  =========  ========

These are control paths of 18 to 29 cells inside the fill engine and from
the match stage into the miss entries, with no SRAM on them. They meet the
goal at placement, but with 25 to 29 cells they have little room for the
wire that routing adds (see below).

Checks
------

The tool's own lines for S11::

    cells 34945 (flops 5216, SLVT 8.6%), cell area with taps 4934 um2, utilization 53.6%
    slow: setup WNS -4.0 TNS -20.6, hold WNS -4.7 ps
    fast: setup WNS 243.2 TNS 0.0, hold WNS -8.4 ps
    Total          1568751        513003           32.70%             0 /  0 /  0
    PASS utilization: 53.6% (4934 um2 of cells over 9205 um2), target 54% +/- 3
    SIGNOFF PARTIAL atc_slice (not signed off): 5 passed; not run: ...

The first three lines are ``make atc_slice-report``, the fourth the global
route of ``make atc_slice-congestion``, then ``scripts/check_floorplan.py``
and ``make atc_slice-early``. S8 rebuilt S6 from an empty build folder and
gave the same ``3_place.odb`` byte for byte.

- ``scripts/check_floorplan.py`` on S11's ``3_place.odb``: utilization 53.6%,
  pin sides (476 ports), macro orientation, 4 of 4 scan chains, top layer
  M6, all PASS.
- ``signoff run signoff/atc_slice.toml --early`` on S11's ``3_place.odb``:
  lock, placement (taps), exceptions, constrained and sdc PASS, verdict
  SIGNOFF PARTIAL, 28,667 timed endpoints.
- ``flow/common/ci_checks.tcl`` was seen to fail once on a bad input: with
  the media outputs' delays removed, an SDC line on a port that does not
  exist, one SRAM turned R180 and unfixed, and one cell's VDD pin cut, it
  printed 144 failures (138 unconstrained endpoints, the missing port, three
  macro faults and the supply pin) and ``CHECKS FAIL``. With ``scan_en``
  misspelt in a copy of the shift SDC, its second run printed the missing
  port and ``CHECKS FAIL``.

Not done
--------

No clock tree, routing or hold repair was run, so hold, clock skew and the
port budgets against the mean clock arrival are not checked yet. The RUDY
map (``atc_slice_placed_rudy.png``) is an estimate from net boxes.

With the parasitics of a global route and no further repair, S6 fell from
-58.2 to -86.0 ps (TNS -24,423 ps) and S11 from -4.0 to -72.8 ps
(TNS -18,186 ps, worst from ``u_rwd.decide_match_q`` to ``u_miss.freed``),
so the placement estimate flatters the long wires. The flow repairs again
after global routing, which was not run here.
