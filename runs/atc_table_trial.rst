atc_table trial placement
=========================

We took ``atc_table`` from the RTL in the checkout through synthesis,
floorplan, power grid, scan swap and stitch, global and detailed placement
at 909 ps, with setup repair after detailed placement. Repair and the
figures below load the slow and the fast corner. The SRAMs have typical-only
fakeram views, derated by 10% in the SDC, so every slack here is an
estimate. The clock is still ideal, so hold is not judged yet.

.. image:: atc_table_placed.png

Banks are blue, scan flops orange, clock gates red, buffers green and other
logic grey. West to east the row holds bank pairs 0/1 and 2/3, the index
with its pins east, then pairs 4/5 and 6/7. Each pair's pins face each other
across a channel that holds the pair's correction and range match, and the
index channel and the space above the index hold the walk pipeline with
its 1,024 level-1 key flops. The down-channel registers of slices 0 and 1
sit in the north strip, those of 2 and 3 in the south strip.

Synthesis
---------

==============================  ========  ======  ===========  =======
Netlist                         Cells     Flops   Clock gates  SLVT
==============================  ========  ======  ===========  =======
Plan estimate                   19,000
First synthesis (first RTL)     21,873    4,839   80           30.2%
Synthesis of run T4             22,654    5,826   89           26.7%
Run T4 placed                   24,555    5,826   89           21.3%
==============================  ========  ======  ===========  =======

The table synthesizes 19% above the plan's estimate with the stock ABC
script. The first synthesis had a worst slack of +104.7 ps at the slow
corner, so the table keeps that script (the slice does not).

Floorplan
---------

``flow/atc_table/floorplan.py`` sizes the core from 52% utilization by the
plan's formula: cells and taps over the core less each macro with its 2 um
row halo, clipped to the core. The cell area is the synthesis with every
flop counted as SDFH (3,925 um2) plus the 4% that port buffers and repair
added in placement, 4,082 um2. The banks set the height (84 um, 2 um halos,
and strips of at least 6 um), and utilization sets the width. The spare
width goes to the five pin channels, with half as much again for the index
channel.

======================  =====================================
Item                    T4
======================  =====================================
Core                    243.65 x 100.17 um
Die                     245.81 x 102.33 um
Pair channels           7.39 um between halos
Index channel           11.08 um between halos
Bank strips             7.72 um north and south
Pins                    ``s0``/``s1`` north, ``s2``/``s3`` south,
                        ``fw_*``, clock, reset and scan west
======================  =====================================

Runs
----

===  ===========================================  ==========  =====  ========  ========  =========  ========
Run  Change                                       Core (um)   Util.  WNS (ps)  TNS (ps)  Hold (ps)  Overflow
===  ===========================================  ==========  =====  ========  ========  =========  ========
T1   first plan, 3,600 um2 of cells               238 x 99    57.9%  +29.9     0         -8.9       0
T2   4,130 um2, index channel x1.5, 4 um strips   255 x 96    51.2%  -2.5      -3.1      -6.4       78
T3   strips of at least 6 um                      245 x 100   51.3%  +11.5     0         -7.7
T4   4,082 um2 for the RTL that T4 ran            244 x 100   52.4%  +17.7     0         -8.3       1
===  ===========================================  ==========  =====  ========  ========  =========  ========

WNS and TNS are setup at the slow corner, hold is at the fast corner with
ideal clocks, utilization is the floorplan check's, and overflow is the
total of a global route of the placed database.

T1 was sized from the first synthesis, but the RTL grew by 979 flops before
it ran, and port buffers and repair added 4%. Utilization came out at 57.9%,
outside the 52 +/- 3% that the floorplan check allows. The RUDY map of T1
was densest in the index channel, which takes the index's 521 signal pins and the
walk pipeline in one 7 um channel. T2 took the new cell area and gave the
index channel half as much again as a pair channel. With the height at its
floor, the strips over and under the banks shrank to 5.6 um, and global
route then overflowed there by 78, all of it horizontal on M2, M4 and M6::

    M2   324870   122008   37.56%   2 /  0 / 32
    M4   332138   126355   38.04%   3 /  0 / 33
    M6   408310   146111   35.78%   3 /  0 / 13

The congested tiles lie in the strips above and below bank 3 and carry the corrected
entries (``corrected_data``) towards the down-channel registers. T3 holds
the strips at 6 um or more, which makes the table 4 um taller and 10 um
narrower. T4 is the same plan with the cell area of the RTL it ran on.

Limiting paths
--------------

The table meets 909 ps at placement. In T4 the worst path is ``scan_en``
to the SE pins of the correction registers (``g_correct[3].stored[*]``),
485 ps through a buffer tree across the table, +17.7 ps. ``scan_en`` is
timed like any port in ``func`` so that the flow repairs hold on the scan
paths. In T2 the worst path was ``u_release.state[2]`` to the
``s2_dn_data`` registers, 11 cells, of which two are 90 ps wire repeaters,
because the release state steers the data of all four down channels at
both edges.

Checks
------

The tool's own lines for T4::

    cells 24555 (flops 5826, SLVT 21.3%), cell area with taps 4247 um2, utilization 52.4%
    slow: setup WNS 17.7 TNS 0.0, hold WNS -4.4 ps
    fast: setup WNS 185.8 TNS 0.0, hold WNS -8.3 ps
    Total          1927033        665787           34.55%             1 /  0 /  1
    PASS utilization: 52.4% (4247 um2 of cells over 8103 um2), target 52% +/- 3
    SIGNOFF PARTIAL atc_table (not signed off): 5 passed; not run: ...

The first three lines are ``make atc_table-report``, the fourth the global
route of ``make atc_table-congestion``, then ``scripts/check_floorplan.py``
and ``make atc_table-early``.

- ``scripts/check_floorplan.py`` on T4's ``3_place.odb``: utilization 52.4%,
  pin sides (980 ports), macro orientation, 4 of 4 scan chains, top layer
  M6, all PASS.
- ``signoff run signoff/atc_table.toml --early`` on T4's ``3_place.odb``:
  lock, placement (taps), exceptions, constrained and sdc PASS, verdict
  SIGNOFF PARTIAL, 33,317 timed endpoints.

A first clock tree
------------------

To try ``POST_CTS_TCL`` (the SDC read again with ``clock_tree_built`` set,
then the flow's repair) we ran T4's plan on through ORFS's stock clock tree.
The hook ran as intended, and setup came to -3.6 ps at the slow corner, but
hold did not close. The flow added 9,445 hold buffers (utilization 67.7%)
and stopped with RSZ-0064, leaving 431 hold violations
at the fast corner, 81 of them below -50 ps. The worst is a scan hop between
two clock-gated groups whose branches the tree left 197 ps apart::

    262.2 ^ g_match[3].stored[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    459.2 ^ g_fixed[3].data[82]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -130.4   slack (VIOLATED)

The tree has 1,067 clock buffers and 61 delay buffers, all BUFx24, and
``report_clock_skew`` gave 237 ps. The clock tree step therefore needs its
own settings before the table is routed: the clock wire RC on M5 and a
smaller buffer list, SRAM clock pins on the register tree, and chains that
cross between clock-gated groups as seldom as their places allow.

Not done
--------

Routing was not run, and the clock tree above is a trial, so hold, clock
skew and the port budgets against the mean clock arrival are not settled.
The RUDY map (``atc_table_placed_rudy.png``) is an estimate from net boxes,
and only T1, T2 and T4 had a global route.

With the parasitics of a global route of T4 (``make atc_table-congestion``)
and no further repair, WNS is -128.5 ps and TNS -3,594.5 ps. The worst path
is the firmware read mux (``u_command.command_index[0]`` to
``u_command.fw_rdata[29]``), where weak AO21 and OA21 cells drive routed
wires across the table for 179 and 140 ps. The flow repairs again after
global routing, which was not run here.
