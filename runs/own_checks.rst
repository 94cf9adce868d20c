Project checks on the routed databases
======================================

The project's own checks (``scripts/``), run on the routed databases of
slice S18, table T14 and top P14. Each check has been seen to fail on its
planted faults (``make scan-flush-fault``, ``check-floorplan-cases``,
``check-targets-cases``, ``flat-timing-fault``, ``ir-total-fault``, in CI).

Scan flush
----------

``make scan-flush`` on each level's ``6_final.odb`` (the top with both
partitions' routed databases)::

    SCAN FLUSH PASS: atc_slice, 4 chains
    SCAN FLUSH PASS: atc_table, 4 chains
    SCAN FLUSH PASS: atc_top, 24 chains

SLVT share, channels and floorplan
----------------------------------

``make check-slvt``, ``check-channels`` and ``check-floorplan`` on the
routed databases::

    PASS atc_slice SLVT share: 12.2% of 38646 standard cells, limit 35%
    PASS atc_table SLVT share: 19.3% of 29023 standard cells, limit 35%
    PASS atc_top SLVT share: 3.1% of 23009 standard cells, limit 35%
    PASS north row channel: u_slice0 to u_slice1 11.856 um, limit 12.0 um
    PASS north corridor: u_slice0 to u_table 11.862 um, limit 12.0 um
    PASS south row channel: u_slice2 to u_slice3 11.856 um, limit 12.0 um
    PASS south corridor: u_slice2 to u_table 11.832 um, limit 12.0 um
    PASS keep-out channel: keep-out to u_table 11.927 um, limit 12.0 um
    PASS east strip at u_slice1: u_slice1 to core edge 11.862 um, limit 12.0 um
    PASS east strip at u_table: u_table to core edge 11.910 um, limit 12.0 um
    PASS scan_chains: 24 of 24 chains from scan_in[k] to scan_out[k]
    PASS keepout: box 173.816 164.334 213.816 194.334, empty
    CHECK FLOORPLAN PASS

Flat timing of the whole hierarchy
----------------------------------

``make flat-timing``: the top's and each partition's final netlist and
extracted SPEF from their sign-off runs (P14, S18 for all four slice
copies, T14), in OpenSTA, at SS and FF in both modes. It took about eight
minutes at two jobs. 2,891 top nets reach a partition pin; 2,843 of them
join the partition's own net; the other 48 were not traced further in
this pass::

    corner mode   check   WNS (ps)   TNS (ps)  failing  endpoints
    SS     func   setup    -153.64 -127400.98     3604      69680
    SS     func   hold      -60.14  -14287.47      366      69680
    SS     shift  setup     863.35       0.00        0      69683
    SS     shift  hold      -60.14  -14325.58      369      69683
    FF     func   setup      46.90       0.00        0      69680
    FF     func   hold      -65.20  -77344.75     5377      69680
    FF     shift  setup     883.95       0.00        0      69683
    FF     shift  hold      -65.20  -77558.35     5383      69683

    worst paths (slack in ps, startpoint, endpoint)
      SS func    setup  -153.64  scan_in[6] -> u_slice1/u_fill.scan_end[3][15]$_DFF_P_/SI
      SS func    setup  -135.89  h2_req_valid -> g_head[2].u_req_input.u_input.u_gate.u_icg/ENA
      SS func    hold    -60.14  g_head[1].u_req_output.u_output.out_data[10]$_SDFF_PN0_/QN -> m1_req_tag[4]

Skew between the port registers inside each partition and the top
registers on the other side of its ports (min / mean / max arrival, ps)::

      SS func    u_slice1  inside  2682  744.6/ 784.0/ 820.1  outside   455  610.6/ 636.3/ 661.3  spread  209.5 (limit 90.9)
      SS func    u_table   inside  1445  811.9/ 835.3/ 887.4  outside   936  602.8/ 646.5/ 678.1  spread  284.6
      FF func    u_slice0  inside  2682  479.4/ 496.7/ 515.9  outside   455  392.9/ 404.6/ 417.1  spread  123.0
      FF func    u_table   inside  1445  539.7/ 553.5/ 583.3  outside   936  381.5/ 417.0/ 445.4  spread  201.9

    FLAT TIMING FAIL

Flat timing is far worse than the top's own sign-off on the partitions'
views (setup -111.9 ps on 42 endpoints, hold -68.4 ps on 164): 3,604
setup and 5,377 hold endpoints miss. The partitions' registers are clocked
120 to 285 ps after the top registers that face them, because the top's
tree clocks each partition pin with its own registers while the
partition's own tree adds its insertion delay behind the pin. Why the
top's sign-off on the views reads so much less was not traced in this
pass. The top's tree should clock the partition pins early by their
insertion delay; that is the next change at the top.

Summed IR drop
--------------

``make ir-total`` on the reports of P14's second sign-off run, S18 and
T14 (the worst partition under each point, per rail)::

    rail      atc_top   atc_slice   atc_table     total   limit
    VDD        17.55%       0.27%       0.36%    17.91%   3.00%
    VSS        18.85%       0.26%       0.42%    19.27%   3.00%
    IR TOTAL FAIL

Flat timing on P18, S19 and T15
-------------------------------

``make flat-timing FLAT_JOBS=2`` (9 minutes) on the sign-off folders of P18,
S19 and T15, with the partition clock pins now on their own trunks::

      SS func    u_slice0  inside  2682  683.9/ 717.1/ 751.7  outside   455  691.1/ 714.2/ 742.3  spread   67.8 (limit 90.9)
      SS func    u_slice1  inside  2682  714.9/ 748.0/ 782.7  outside   455  684.9/ 716.0/ 755.2  spread   97.8 (limit 90.9)
      SS func    u_table   inside  1449  664.3/ 724.3/ 805.2  outside   936  684.6/ 720.8/ 759.1  spread  140.9 (limit 90.9)
      FF func    u_table   inside  1449  407.1/ 458.8/ 515.6  outside   936  429.2/ 451.2/ 496.3  spread  108.5 (limit 90.9)
    FAIL SS func: setup WNS -107.4 ps, TNS -16042.8 ps, 903 failing endpoints
    FAIL FF func: hold WNS -43.0 ps, TNS -2438.8 ps, 306 failing endpoints
    FLAT TIMING FAIL

The means on both sides of every partition edge now lie within 32 ps of
each other (P14: 120 to 285 ps apart). The spread that still fails comes
from the partitions' own skew: the table's port registers alone span 141 ps
at SS, and slice 1's run 32 ps late on its long trunk. The worst setup path
is the top's own (the last reset stage into ``g_head[0]``'s input strip),
the same path as in the top's sign-off.

Boundary paths, views against flat
----------------------------------

``make boundary-compare`` pairs the worst slack through each of the 2,793
partition boundary pins in the top's timing on the views with flat timing
(views minus flat, ps)::

    SS func  setup  2773  min -25.4  10% -15.9  median  8.2  90% 56.6  max 125.3   2582 over 10 ps
    SS func  hold   2773  min -99.3  10%   4.5  median 21.3  90% 32.3  max  39.1   2458 over 10 ps
    FF func  setup  2773  min  -9.3  10%  -8.8  median 15.5  90% 28.5  max 122.6   1389 over 10 ps
    FF func  hold   2773  min -77.7  10%   4.8  median 12.1  90% 17.0  max  25.5   1996 over 10 ps
    BOUNDARY COMPARE FAIL

The views read most boundary paths 10 to 50 ps better than flat timing, so
the top's own sign-off is optimistic at the boundaries and flat timing
stays the judge. The largest setup differences are the table's ``fw_data``
inputs from the register block (+48 to +125 ps). One known cause is that the
views were written with an ideal clock edge at the partition pin; the rest
was not traced.

Summed IR drop on P18
---------------------

``make ir-total`` on the reports of P18, S19 and T15::

    VDD         9.07%       0.27%       0.30%     9.36%   3.00%
    VSS         4.50%       0.26%       0.28%     4.78%   3.00%
    IR TOTAL FAIL

Top IR drop with spread partition loads
---------------------------------------

``make ir-top`` on P18's sign-off database and power outputs (70 s with two
sessions side by side). The 216 bump points of each rail all landed on M9
straps of their own rail, and the loads drew the report's 243.3 mW::

    u_table       79.43 mW over 1680 VDD and 1680 VSS loads
    VDD    2.71 %   18.98 mV at u_slice3 (440.4, 84.4)           limit 2.00 %
    VSS    1.19 %    8.30 mV at u_slice2 (165.0, 9.2)            limit 2.00 %
    FAIL VDD: 2.71% over 2.00%
    IR TOP FAIL

=====  ==================  ========  ===================================
Rail   Sign-off (centres)  ir-top    Summed with ``IR_TOTAL_TOP=ir-top``
=====  ==================  ========  ===================================
VDD    9.07%               2.71%     3.01%
VSS    4.50%               1.19%     1.47%
=====  ==================  ========  ===================================

P18 was routed with the earlier M8 grid, whose straps alternate rails, so
each VDD bump lands over a VSS strap and VDD stays over the top's 2%. On a
scratch copy of P18 whose supply wires were rebuilt by the grid now in
``flow/atc_top/pdn.tcl``, without rerouting, the same check read VDD 1.24%
and VSS 1.07% (IR TOP PASS).

``make ir-top-fault`` on the same inputs::

    missing_db: rejected, FAIL missing database .../fault/absent.odb
    unparsed_power: rejected, FAIL unparsed power of _08574_ '-'
    not_database: rejected, FAIL loads: openroad stopped with exit 1, 'Error: ir_top.tcl, 1 database file is not an OpenDB Database' (...)
    table_tenfold: rejected, FAIL VDD: 21.99% over 2.00%

Flat timing and the clock budget on S22, T19 and P20
----------------------------------------------------

``make flat-timing`` on the top P20 (its timing-only sign-off folder), the
slice S22 in all four places and the table T19, each with its own netlist
and SPEF, at SS and FF::

    FAIL SS func: setup WNS -34.0 ps, TNS -907.1 ps, 97 failing endpoints
    FAIL SS func: hold WNS -8.4 ps, TNS -43.0 ps, 9 failing endpoints
    FAIL SS func: u_slice0: port registers spread 103.7 ps, over 90.9 ps
    FAIL SS func: u_slice1: port registers spread 119.6 ps, over 90.9 ps
    FAIL SS func: u_slice2: port registers spread 106.6 ps, over 90.9 ps
    FAIL SS func: u_slice3: port registers spread 146.7 ps, over 90.9 ps
    FAIL SS func: u_table: port registers spread 93.0 ps, over 90.9 ps
    FAIL FF func: hold WNS -22.0 ps, TNS -4227.4 ps, 815 failing endpoints
    FLAT TIMING FAIL

At FF every partition edge is within the limit (40.8 to 70.9 ps). At SS the
slices' port registers sit at a mean of 744.4 to 771.0 ps against 695.4 to
711.6 ps for the top registers that face them: the slices are clocked late
by about 50 ps. S22's tree came out 22 ps over the slice's budget of 380 ps
at SS (402.4 ps, inside the 6% tolerance), and the top clocks the slice
pins by that budget, so the budget is the first thing to move; P20 was
placed and clocked before S22's figures were known. Against the last read
figures (P18 on S19 and T15: setup -107.4 ps, hold -43.0 ps at FF, spread
140.9 ps at the table) setup, hold and the table's edge improved.

``make check-clock-budget`` on S22 and T19: CLOCK BUDGET PASS (slice 402.4 /
297.5 / 238.8 ps against 380 / 285 / 230 with 6%; table 540.3 / 404.3 /
329.0 ps against 540 / 404 / 329).

On S22 and T19: ``make scan-flush`` passes (4 chains each), ``make
check-slvt`` passes (slice 12.6%, table 19.2% of standard cells against
35%), and the slice's floorplan check passes on its placed database and
fails on its final one (61.1% utilization against 54% +/- 3, 360 spares for
40,497 cells, 0.89%), which is why ``make signoff`` reads the placed one.

Flat timing on S22, T19 and P22
-------------------------------

``make flat-timing`` on the top P22 (its timing-only sign-off folder), the
slice S22 and the table T19, ``FLAT_JOBS=2``::

    SS     func   setup     -11.71     -30.97        5      69254
    SS     func   hold       18.97       0.00        0      69254
    SS     shift  hold      -97.50    -327.95        4      69257
    FF     func   hold       -7.77     -13.70        2      69254
    FF     shift  hold      -68.28    -721.60       36      69257
    SS func    u_slice0..3  spread 87.3 / 76.8 / 52.2 / 105.0 ps, u_table 120.7 ps (limit 90.9)
    FF func    u_slice0..3  spread 47.6 / 73.7 / 60.7 / 77.8 ps, u_table 80.0 ps
    FLAT TIMING FAIL

Against P20 (setup -34.0 ps, hold -22.0 ps at FF, slices 103.7 to 146.7 ps
at SS) three slices now lie within the limit at SS, with the trunks aimed
at their routed offsets. The setup misses are the reset copy for
``u_slice3`` into its miss unit's clock-gate enables; the table's port
registers now stand 27 ps early against the top's at the mean, so its
offset (46.1 ps) over-corrects by about that much; u_slice3's outside
registers spread to 813.5 ps. The shift-mode misses are the scan inputs'
hold, as in the top's own sign-off, and the FF functional ones two head
valid inputs.

Flat timing on S22, T19 and P25
-------------------------------

``make flat-timing FLAT_JOBS=2`` on the top P25 (its timing-only sign-off
folder, ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` pointed there), the
slice S22 and the table T19, about 12 minutes::

    corner mode   check   WNS (ps)   TNS (ps)  failing  endpoints
    SS     func   setup       6.94       0.00        0      69254
    SS     func   hold       12.63       0.00        0      69254
    SS     shift  hold       12.63       0.00        0      69257
    FF     func   hold        1.22       0.00        0      69254
    FF     shift  hold       -1.52      -3.73        3      69257
    SS func    u_slice0..3  spread 56.5 / 62.1 / 77.0 / 56.7 ps, u_table 67.5 ps (limit 90.9)
    FF func    u_slice0..3  spread 52.1 / 58.4 / 38.0 / 62.9 ps, u_table 59.1 ps
    FAIL FF shift: hold WNS -1.5 ps, TNS -3.7 ps, 3 failing endpoints
    FLAT TIMING FAIL

Every partition edge now lies within the port-register limit at both
corners (P22: 105.0 ps at u_slice3 and 120.7 ps at the table at SS), and
setup and functional hold meet across the hierarchy. The one miss is
shift-mode hold from ``axil_wdata[13]``, ``[10]`` and ``[9]`` into the
register block's write-data registers at FF: flat timing picks its
reference register among all registers, the partitions' included, while
the top's hold stage gave these inputs 5 ps to spare against the top's
own pick, and the top's sign-off reads them met. The worst setup is each
slice's near-other decision into a miss entry's clock-gate enable
(+6.9 ps), the worst functional hold a scan hop between two heads at FF
(+1.2 ps).

On P25's final database: ``make scan-flush LEVEL=atc_top`` passes (24
chains, with S22 and T19 inside), ``make check-slvt`` passes (2.7% of 25,785
standard cells), ``make check-channels`` passes (11.83 to 11.93 um against
12 um), the top's floorplan check passes (24 of 24 chains, keep-out empty,
channels 11.83 to 11.87 um), and ``make check-clock-budget`` passes on S22
and T19.

IR drop on P25
--------------

``make ir-top`` and ``make ir-total IR_TOTAL_TOP=ir-top`` on P25's sign-off
folder, with S22's and T19's reports (``ir-top-fault`` was named after
``ir-top`` on the same command line and did not run once it failed)::

    VDD    1.23 %    8.61 mV at u_table (441.6, 100.2)     limit 2.00 %
    VSS    3.50 %   24.53 mV at wire7061 (190.7, 198.7)    limit 2.00 %
    IR TOP FAIL
    rail      atc_top   atc_slice   atc_table     total   limit
    VDD         1.23%       0.27%       0.27%     1.50%   3.00%
    VSS         3.50%       0.26%       0.24%     3.76%   3.00%
    IR TOTAL FAIL

The VSS worst point is a top cell, not a partition pin: ``wire7061``, a
BUFx16f SLVT buffer on core_clk's trunk at (190.08, 198.72), on the row
whose bottom edge touches the keep-out's top edge (163.2 to 203.2 x 168.7
to 198.7 um), where the keep-out cuts the grid's straps. Sign-off's own ir
check reads the same point (3.45%). That the keep-out's cut straps are the
cause is read from the location only; the drop map was not traced in this
pass. P19 read 1.07% for VSS, with no such buffer there. A placement
blockage of a row or two around the keep-out, or the trunk routed clear of
it, would be the next change.

Boundary paths on P25
---------------------

``make boundary-compare FLAT_JOBS=4`` on P25's sign-off folder and the flat
tables of the flat timing above: the planted cases behave (clean passes;
far, missing, unparsed and absent rejected), and the comparison fails::

    SS func   setup  2753 paths, views minus flat: median +29.6 ps (-19.2 to +99.7), 2,115 over 10 ps
              hold   2773 paths: median +24.6 ps (-61.0 to +36.9), 2,530 over 10 ps
    FF func   setup 1,387 and hold 2,175 pins over 10 ps (largest u_table/fw_rdata[15])
    BOUNDARY COMPARE FAIL

The top's timing on the partitions' views reads boundary slack about 25 to
30 ps kinder at the median than flat timing does (P18: +8.2 and +21.3 ps).
The difference was not traced further than on P18 (the views' ideal
clock edge at a partition pin against the partition's routed tree).

Cause of the boundary gap
-------------------------

The P25 gap was traced on four pins near their class medians, at SS and FF
in func, with and without derates, in sessions set up as
``boundary_views.tcl`` and ``flat_timing.tcl`` set theirs up (slacks within
0.1 ps of P25's tables). Each partition's models were written again from
its routed database as ``flow/common/views.tcl`` writes them, with one
setting changed at a time, and the whole boundary table was run again at SS
func with every derate removed.

The views are the optimistic side, and flat timing is not pessimistic.
``write_timing_model`` writes nominal values: the slice and table models
written with derates, without them and without clock uncertainty are
byte-identical. At the top, the 5% derates scale the views' clock-to-output
arcs, but setup and hold constraints are checks and are never derated. An
input pin's constraint folds in the partition's own tree and its path to the
register, which flat timing derates on both sides, so the views lose about
5% of tree plus path in setup and in hold alike.

=======================  =====  ======  ======  =====  ========  ==========  ===========
Pin (SS func)            Check  Views   Flat    Gap    Derate    Pin slew    Output arc
=======================  =====  ======  ======  =====  ========  ==========  ===========
u_slice0/hd_rwd_addr[15] setup  541.5   503.1   +38.4  +27.2     +8.1
u_slice0/hd_rwd_addr[15] hold   112.8   92.0    +20.8  +26.1     -4.1
u_table/s1_up_key[11]    setup  479.3   418.3   +61.0  +31.6     +22.0
u_table/s1_up_key[11]    hold   186.8   177.0   +9.8   +32.7     -17.2
u_slice0/mc_req_addr[3]  setup  439.5   448.2   -8.7   -0.5      +6.6        -12.8
u_slice0/mc_req_addr[3]  hold   191.4   166.8   +24.6  -1.3      -6.6        +30.2
u_table/s1_dn_data[71]   setup  432.1   447.9   -15.8  -0.9      +4.7        -8.5
u_table/s1_dn_data[71]   hold   187.3   155.6   +31.7  -1.7      -4.7        +26.8
=======================  =====  ======  ======  =====  ========  ==========  ===========

Slacks and terms are in ps, views minus flat. The remainder (up to 11 ps)
is the top's last trunk buffer, which drives the partition's whole
clock-pin capacitance as one lump on the views.

- Derate. Removed from both sides over all pins at SS func, it takes the
  median gap from +29.6 to +2.0 ps for setup and from +24.6 to +14.9 ps for
  hold (slice inputs +27 ps, table inputs +32 ps at SS, 15 to 20 ps at FF).
- Pin slew. ``views.tcl`` writes the models without ``set_driving_cell``,
  so every constraint is taken at a 0 ps transition, where the top drives
  the pins at 22 to 90 ps. Written again at the top's slews, the
  constraints move by exactly the terms above.
- Output arc. A view has one clock-to-output arc per edge, from the late
  analysis, which the top's hold check reads as well. Flat timing's early
  arrival at ``mc_req_addr[3]`` is 17.3 ps before its late one, and the arc
  stands a further 12 to 14 ps above the partition's own late arrival, for
  a reason not found (derates, uncertainty and load each left it
  unchanged).

So the top's sign-off on the views overstates boundary margins: on P25 the
worst boundary setup, ``u_slice3/rst_n`` at SS, reads +82.0 ps on the views
and +45.6 ps flat, and the worst boundary hold, ``u_slice1/hd_req_addr[6]``
at FF, +24.7 ps against +10.8 ps. No boundary path fails in flat timing,
which stays the judge at the partition edges. The 10 ps limit of the
comparison cannot be met by views written this way; closing it would need
views with the partition's OCV at each pin (early and late arcs, or 5% of
tree plus path as a margin), characterized at the top's pin slews, with an
early arc of their own for outputs. Only the slew part was tried. Shift mode
and the all-pin run at FF were not repeated without derates.

Flat timing and boundary paths on P27
-------------------------------------

``make flat-timing`` on P27's sign-off folder with S22 and T19::

    SS func    setup +6.9 ps, hold +9.4 ps
    SS shift   hold +3.5 ps
    FF func    hold -4.8 ps, one endpoint: the scan hop from head 3's walk
               into head 2's request output station, as at the top's sign-off
    FF shift   hold -4.8 ps, 6 endpoints: that hop, and AXI-Lite inputs into
               the register block's write-data and read-address registers
               (axil_wdata[30] -3.2 ps, axil_wdata[28] -2.9 ps, three more
               within 0.2 ps)
    FLAT TIMING FAIL

Every partition edge lies within the 90.9 ps limit at both corners (SS 58.2
to 89.6 ps, u_slice3 the widest; FF 48.3 to 64.3 ps). The AXI-Lite inputs
were given 10 ps to spare in the hold stage's shift mode for P26, against 5
on P25, and still miss here by up to 3.2 ps. Flat timing picks its
reference register among all registers, the partitions' included, and its
pick sits more than 10 ps later than the top's own at FF; the spare follows
a difference between two picks, not a path, and was not widened further.

``make boundary-compare`` on the same tables fails as on P25, for the cause
above (SS func: median +29.3 ps setup and +24.6 ps hold, 2,144 and 2,540
pins over 10 ps; FF func: +16.9 and +13.8 ps). The planted cases behave.

Top IR drop on P27
------------------

The keep-out's top row is split since P26, so no cell sits on the VSS rail
that the straps did not reach. On P27's sign-off folder::

    make ir-top        VDD 1.23% at u_table (441.6, 100.2), VSS 1.09% at u_slice2
                       (165.0, 84.8), limit 2%: IR TOP PASS
    make ir-top-fault  missing database, unparsed power, not a database and the
                       table at ten times its power (VDD 11.80%) rejected
    make ir-total      VDD 1.50%, VSS 1.35% against 3%: IR TOTAL PASS

Sign-off's own ir check on the same layout still reads 5.18% (VDD) and
3.42% (VSS), both at partition pin centres, where it draws each partition's
whole current; its worst top cell is 1.55% (VSS, a register of the south
input strip), against 3.45% on P25. The ECO hierarchy (E4's sign-off folder,
E2's slice report) gives the same figures, IR TOP PASS and IR TOTAL PASS;
``make ir-total`` needed the ECO levels' names passed in
(``IR_TOP_NAME``, ``IR_SLICE_NAME``), which it now takes.

On P27's final database: ``make scan-flush LEVEL=atc_top`` passes (24
chains, with S22's and T19's inside), ``make check-slvt`` reads 4.2% SLVT
of 27,200 standard cells (2.7% on P25; the slew margin's buffers and the
repair's swaps), the channels lie within 11.83 to 11.93 um, and ``make
check-floorplan`` passes, the keep-out empty. ``make handoff`` and ``make
handoff-eco`` collected every level's files on P27 (HANDOFF PASS, HANDOFF
ECO PASS), the top's views written a corner a session by ``make
atc_top-views``.

Project checks on P28 and E5
----------------------------

``make flat-timing`` on P28's sign-off folder with S22 and T19::

    SS func    setup +6.9 ps, hold +8.7 ps
    SS shift   hold +1.3 ps (axil_araddr[0])
    FF func    hold +4.5 ps (inside the slices); the scan hop met
    FF shift   hold -0.08 ps, one endpoint: axil_araddr[0] into the register
               block's read-address register (axil_araddr[3] 0.00 ps,
               axil_wdata[5] +1.8 ps)
    FLAT TIMING FAIL

The top's own sign-off read that endpoint at +11.8 ps: the hold stage gave
the AXI-Lite inputs 20 ps to spare from core_clk's reference in shift mode,
the routed wires and the repair on the routed database took about 18 ps of
the 30 ps or more that the global route's estimate showed, and flat
timing's reference
lies 11.9 ps earlier than the top's. The spare is 30 ps from commit
4348573 (P29). Every partition edge lies within the 90.9 ps limit at both
corners (SS 58.0 to 89.6 ps, FF 47.6 to 64.0 ps).

On the ECO hierarchy (E5's sign-off folder with E2's slice): FLAT TIMING
PASS, setup +7.0 ps, SS hold +4.9 ps (shift), FF hold +0.6 ps (shift, the
same input), edges within 90.1 ps.

``make boundary-compare``: BOUNDARY COMPARE FAIL as before (SS func median
+29.4 ps setup and +24.6 ps hold, 2,141 and 2,540 of about 2,770 pins over
10 ps), for the cause above; its planted cases behave.

``make ir-top`` VDD 1.23%, VSS 1.09% (IR TOP PASS), ``make ir-top-fault``
rejects its four faults, ``make ir-total IR_TOTAL_TOP=ir-top`` 1.50% and
1.35% (IR TOTAL PASS); the same on E5 with E2. ``make scan-flush
LEVEL=atc_top`` passes (24 chains), SLVT 4.1% of 27,261 standard cells,
channels 11.83 to 11.93 um, ``make check-floorplan`` and ``make
check-clock-budget`` pass, and ``make atc_top-views handoff handoff-eco``
gives HANDOFF PASS and HANDOFF ECO PASS.

Project checks on P29 and E6
----------------------------

``make flat-timing`` on P29's sign-off folder with S22 and T19, the AXI-Lite
inputs' spare at 30 ps::

    SS func    setup +6.9 ps, hold +8.9 ps
    SS shift   hold +8.9 ps (the AXI-Lite inputs from +11.2 ps)
    FF func    hold +4.5 ps (inside the slices)
    FF shift   hold +4.6 ps (axil_wdata[16] +4.7 ps, axil_araddr[0] no
               longer among the worst)
    FLAT TIMING PASS

Every partition edge lies within the 90.9 ps limit in all four slice
placements (SS 58.0 ps at u_slice2 to 89.8 ps at u_slice3, FF 47.8 to 65.3
ps). On the ECO hierarchy (E6's sign-off folder with E2's slice): FLAT
TIMING PASS, setup +7.0 ps, hold +4.5 ps at FF, edges within 90.2 ps.

``make boundary-compare``: BOUNDARY COMPARE FAIL as before (SS func median
+29.4 ps setup and +24.6 ps hold, 2,142 and 2,544 pins over 10 ps), for
the cause above; its planted cases behave.

``make ir-top`` VDD 1.23%, VSS 1.09% (IR TOP PASS), ``make ir-top-fault``
rejects its four faults, ``make ir-total IR_TOTAL_TOP=ir-top`` 1.50% and
1.35% (IR TOTAL PASS); the same on E6 with E2. ``make scan-flush
LEVEL=atc_top`` passes (24 chains), SLVT 4.1% of 27,312 standard cells,
channels 11.83 to 11.92 um, ``make check-floorplan`` and ``make
check-clock-budget`` pass, and ``make atc_top-views handoff handoff-eco``
gives HANDOFF PASS and HANDOFF ECO PASS.

Project checks on P32 and S27
-----------------------------

``make signoff-own`` (the recipe of make signoff's step, with its sign-off
prerequisites taken as made) on the sign-off folders of P32, S27 and T20,
on commit 8e42f93's scripts, 22 minutes:

=========================  ===================================================
Check                      Result
=========================  ===================================================
four-state                 XCHECK PASS; its planted fault rejected
scan flush                 PASS: slice 4 chains, table 4, top 24
SLVT share                 slice 13.9% of 41,405, table 19.2% of 28,053,
                           top 4.3% of 26,918 standard cells (limit 35%)
floorplan, slice           PASS: utilization 54.9% on the placed database
                           (target 54% +/- 3), 360 spares (1.01% of 35,787),
                           101 and 101 within 20 um of the rights checks
floorplan, channels, top   PASS: rows 11.856 um, corridors and strips to
                           11.928 um (limit 12 um)
clock budget               PASS: slice 382.7 / 280.3 / 222.7 ps against 365 /
                           272 / 221 +/- 6% (SS +17.7 ps of 22), table 540.3 /
                           404.3 / 329.0 against 540 / 404 / 329
flat timing                FLAT TIMING PASS: setup +5.7 ps at SS
                           (u_fill.fill_key[10] to req_partner[81] in a
                           slice), hold +20.1 ps at SS and +5.0 ps at FF;
                           partition edges within 73.8 ps at SS and 67.8 ps
                           at FF (limit 90.9 ps)
boundary compare           BOUNDARY COMPARE FAIL: SS func median +3.6 ps setup
                           and +29.8 ps hold (views minus flat), 1,950 and
                           2,483 of 2,793 pins over 10 ps, from -125.9 ps
                           (u_slice1/hd_rwd_addr[0]) to +119.5 ps; its
                           planted cases behave
IR, top                    IR TOP PASS: VDD 1.23%, VSS 1.08%; its faults
                           rejected
IR, summed                 IR TOTAL PASS: VDD 1.50%, VSS 1.34% (limit 3%)
hand-off                   HANDOFF PASS, after make atc_top-views in a make of
                           its own
=========================  ===================================================

The boundary compare fails for the cause above (views with no OCV, no pin
slew and one late output arc); its median setup difference fell from
+29.4 ps (R2) to +3.6 ps while its spread widened, and the pins at the
ends of that spread (the slices' ``hd_rwd_addr[0]`` and ``dn_data`` bits)
were not traced on this run. Every timing figure rests on the
typical-only SRAM views and is an estimate.

On the ECO hierarchy (E7T with E7 and T20), ``make signoff-eco-own`` with
its prerequisites taken as made, 11 minutes: FLAT TIMING PASS (setup
+5.5 ps at SS, hold +20.1 ps at SS and +5.0 ps at FF, every partition edge
within 74.7 ps at SS), IR TOP PASS (VDD 1.23%, VSS 1.08%), IR TOTAL PASS
(1.50%, 1.34%) and HANDOFF ECO PASS.
