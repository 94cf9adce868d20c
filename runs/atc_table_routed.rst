atc_table clock tree and routing
================================

We took T4's placed ``atc_table`` through clock tree synthesis, timing
repair, global and detailed routing, fill and GDS, and then ran the whole
sign-off on the routed database. The SRAMs have typical-only fakeram views,
derated by 10% in the SDC, so every slack here is an estimate.

.. image:: atc_table_routed.png

Clock tree
----------

The trial's stock tree (BUFx24, the platform's clock wire RC of 51 ohm/um)
left 237 ps of skew, and hold repair stopped at 9,445 buffers with 431
violations. Three changes went in ahead of the tree, all in
``flow/common/pre_cts.tcl``:

- Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), and
  the tree is built from BUFx12 alone (``CTS_BUF_LIST``).
- The scan chains are stitched again by clock gate. Each chain keeps its
  west-to-east share of the flops but visits them one clock group at a
  time, which took the hops between groups from 3,369 to 140.
- The SRAM clock pins are disconnected before the tree and hung on a
  leaf afterwards (``post_cts.tcl``), so that the banks are not put on the
  macro tree with the clock gates.

The first try (T5) hung each bank on the leaf of its nearest ungated flop.
The ungated register tree has only 71 sinks, and the tree builder had
delayed it to match the gated branches, so the banks were clocked at
654 ps against 296 ps for the earliest flop::

    296.4         network latency bank_walk[20]$_DFF_P_/CLK
            654.0 network latency g_bank[7].u_sram.u_macro/clk
    ---------------
    296.4   654.0 latency
            357.6 skew

Hold repair then started at -226.5 ps on the bank address pins and gave up
at -20.7 ps (RSZ-0064). T6 hung each bank on the leaf of the nearest flop
that captures its read data. Latency then ran from 296 to 474 ps, setup
repair ended at -4.1 ps on one clock-gate enable, and hold repair met its
10 ps margin with 2,387 buffers. That leaf is behind a clock gate, though,
so the bank was clocked only while that gate was enabled. Sign-off's
equivalence check found it on the routed T8::

    FAIL  equiv        5 of 6 items passed, 90 s
            fail macros: 9 of 1377 macro inputs differ from the synthesised netlist: u_index.u_macro/clk, ...

T9 hangs each bank on the clock net of the clock gate nearest its clock
pin. That net is ungated, and it is one branch ahead of the gated flops.

Global routing
--------------

T6 did not route. The tiles in the strips north and south of the index
channel (x = 80 to 100 um) were one or two tracks over, many of them
crossed by clock nets with the tree's double-spaced rule, and the router
spent four rounds of 30 iterations dropping that rule one net at a time
(GRT-0273). T7 built the tree with ``-apply_ndr none``. Overflow fell from
132 to 22 over 30 iterations but did not reach zero::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%
    [ERROR GRT-0116] Global routing finished with congestion.

T8 sets the layer adjustment to 0.20 in ``PRE_GLOBAL_ROUTE_TCL`` (the
floorplan stores the platform's 0.25 in the database, so ``FASTROUTE_TCL``
alone changes nothing after it). Global routing then converged with no
overflow::

    Total          2023925        724511           35.80%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 475701 um

Repair on the global route's parasitics took setup from -54.4 ps to
-10.3 ps (one endpoint, ``scan_en`` to a clock gate's SE pin) and inserted
206 more hold buffers.

Detailed routing and sign-off of T8
-----------------------------------

T8 routed clean in 19 min 50 s (violations 10,823, 1,675, 1,116, 15, 2, 2
and 0 over the iterations), with 420,884 um of wire and 343,753 vias. The
flow's final report read setup WNS -35.3 ps (TNS -136.6 ps) and two hold
misses, and its own drop analysis, fed over every M6 strap, read 12.06%.

The whole sign-off was stopped once equivalence had failed, since the
database had to be rebuilt. The checks that had finished:

==========  =======  ===============================================================
Check       Result   Figure
==========  =======  ===============================================================
lock        PASS
placement   PASS     4 of 4
size        PASS     2 of 2
structure   FAIL     32 constant outputs (``s0_dn_data[120]`` and on), 16 unread
                     inputs (``fw_data[112]`` and on), none listed under [[allow]]
design      PASS     14 of 14
equiv       FAIL     9 SRAM clock pins differ from the synthesized netlist
lvs         PASS     7 of 7
crossings   PASS     2 of 2
grid        PASS     7 of 7
electrical  FAIL     14 pins over 320 ps slew at SS (worst ``_28730_/A`` 524 ps),
                     ``scan_in[3]`` meets a flop with no port buffer
parasitics  PASS     3 of 3
slack       FAIL     setup -39.6 ps at SS (``rst_n`` to ``u_fixed_gate`` enable,
                     21 endpoints), hold -2.2 ps at FF (``index_second`` to
                     ``u_index`` ``we_in``)
corners     PASS     11 of 11
==========  =======  ===============================================================

The constant outputs and unread inputs are in the RTL and were already in
the synthesized netlist. ``scan_in[3]`` has no port buffer because the
ports are buffered before the chains are stitched, and hold repair put a
buffer behind the other three only.

T9
--

T9 is T8 with each bank on its nearest clock gate's own clock net::

    [INFO FLW-0943] g_bank\[4\].u_sram.u_macro clocked from delaynet_3_core_clk
    [INFO FLW-0943] u_index.u_macro clocked from delaynet_7_core_clk

Setup repair after the tree started at -209.9 ps and ended at -29.1 ps on
one clock-gate enable (``u_bank_gate``), and hold repair met its margin
with 1,363 buffers, a thousand fewer than T6 because the banks' inputs now
arrive late against an early SRAM clock. Global routing converged with no
overflow (464,404 um), and repair on its parasitics met setup (+0.2 ps) and
added 260 hold buffers.

T9 routed with one marker left, an M2 spacing between net ``_03977_`` and
the index SRAM at (98.70, 43.19) um, which 50 further passes did not
remove::

    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M2
    Metal Spacing        1

It has 408,315 um of wire and 330,265 vias. The flow's final report read
setup WNS -27.9 ps (TNS -128.7 ps) and 98 hold misses, with both corners
loaded and the SPEF read once, and its own drop analysis read 12.22%.

Sign-off of T9
--------------

``signoff run signoff/atc_table.toml -j 4 --out build/atc_table/signoff``
on T9 took 14 minutes::

    SIGNOFF FAIL atc_table (not signed off): 21 passed; failed: structure, routing, ir, slack, clocks, electrical, record; ...

Equivalence, LVS, drc (0 markers beyond the 19,094 that stock blocks
share), bench, coverage, mutants, gate simulation, crossings and power
(78.2 mW, 71.0 of it the SRAMs' own figure) pass. The design has 27,730
placed cells, 4,532 um2 of cells and 71.5% utilization by sign-off's count
(macros included). The failing checks:

==========  ===============================================================
Check       Figure
==========  ===============================================================
structure   32 constant outputs (``s0_dn_data[120]`` and on) and 16 unread
            inputs (``fw_data[112]`` and on), none listed under [[allow]]
electrical  39 pins over 320 ps slew at SS, 61 at FF (worst ``_27642_/A1``
            346 ps at FF), ``scan_in[3]`` with no port buffer
slack       setup -27.9 ps at SS (``match_hit[1]`` to ``result_stored[37]``,
            11 endpoints), hold -12.1 ps at FF (``g_correct[0].stored[0]``
            to ``g_fixed[0].data[0]``, 141 endpoints), -10.1 ps at SS
clocks      port register skew 105.6 ps at SS against 45.5 ps (403 of 5,826
            port registers over), clock pin slew 85.2 ps at TT against 60 ps
            (73 pins, worst ``fixed_reading``)
routing     one M2 spacing marker, ``_03977_`` against ``u_index.u_macro``
            at (98.706, 43.200) um
ir          VDD 3.88% (27.1 mV) and VSS 1.30% (9.08 mV) against 1%, fed
            over the 19 M6 pin shapes of each net
==========  ===============================================================

The worst hold misses run from the stored data of a correction stage to
its fixed data (D pins, two clock-gate groups). The flow's repair saw every
hold path met with its 10 ps margin on the global route's parasitics, and
its final report, with both corners loaded and the SPEF read once, counted
98 misses. We did not trace the rest of the gap in this pass.

Results
-------

=====  ======================================  ============  ========  =========  =========  ========  =========  ========
Run    Change                                  Stage         WNS (ps)  TNS (ps)   Hold (ps)  Overflow  Hold buf   Router
=====  ======================================  ============  ========  =========  =========  ========  =========  ========
T4     placed (trial)                          placement     +17.7     0          -8.3 (1)   1
trial  stock tree                              CTS           -3.6                 -130.4               9,445
T5     BUFx12 on M5, scan by gate, SRAMs on    CTS           -22.4                -20.7                110
       nearest ungated flop
T6     SRAMs on a read-data flop's leaf        CTS           -4.1                 +10.0                2,387
T6                                             global route                                  183 (2)
T7     tree without NDR                        global route                                  22 (2)
T8     layer adjustment 0.20                   routed        -35.3     -136.6     2 misses   0         +206       0
T9     SRAMs on nearest clock gate's net       CTS           -29.1                +10.0                1,363
T9                                             global route  +0.2                 +10.0      0         +260
T9                                             sign-off      -27.9     -122.3     -12.1      0                    1
=====  ======================================  ============  ========  =========  =========  ========  =========  ========

WNS and TNS are setup at SS and hold is at FF. Up to the routed rows they
are the flow's repair figures with both corners loaded and estimated
parasitics, and hold includes its 10 ps margin. (1) is with ideal clocks.
(2) is the overflow when global routing gave up. T8's row is the flow's
final report, and T9's last row is sign-off's (TNS is its sum of misses).
Router is the detailed router's marker count.

The check ``record`` failed because ``runs/signoff.csv`` has no row for
``atc_table``. This needs a run with ``--record``, which was not made.

Not done
--------

- The SRAM spacing marker, the hold misses at sign-off, the slew misses,
  the port register skew and the drop were not worked on in this pass.
- The constant outputs and unread inputs come from the RTL and need either
  an RTL change or a reasoned [[allow]] entry.
- ``scan_in[3]`` needs a port buffer put in when the chains are stitched.
- The views in ``build/atc_table/views`` are T9's routed views (LEF, GDS
  and Liberty at slow, typical and fast, each corner in a session of its
  own). Their timing is an estimate for the same reason as above.

T10 to T13
----------

- T10 raised the hold margin of repair from 10 to 20 ps. Hold repair after
  the tree ran out of buffers (RSZ-0060), and the margin went back to 10.
- T11 took the table to GDS with the clock gates at x3 drive before the
  tree and a 20% slew margin in repair. It routed with no marker, and the
  flow's final report read -54.3 ps at SS, on ``scan_en`` into clock-gate
  SE pins. Its views after the tree served the top's placement (P8, P9).
- T12 adds the partition grid (``partition_grid.rst``) and the balance of
  the gated branches after the tree (``clock_balance.rst``), and starts
  from the floorplan. Placement read +2.8 ps and the tree's repair +1.1 ps
  with 1,782 hold buffers. It routed with no marker and the flow's final
  report read -49.5 ps. Its sign-off run (with ``--record``) wrote the
  table's rows of ``runs/signoff.csv``, but its verdict was lost with the
  machine's build folder.
- T13 is T12 again, from an empty build folder on the committed files
  of bd76677, at 5 threads. It gave the same figures: the tree's repair
  +1.1 ps with 1,782 hold buffers, global route +0.8 ps with no overflow
  (469,800 um, 36.0%) and 261 hold buffers, detailed routing in 52 minutes
  down to 0 markers, and -49.5 ps in the flow's final report. Sign-off
  wrote the same rows into ``runs/signoff.csv``.

.. image:: atc_table_routed.png

Sign-off of T13
---------------

``signoff run signoff/atc_table.toml -j 4 --record`` took 27 minutes on a
loaded machine::

    SIGNOFF FAIL atc_table (not signed off): 22 passed; failed: structure, routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Structure, routing and record failed only on stale rows of
``signoff/pending`` (the constant and unread bits are now allowed, the
router left no marker), which are removed. IR drop now passes at 0.45%
(3.2 mV), against T9's 3.88%, and the kit deck's DRC, LVS, equivalence,
bench, coverage (99.1% of lines, 100% of branches), mutants and gate
simulation pass. Power is 79.1 mW, 71.0 of it the SRAMs' own figure. The
failing checks:

==========  ===============================================================
Check       Figure
==========  ===============================================================
slack       setup -48.1 ps at SS, ``scan_en`` into the SE pin of
            ``u_row_gate``'s clock gate (66 endpoints); hold -8.7 ps at FF,
            ``fw_index[7]`` into ``u_command.command_index[7]`` (10
            endpoints), -2.0 ps at SS
clocks      port register skew 83.8 ps at SS against 45.45 ps (65 of 5,826
            port registers over; T9: 105.6 ps), clock-pin slew 82.4 ps at
            TT against 60 ps (38 pins)
electrical  one SI pin at 341.6 ps against 320 ps at SS; ``scan_out[0..3]``
            meet logic with no port buffer
==========  ===============================================================

The setup miss starts at the ``scan_en`` port, which the flow's SDC leaves
free so that shift paths get hold repair, and which sign-off times in func
mode against its port budget. The flow saw the same path at -49.5 ps, so
its repair did not reach it. It was not worked on in this pass.

T14: port buffers on the scan outputs
-------------------------------------

T14 is the table from an empty build folder on a machine that replaced
the one of T13, with one change: the scan stitch now gives each
``scan_out`` port a BUFx2 of its own where the port's net held only a tie
cell, since ``buffer_ports`` passes such a port by and the chain's last QN
then drove the port directly (T13's electrical miss). At 5 threads the
whole flow took 38 minutes (clock tree 211 s, global route 381 s,
detailed route 1,213 s). The tree's repair inserted 1,965 hold buffers and
ended at +10.0 ps; global route had no overflow (35.9% of the resources)
and +1.5 ps setup, +9.8 ps hold, with 482 more hold buffers; detailed
routing ended with no marker, and the flow's final report read -27.8 ps
setup and -6.1 ps hold.

Sign-off of T14
---------------

``signoff run signoff/atc_table.toml -j 4 --record``, 12 minutes::

    SIGNOFF OPEN atc_table (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Everything that failed is on ``signoff/pending``. IR drop 0.42% (2.9 mV),
DRC (the kit deck), LVS, equivalence, bench, coverage (99.1% of lines,
100% of branches), mutants (100% and 95%) and gate simulation pass. Power
is 78.9 mW, 71.0 of it the SRAMs' own figure.

==========  ===============================================================
Check       Figure
==========  ===============================================================
slack       setup -27.8 ps at SS in func, ``u_command.command_index[0]``
            into the index SRAM's ``wd_in[44]`` (174 of 18,959 endpoints,
            2.15 ns in all); hold -3.2 ps at FF in func and shift
            (``g_fixed[1].data[109]`` into ``g_match[1].stored[109]``, 2
            endpoints). T13's miss on ``scan_en`` into the row gate's SE
            pin is gone.
clocks      port-register skew 56.8 ps at SS (69 of 5,826 registers over
            45.45 ps) and 48.7 ps at TT (5 over); clock-pin slew 75.0 ps at
            TT against 60 ps (23 pins, ``raw_walk[35]``)
electrical  3 pins over the 320 ps slew limit at SS, worst
            ``g_fixed[1].data[26]`` SI at 370 ps. The scan outputs now have
            port buffers.
==========  ===============================================================

The SRAM figures rest on the typical-only fakeram views, so slack and
power are estimates. The picture above is T14's.

T15: the reshaped table
-----------------------

T15 is the first table on its final shape, 229.824 x 109.620 um at the
frozen area (commits 2204973 to d32a1e3, 5 threads), so that the top comes
out at 1.496:1. It also keeps its own wires 0.5 um inside its edges except
on each edge's pin layer (``edge_keepout.tcl``, 17 obstructions). Global
route had no overflow, with -2.8 ps setup and -1.3 ps hold. Detailed
routing ended with no marker.

``signoff run signoff/atc_table.toml -j 3 --record``, 14 minutes::

    SIGNOFF OPEN atc_table (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The outline goal, IR drop (0.30%), DRC, LVS, equivalence, bench, coverage,
mutants and gate simulation pass. Power is 79.4 mW.

==========  ===============================  ===============================
Figure      T14 (244 x 100)                  T15 (229.8 x 109.6)
==========  ===============================  ===============================
setup       -27.8 ps                         -77.8 ps, ``s3_up_valid`` into
                                             ``g_queue[3]`` write pointer
                                             (410 endpoints, 6.02 ns)
hold        -3.2 ps                          -6.6 ps, 1 endpoint
port skew   56.8 ps at SS                    80.2 ps at SS, 61.9 TT, 58.5 FF
clock slew  75.0 ps at TT                    90.2 ps at TT (35 pins)
slew pins   3                                1 (``clkload49/A``, 378 ps)
latency     426.5 ps mean at SS              551.0 ps mean at SS
==========  ===============================  ===============================

The tree is the cause of most of the change. The tree builder put nine
delay buffers (``delaybuf_33`` to ``_41``, about 200 ps) ahead of the
register tree to match the clock gates' macro tree, against four in T14,
so the port registers arrive 125 ps later and the registers under the
gates spread further from the mean. The worst setup path starts at the
input port 300 ps after a reference register at 585 ps, and its capture
register is clocked at 466 ps, 85 ps before the mean. We did not rerun the
table with a changed tree in this record. The top's insertion-delay budget
for the table follows T15 (551, 410 and 332 ps at SS, TT and FF).

T16: the clock balanced on a global route
-----------------------------------------

We traced T15's misses to the tree on its own figures. Our own OpenSTA
sessions on T15's databases (SDC read after the parasitics, one corner
each) give exactly sign-off's port skew, clock slew and setup path, so we
judged each change with them at global route before routing.

The balance after the tree measured the branches on placement estimates.
Timed on the same routed database, those estimates put the clock
arrivals 14 ps rms and up to 54 ps off the extracted ones, and global
route parasitics 7.5 ps rms and 23.5 ps. The router took clock leaves up to
twice their Steiner length and put 30% of the clock wire on M2 and M3, and
placement estimates show no slew degradation along a wire. One leaf of
``u_command.rdata_clk`` shows all three::

    estimate   wire 9.8 fF    slew at fw_rdata[24]/CLK 40.7 ps (TT)
    extracted  wire 18.1 fF   slew 90.2 ps, 122.5 um routed for 55.6 um HPWL

From estimate to extraction the ungated registers moved 44 ps early against
the mean at SS and ``g_down[2]`` 33 ps late, since the gated branches carry
their delay in long wires (the 126 um from the clock pin to the macro tree's
root alone grew from 47 to 84 ps at TT) and the register tree carries it
in the nine ``delaybuf_33`` to ``_41``. The tree builder adds those because it
puts the 89 clock gates on a macro tree of their own and pads the
71-register tree to that tree's latency, the gates' own subtrees included::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 89 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 71 sinks.
    [INFO CTS-0036]  inserted 42 delay buffers

The rest of the misses came from the same balance:

- The worst register (``command_index[2]`` at +80.2 ps) sat behind two leaf
  buffers that the last step of the balance added after its chains
  (``clock_leaf6679`` and ``_6680``, +80 and +70 ps).
- ``clkload49``, a dummy load of the tree builder, stayed at (71.6, 33.2)
  when its leaf buffer moved 60 um east, and its net was routed 240 um long.
- The capture register of the setup path and the launch register of the
  hold path are both on the early register tree.

T16 keeps the balance after the tree and balances again on a global route
of its own at the start of the global route stage (``global_route.tcl``).
There the long leaves are measured with their real slew, a late branch
gives back stages from the top of its chain, and the target is the lowest
that every branch reaches. The tree builder adds no dummy loads, and the
balance after the tree no longer adds leaf buffers at its end::

    [INFO FLW-0975] long clock leaves: 13 buffers moved, 0 added
    [INFO FLW-0948] 31 chain stages taken out of late branches for a target of 527.6 ps
    [INFO FLW-0973] pass 1: 58 branches short of 527.6 ps, 62 buffers so far, 19.3 ps a stage

Global route had no overflow (445,384 um), and detailed routing ended with
no marker after 29 minutes.

``signoff run signoff/atc_table.toml -j 3``, 17 minutes::

    SIGNOFF OPEN atc_table (not signed off): 25 passed; open: slack, clocks, electrical

Port skew now passes at TT and FF, and DRC, LVS, equivalence, IR drop
(0.30%), bench, coverage, mutants and gate simulation pass as before. The
design has 28,269 placed cells (T15: 29,294) and draws 79.2 mW.

===========  =================================  =================================
Figure       T15                                T16
===========  =================================  =================================
setup SS     -77.8 ps, 410 endpoints, 6.02 ns   -84.9 ps, ``rst_n`` into
                                                ``u_command_gate``'s enable, 56
                                                endpoints, 1.22 ns
hold FF      -6.6 ps, 1 endpoint                -7.2 ps, 33 endpoints (SI pins)
port skew    80.2 / 61.9 / 58.5 ps              56.2 / 41.7 / 40.5 ps
(SS/TT/FF)   (78, 70, 45 over)                  (23, 0, 0 over)
clock slew   90.2 ps at TT, 35 pins             71.0 ps at TT, 9 pins
slew pins    1 (``clkload49/A``, 378 ps)        1 (``_27553_/A2``, 323 ps)
latency      551.0 / 409.6 / 332.0 ps           477.9 / 356.6 / 290.0 ps
(SS/TT/FF)
===========  =================================  =================================

Latency is the mean clock arrival at the registers. The top's
insertion-delay budget for the table (551, 410 and 332 ps) must follow the
new figures, which lie 13 to 14% below it.

What is left:

- The setup misses are clock-gate enables from ``rst_n`` (411 ps inside
  the table, through four wire buffers). The flow's repair after global
  routing swapped seven buffers of the balanced tree to SLVT, among them
  three chain stages ahead of ``u_command_gate``, whose registers then
  came out 36 ps before the mean. ``global_route.tcl`` now holds the tree's
  buffers from repair. That change was checked at global route only and is
  not in this database. There it put ``u_command_gate``'s registers 11.6 ps
  before the mean instead of 39.8, and setup at SS went from -72.5 ps
  (TNS -842 ps) to -59.7 ps (TNS -515 ps), still on clock-gate enables.
- The port-skew misses at SS are three leaves of ``result_clk`` (up to
  +56.2 ps) and one of ``g_fixed[3]``'s, which lie late within their own
  branch behind long parent wires. The balance evens out branches, not
  leaves.
- The slew misses (9 pins) are led by a leaf of ``u_command.command_clk``
  at 71 ps, and registers of ``g_match[0]`` follow at 68 to 69 ps.
- The register tree still carries its nine delay buffers. They now cost
  nothing in balance, but a shorter macro tree would shorten the whole
  latency.

T17: a reset budget of its own
------------------------------

The release run's table (the T16 flow with the tree's buffers held from
repair, commit 3f8ac83) still missed setup at SS by 58.0 ps, all on ``rst_n``
into clock-gate enables. Its path at SS, sign-off extraction::

    300.0  input external delay (from the mean arrival, 528.9 ps)
    ~400   input buffer, four repeaters, an inverter, the AO21 of the
           gate's enable term and two more buffers to 89 gates spread
           over the table
    ICGx3 clock at 342 ps after the edge: each gate heads its own
           subtree, so it is clocked about 190 ps before the mean

The 300 ps outside budget assumes a top register up to 150 um away. The top
drives ``rst_n`` from a copy of its last reset stage that it places beside
the pin, so the outside path is clock to output, a few um of wire, the port
register skew and the derate: 190 ps, budgeted at 200 ps (Partition port
budgets), in both partitions' SDC and sign-off port entries.

T17 is the T16 flow with that budget, 5 threads, in a build folder of its
own. At global route the flow's repair ended at +0.2 ps. A sign-off run of
the timing checks only (``--only slack,clocks,electrical,sdc,constrained``)
on the routed database:

===========  =================================  =================================
Figure       release run                        T17
===========  =================================  =================================
setup SS     -58.0 ps, ``rst_n`` into           -61.6 ps, ``u_command.command_op[2]``
             ``g_fixed[3]``'s gate, 67          into ``u_command.fw_rdata[17]``, 59
             endpoints                          endpoints; no ``rst_n`` path misses
hold FF      -5.3 ps, 26 endpoints (SI)         -1.0 ps, 3 endpoints
port skew    51.7 ps at SS, 22 over             93.9 / 81.3 / 72.0 ps
(SS/TT/FF)                                      (``result_valid`` 94 ps early)
clock slew   72.5 ps at TT, 9 pins              66.1 ps at TT, 1 pin
slew pins    1                                  12 at SS (``g_correct[4]`` SE pins)
latency      501.4 / 371.6 / 299.6 ps           548.4 / 410.4 / 334.0 ps
===========  =================================  =================================

The reset budget cleared every ``rst_n`` miss, but the placement moved
and the tree came out differently: the balance on the global route took a
target of 561.2 ps against 527.6 ps and left 19 branches short after its
one pass, ``result_valid``'s among them, so port skew and latency grew
(latency now 15% over the table's budget). The new worst setup path is a
register-read decode (``command_op`` through a 38-load buffer into an
OA211 that takes 236 ps at SS), which the flow's repair had met on the
global route. T17 is not a sign-off candidate; the budget stays, and the
branch balance and a repair on the routed database are the next steps.

The same timing checks on the release run's routed table with the 200 ps
reset budget (the layout unchanged, only the SDC and port entry of
2d94b9e): setup at SS -22.4 ps (42 endpoints, ``match_hit[3]`` into
``result_stored[30]``), every ``rst_n`` path met; hold, clocks and
electrical as in the release run. So on that layout the reset budget alone
takes the table's setup from -58.0 to -22.4 ps.

T18: balance on the flow's own route, and repair on the routed database
-----------------------------------------------------------------------

T18 is T17's flow (commit 2d94b9e, 5 threads) with two changes. It was
built from an empty build folder, and through the clock tree it repeats
T17 (the same balance lines; routed without the changes, the same setup of
-61.6 ps). The changes:

- ``post_global_route.tcl`` balances the clock branches once more after
  the flow's own global route, with every edit routed incrementally, and
  repairs hold again. ``global_route.tcl`` balances on a global route of
  its own, and the flow then routes everything again from scratch: on that
  route T17's registers spread from 491.7 ps (``result_valid`` and six
  other valid registers on one leaf) to 609.9 ps at SS, mean 576.1 ps. With
  the second balance (53 stages taken out of late branches, 24 added) they
  spread from 547.5 to 609.4 ps, mean 566.6 ps, both read on the global
  route with a probe of every register clock pin.
- ``route_repair.tcl`` repairs the detailed router's database by swaps of
  threshold voltage (flow/common, used by every level).

The repair stage was built up on that repeat of T17's routed database
(trials, not sign-off candidates):

===========================  ===========================  ===================================
Trial                        Flow's figures after it      Sign-off (timing checks only)
===========================  ===========================  ===================================
repair_timing's swap only    setup -61.6 to -12.1 ps      setup met; hold -23.6 ps at SS,
                                                          ``scan_en`` into SE pins: the swaps
                                                          made the scan enable tree faster
cells within 30 ps of hold   setup -9.4 ps, hold +1.8 ps  hold -26.0 ps at SS: a register
held, slower swaps for hold                               swapped to R for one endpoint took
                                                          its scan path to the next register
                                                          from +3.6 to -25.6 ps at FF
===========================  ===========================  ===================================

Two further faults showed on T18 itself. The extraction rewrote the wires
that it read (20,391 nets came out a few nm shorter), and repair_timing's
swap destroyed the wires of the nets it touched (168 nets on T17's layout),
so T18's first sign-off read 92 open nets and 4,000 corner-spacing errors.
The stage now extracts in a session of its own and only writes the SPEF;
the repair session reads it onto a fresh copy and swaps masters on the
database directly. The R, L and SL masters differ only in their
threshold-voltage layers, so no wire changes (a comparison of every net's
wire length before and after: 0 of 29,619 differ), and a swap stands only
if its endpoint gains and no worst or total slack gets worse.

T18's repair: setup -45.7 to -0.2 ps (39 swaps), hold +1.9 to +4.3 ps (10
swaps). Its whole sign-off run (``--record``):

.. code-block:: text

   SIGNOFF OPEN atc_table (not signed off): 27 passed; open: slack
   fail setup/func/SS: -0.001808 ns, scan_en to g_down[3].u_down_gate.u_icg/SE;
        1 of 18959 endpoints miss

===========  =========================  =========================
Figure       release run (R1)           T18
===========  =========================  =========================
setup SS     -58.0 ps, 67 endpoints     -1.8 ps, 1 endpoint
hold         -5.3 ps at FF, 26          +3.5 ps
port skew    51.7 ps at SS              39.3 ps, passes
clock slew   72.5 ps at TT              46.9 ps, passes
slew pins    1                          none
latency      501.4 / 371.6 / 299.6 ps   539.8 / 404.0 / 328.9 ps
IR drop      0.27%                      passes
===========  =========================  =========================

DRC, LVS, equivalence, routing, parasitics, gate simulation, bench and
mutants pass. The one miss is ``scan_en`` into a clock gate's SE pin: the
gate heads its own subtree and is clocked about 170 ps before the mean, and
``scan_en`` reaches it through six buffers of the scan enable tree, all
already SLVT, that also drive the registers' SE pins, whose hold keeps them
from a faster swap. The flow read -0.2 ps on the same path. The budget in
doc/budgets.rst now follows T18's tree (540 / 404 / 329 ps).

The routed picture ``atc_table_routed.png`` is T18's (flow/common's
layout_dump.tcl and layout_image.py on its 6_final database).

T19: clock gates clocked a few ps later
---------------------------------------

T18's one miss was ``scan_en`` into the SE pin of ``g_down[3]``'s clock
gate. The gate heads its own subtree and is clocked about 170 ps before the
mean, and the scan enable tree in between is all SLVT already, so no data
cell had a faster master left. ``route_repair.tcl`` (commit 98291c1) now
also tries the balance stages ahead of such a gate, which drive that gate
alone: a slower master there clocks the gate and its registers a few ps
later, as a balance stage does, under the same rule as every other swap. On
T18's router database the stage swapped two such stages, and the flow's
setup went from -0.2 to +10.1 ps (hold +4.3 ps). T19 is T18 with that
stage run again; its whole sign-off run (``--record``):

.. code-block:: text

   SIGNOFF PASS atc_table: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

===========  ===================================================
Figure       T19
===========  ===================================================
setup        +10.0 ps (SS, the worst corner)
hold         +4.0 ps (FF)
port skew    38.8 ps at SS against 45.45 ps
clock slew   46.9 ps at TT against 60 ps
latency      540.3 / 404.3 / 329.0 ps at SS / TT / FF, within
             the budget of 540 / 404 / 329 ps
IR drop      0.27%
power        79.0 mW
cells        28,053 placed, 71.4% utilization
===========  ===================================================

Every figure rests on the typical-only SRAM views and is an estimate.
T19 was built from commits 3505417 (T18's flow) and 98291c1 (the repair
stage) in a build folder that had T18's earlier stages; it is not yet a
run from an empty build folder, which the release run has to give.

T20: the table again beside the mended slice
--------------------------------------------

The table's RTL and layout scripts did not change with the slice's
miss-entry mend (commit 98913b1), so T20 is the table laid out again from
an empty build folder at 5 threads (``make atc_table-route`` on d825a04's
files, 55 minutes), then its views in both modes and its whole sign-off
run (``make signoff-table`` on 06abb14's, 31 minutes). The detailed router took eight passes (12,836, 2,541, 1,980, 87,
10, 9, 9 and 0 markers).

.. code-block:: text

   SIGNOFF PASS atc_table: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

===========  ==============================  ==============================
Figure       T19                             T20
===========  ==============================  ==============================
setup        +10.0 ps (SS)                   +10.0 ps (SS)
hold         +4.0 ps (FF)                    +3.8 ps (FF)
port skew    38.8 ps at SS                   38.8 ps at SS
clock slew   46.9 ps                         46.9 ps
latency      540.3 ps at SS                  540.3 ps at SS
IR drop      0.27%                           0.27%
power        79.0 mW                         79.0 mW
cells        28,053 placed, 71.4%            28,053 placed, 71.4%
===========  ==============================  ==============================

Every figure rests on the typical-only SRAM views and is an estimate. T20
repeats R2's table (hold +3.8 ps there too).
