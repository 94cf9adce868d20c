atc_slice clock tree and routing
================================

S11's placed ``atc_slice`` was taken through clock tree synthesis, timing
repair, global and detailed routing, fill and GDS. S15 stopped in detailed
routing; S16 and S18 reached GDS and a whole sign-off run (below).
The SRAMs have a typical-only fakeram view, derated by 10% in the SDC, so
every slack here is an estimate.

.. image:: atc_slice_routed.png

The picture is S27's final slice (flow/common's
layout_dump.tcl and layout_image.py, ``make atc_slice-report
STAGE=6_final``).

Clock tree
----------

The slice has 79 clock gates and 634 ungated flops. Its tree is built with
the settings that the table's record describes: clock wires estimated on
M5, BUFx12 only, the scan chains stitched again by clock gate (3,591 hops
between clock groups down to 183) and the SRAM clock pins held back from
the tree and hung on it afterwards. Each run below started from S11's
``3_place.odb``.

S12 hung each SRAM on the leaf of its nearest ungated flop. Setup repair
started at -135.9 ps and was still at -62.4 ps after 1,310 iterations, when
it was stopped. S13 hung each SRAM on the leaf of the nearest flop that
captures its read data. That leaf was up to 100 um of wire away from the
SRAM's clock pin, which is on the macro's west edge, and the SRAM came out
last in the tree::

     78.5  364.1 ^ clkbuf_leaf_6_u_fill.decide_clk/Y (BUFx12_ASAP7_75t_L)
     98.9  463.0 ^ u_req_b.u_macro/clk (fakeram7_64x256)
    239.8  702.8 v u_req_b.u_macro/rd_out[203] (fakeram7_64x256)
    ...
   -145.2   slack (VIOLATED)

The read path through the SEC-DED syndrome and the way match is the
longest in the slice, so S14 hangs each SRAM on the clock net of the clock
gate nearest its clock pin (``SRAM_CLOCK_SOURCE = gate``), one gated branch
ahead of the flops. Before repair the SRAM paths then left the worst
group, and the worst paths were ``rst_n`` into clock-gate enables (-136.9 ps)
and control paths of 20 to 30 cells from ungated flops (at about 365 ps)
into gated groups whose flops sit at 275 to 295 ps. The means of the two
kinds of flops are equal (336.7 and 334.2 ps), so the loss comes from the
spread of the gated branches, not from the ungated tree. Repair stalled at
-66.3 ps as before. ``-balance_levels`` is obsolete in this OpenROAD
(CTS-0132) and built the same tree.

S15 is S14 with ``TNS_END_PERCENT = 20``. Setup repair ended at -12.9 ps
(TNS -921.3 ps, 173 endpoints) and hold repair met its margin with 1,031
buffers, in 12 min 25 s.

Global routing
--------------

Global routing of S15 converged after a few extra iterations (6 tracks
over in 2 tiles after the fifth) with no overflow::

    Total          1568764        574853           36.64%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 398069 um

On the global route's parasitics setup started at -103.5 ps on an SRAM's
write data, since the SRAMs are now clocked a branch early, and repair
brought it to -43.1 ps over 930 failing endpoints. Hold repair added 277
buffers. The stage took 31 minutes, nearly all of it repair. The flow's
report after the last incremental route reads::

    tns max -8157.70
    wns max -51.73
    core_clk period_min = 960.73 fmax = 1040.88
     391.69 source latency u_fill.queue_write[0]$_SDFF_PN0_/CLK ^
    -158.89 target latency u_fill.g_queue[3].u_gate.u_icg/CLK ^
     262.80 setup skew

Detailed routing
----------------

Detailed routing of S15 runs at 4 threads and is much slower than the
table's. Its first pass took 22 minutes and left 15,621 violations (the
table's took under 5 minutes and left 10,382), and the next passes left
2,788 and then about 2,470. The run had not finished when this record was
written, so the slice has no ``6_final`` database, no GDS, no views and no
whole sign-off run yet.

S16
---

S16 starts again from S11's ``3_place.odb`` with four changes, all made
in the clock-tree stage or later:

- Each scan chain now starts at the flop nearest its ``scan_in`` pin and
  ends at the flop nearest its ``scan_out`` pin, 6 to 9 um away, and each
  ``scan_in`` gets a port buffer (``scan_ends.tcl``, ``scan_order.tcl``).
- Every clock gate is resized from ICGx1 to ICGx3 before the tree.
- Repair keeps a 20% slew margin.
- Global routing keeps half of M2 and 30% of M3 free
  (``flow/atc_slice/global_route.tcl``), because M2 held most of S15's
  first-pass markers.

The tree's setup repair ended at +0.4 ps (S15: -12.9 ps) with 1,036 hold
buffers. Global routing converged with no overflow (398,011 um, 38.5% of
the resources), and repair on its wires ended at -38.5 ps (S15: -51.7 ps)
on an SRAM's write data, with 129 hold buffers. Detailed routing at 8
threads converged in six passes and 51 minutes::

   passes      1       2      3      4    5    6
   markers  12,586  2,110  1,743    32    9    0

The flow's final report reads -50.3 ps at SS (``u_fill.queue_read[0]`` to
the write data of ``u_req_a.u_macro``) and 259.6 ps of setup skew between
an ungated flop and a clock gate. S16 does not have the partition grid of
``partition_grid.rst`` or the branch balance of ``clock_balance.rst``,
which came later and start from the floorplan and the clock tree.

S17
---

S17 is the slice from an empty build folder on the committed files of
bd76677, at 6 threads: the partition grid of ``partition_grid.rst`` and the
branch balance of ``clock_balance.rst`` on top of S16's changes. The
balance added 302 buffers in two passes (136 branches short of 420.1 ps,
then 14). The tree's setup repair ended at +0.1 ps with 1,343 hold
buffers. Global routing converged with no overflow (406,989 um, 40.0%),
and repair on its wires ended at -9.1 ps (S16: -38.5 ps) on a clock gate's
enable in ``u_miss``, with 424 hold buffers. Detailed routing's first pass
left 15,515 markers (S16: 12,586), and the run had not finished when this
record was written, so S17 has no GDS and no sign-off run.

S18
---

S18 is the slice from an empty build folder on a machine that replaced
the one of S17, at 6 threads, on the files of 9591db3: S17's flow with a
port buffer on each ``scan_out`` port (the stitch adds one where only a
tie cell drove the port). The whole flow took 112 minutes (clock tree
701 s, global route 828 s, detailed route 4,591 s). The balance added
396 buffers in three passes (142 branches short of 430.2 ps). The tree's
setup repair ended at +0.04 ps with 203 hold buffers. Global routing
converged with no overflow (409,046 um, 40.2%); repair on its wires
ended at -46.8 ps on a clock gate's enable in ``u_miss`` (the flow's
report after repair -64.2 ps), with 258 hold buffers. Detailed routing
went from 11,158 markers after the first pass to none, and the flow's
final report read -91.9 ps setup (TNS -18.8 ns) and +5.3 ps hold. S18
did not reproduce S17's global-route figure (-9.1 ps): the two runs
differ in the scan_out buffers and the machine, and the tree's repair
inserted 203 hold buffers against S17's 1,343. The cause was not traced.

Sign-off of S18
~~~~~~~~~~~~~~~

``signoff run signoff/atc_slice.toml -j 4 --record``, 15 minutes. The
first run ended SIGNOFF FAIL only because IR drop now passes under the
pending row of S16 (0.27%, 1.9 mV, with the partition grid), so the row
was removed and the run repeated; its verdict and figures are in
``runs/signoff.csv``, and its failing checks in the table below::

    SIGNOFF OPEN atc_slice (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Everything that failed is on ``signoff/pending``. The passing checks include IR
drop, DRC, LVS, equivalence, bench, coverage (100% of lines and
branches), mutants (86.7% and 95%) and gate simulation; clock-pin slew
now passes (42.9 ps at TT, against S16's 164.9 ps). Power is 38.5 mW,
24.9 of it the SRAMs' own figure.

==========  ===============================================================
Check       Figure
==========  ===============================================================
slack       setup -91.9 ps at SS, ``u_fill.queue_read[0]`` into the write
            data of ``u_req_b``'s SRAM (653 of 16,798 endpoints, 18.74 ns
            in all); hold +6.8 ps
clocks      port-register skew 60.1 ps at SS against 45.45 ps (58 of 5,216
            port registers over, ``u_req.decide_status[0]`` early)
electrical  35 pins over the 320 ps slew limit at SS and TT, 43 at FF,
            worst 335.8 ps at SS on the 93 loads of one BUFx10
            (``place8721``); the scan outputs now have port buffers
==========  ===============================================================

The mutants check passes but names two survivors: the clock of one
header gate inverted, and bit 0 of the constant in ``u_miss``'s reset
branch of ``up_entry``. Slack and power rest on the typical-only fakeram
views, so they are estimates.

S19
---

S19 is the slice on the files of d32a1e3 at 6 threads, from an empty
results folder: S18's flow with 360 spare cells placed after global
placement (``spares.tcl``: 36 clusters of ten gates on one tie-low cell,
eight clusters at the two rights checks), the 0.5 um edge keep-out of its
own wires, the repair of design rules after the scan reorder (acae83d),
and threads fixed per level. Clock tree 8 min 11 s, global route 13 min
14 s, detailed route 71 min 12 s. The balance added 267 buffers (five
branches short of 411.2 ps after three passes) and the tree's repair 1,410
hold buffers. Global routing had no overflow (405,258 um) and repair on
its wires ended at -23.3 ps setup with 134 more hold buffers. Detailed
routing went from 11,895 markers in its first pass to none after five. The
flow's final report read -38.5 ps setup and +3.0 ps hold.

S18 and S19 differ in the spares, the edge keep-out and the repair after
the scan reorder, so S19 does not show whether the slice repeats at a fixed
thread count; the threads of every stage are now pinned (slice 6, table 5,
top 12) for the runs that follow.

S19's sign-off found the 396 spare and tie cells on no supply net
(``grid``), because ``global_connect`` passes over do-not-touch cells.
``spares.tcl`` now connects them itself (7487a6e), and S19's routed
database got the same connection from a one-off script before the run
below; placement and wiring were not touched.

Sign-off of S19
~~~~~~~~~~~~~~~

``signoff run signoff/atc_slice.toml -j 4``, 15 minutes::

    SIGNOFF FAIL atc_slice (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed only because the figures moved from S18's row, and the
run was repeated with ``--record``. The outline goal, IR drop (0.27%),
DRC, LVS, equivalence, bench, coverage, mutants (90% and 95%) and gate
simulation pass. Power is 38.2 mW. The floorplan check counts 360 spares,
0.94% of 38,286 cells on the routed database, with 103 and 101 within
20 um of the Req and RwD rights checks.

==========  ==================================  ==================================
Check       S18                                 S19
==========  ==================================  ==================================
setup       -91.9 ps, 653 endpoints             -38.5 ps, 192 endpoints,
                                                ``u_fill.queue_read[0]`` into
                                                ``u_req_b``'s SRAM ``wd_in[90]``
hold        +6.8 ps                             +3.4 ps
port skew   60.1 ps at SS (58 over)             55.2 ps at SS (46 over),
                                                ``u_req.decide_slot[1]`` early
slew pins   35 at SS, 43 at FF                  25 at SS and FF, 19 at TT,
                                                worst 342.4 ps at FF
latency     382.2 / 283.7 / 229.5 ps            362.3 / 269.0 / 217.9 ps
(SS/TT/FF)
==========  ==================================  ==================================

The setup miss is still the fill queue's read select into the SRAM write
data: the queue register is clocked about 150 ps after the SRAM, which the
read paths out of the SRAM need. The mean arrivals lie within the slice's
insertion-delay budget (380, 285 and 230 ps, 6% tolerance).

Write-disable ECO on S19
~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-layout`` (``flow/atc_slice/eco.tcl``, 3 threads) read S19's
routed database. In the base netlist ``u_rwd.decide_write`` reaches the
status logic at one pin, ``_52340_/A2``, the AO21 that forms
``out_status[0]``, and the ECO makes that pin read
``!decide_write || decide_wdis``: an INVx2 and a NAND2x1 of the spare
cluster ``spare_core_9``, about 11 um from the gate, on the QN nets of the
two flops. The clusters placed for the RwD check sit 52 um away, because
their centre was taken with the decide-stage header registers. Routing
went from 611 markers to none in five passes and rerouted 352 nets, the
fillers went back to the same names and places, and ``make eco-moves``
counts 100.00% of 83,155 placed instances unmoved (the planted case with
2,719 moved cells is rejected at 96.73%).

``signoff run signoff/atc_slice_eco.toml -j 6 --record``, 14 minutes::

    SIGNOFF OPEN atc_slice_eco (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

It passed ``frozen`` (pins, pin
order, outline, placement, clock tree and base layers against S19),
equivalence with the resynthesized patched RTL, the patched bench, gate
simulation, DRC and LVS. Setup (-38.5 ps on 197 endpoints), port skew
(55.3 ps) and the slew pins are the base's own misses. The top with the
ECO slice was not signed off in this record.

Results
-------

=====  =====================================  ============  =========  =========  =========  ========  ========
Run    Change                                 Stage         WNS (ps)   TNS (ps)   Hold (ps)  Overflow  Hold buf
=====  =====================================  ============  =========  =========  =========  ========  ========
S11    placed (trial)                         placement     -4.0       -20.6      -8.4 (1)
S12    SRAMs on nearest ungated flop          CTS, repair   -62.4 (2)
S13    SRAMs on nearest read-data flop        CTS, repair   -63.5 (2)
S14    SRAMs on nearest clock gate's net      CTS, repair   -66.3 (2)
S15    S14, ``TNS_END_PERCENT = 20``          CTS           -12.9      -921.3     +10.0                1,031
S15                                           global route  -51.7      -8,157.7   +10.0      0         +277
S16    S15 with chain ends, ICGx3, slew       CTS           +0.4       0          +10.0                1,036
       margin, M2/M3 room in global route
S16                                           global route  -38.5      -4,227.6   +10.0      0         +129
S16                                           routed (3)    -50.3      -5,577.1   -1.1       0
S17    S16 with partition grid and branch     CTS           +0.1       0          +10.0                1,343
       balance, from the floorplan
S17                                           global route  -9.1       -10.5      +10.0      0         +424
S18    S17 with scan_out port buffers         CTS           +0.0       0          +10.0                203
S18                                           global route  -46.8      -4,757.1   +10.0      0         +258
S18                                           routed (3)    -91.9      -18,755.8  +5.3       0
=====  =====================================  ============  =========  =========  =========  ========  ========

WNS and TNS are setup at SS and hold is at FF, as the flow's repair saw
them with both corners loaded and estimated parasitics. (1) is with ideal
clocks. (2) is where repair stood when the run was stopped. Hold is the
repair's own figure, which includes its 10 ps margin. (3) is the flow's
final report on the extracted wires, with hold without margin.

Open points
-----------

- The gated branches of the slice's tree spread from about 160 to 435 ps,
  which costs up to 95 ps on control paths from ungated flops into early
  gated groups. Balancing the shallow gated branches by hand (delay
  buffers after their gates) is the next change to try.
- ``rst_n`` reaches clock-gate enables through a long buffer tree from the
  south edge and is among the worst paths after the tree.
- Detailed routing is too slow to iterate on. Its cause was not examined
  in this pass.

S20: leaf balance, SRAM clock shift and a wider slew margin
-----------------------------------------------------------

S20 is the slice with three changes on S19's flow, run at 5 threads in a
separate work folder (the pinned count is 6, so the run does not repeat
S19's figures exactly):

- ``clock_skew.tcl`` runs after the common branch balance. Every leaf net
  that ends early against the mean of all registers gets a chain of its
  own, since the tree builder's subtree behind ``u_req.u_match_gate`` split
  into halves 40 ps apart and left the decide registers 55 ps early in S19.
  A gated branch whose latest leaf already ends late first gives back chain
  stages ahead of its gate. The SRAM clocks are shifted by what their read
  and write slack allow, and the tree's cells are held from repair.
- Hold is repaired to 15 ps, because S19 lost 6.6 ps of hold between the
  repair on global routes and sign-off.
- The repair after global routing works to half the slew limit, since
  global-route estimates read the slew of S19's high-fanout reset buffer
  (``place8112``, 89 loads) at 184.6 ps against 342.4 ps routed.

Only the timing checks were run (``signoff run signoff/atc_slice.toml
--only slack,clocks,electrical``)::

    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.029454 ns, u_req_a.u_macro/rd_out[189] to u_req.decide_read$_DFF_P_/D; 168 of 16798 endpoints miss
    FAIL  clocks       10 of 11 items passed
          fail pending/*: nothing fails under the pending row atc_slice:clocks: remove the row
    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row atc_slice:electrical: remove the row

==============  ===========================  ===========================
Figure          S19                          S20
==============  ===========================  ===========================
setup at SS     -38.5 ps, 192 endpoints      -29.5 ps, 168 endpoints
                                             (SRAM read into the decide
                                             register)
hold            +3.4 ps                      +6.2 ps
port skew       55.2 ps at SS (46 over)      26.5 ps, passes
slew pins       25 at SS and FF              none
latency (SS,    362.3 / 269.0 / 217.9 ps     381.5 / 281.5 / 225.9 ps,
TT, FF)                                      within the budget
==============  ===========================  ===========================

S20 started from S19's placed database, whose spare cells predate their
supply connection in ``spares.tcl``, so a one-off script joined them and the
cells added by repair to VDD and VSS before detailed routing. Repair after
the tree added 2,591 hold buffers (S19: 1,410). The whole sign-off (DRC,
LVS, equivalence, IR and the function checks) was not run on S20, the top was not built on its views, and the write-disable
ECO still stands on S19. The open rows of signoff/pending keep S19's
figures until S20 has a whole run.

S21 and S22: repair on the routed database
------------------------------------------

S21 is the release run's slice flow (commit 2d94b9e's flow files; the
slice's own are unchanged since the release commit), built from an empty
build folder at 6 threads, with the repair stage ``route_repair.tcl``
between the detailed router and fill (flow/common; its record is T18 in
atc_table_routed.rst). Detailed routing took 88 minutes, and the router's
database read setup -23.2 ps at SS (TNS -2,166.5 ps) on extracted wires.
The stage swapped 240 cells to faster masters and read +0.1 ps. Its whole
sign-off run (``--record``):

.. code-block:: text

   SIGNOFF OPEN atc_slice (not signed off): 27 passed; open: slack
   fail setup/func/SS: -0.000555 ns, scan_en to u_req.u_input_gate.u_icg/SE;
        1 of 16798 endpoints miss

The release run's miss (the SRAM read into the decide registers, -28.4 ps)
is gone; as on the table, the one miss left is ``scan_en`` into a clock
gate's SE pin through a scan enable tree that is all SLVT already. S22 is
S21 with the stage run again as of commit 98291c1, which may swap the
balance stages ahead of such a gate to slower masters: it swapped two, and
the flow read +3.5 ps (hold +4.5 ps).

===========  =========================  =========================
Figure       release run (R1)           S21
===========  =========================  =========================
setup SS     -28.4 ps, 180 endpoints    -0.6 ps, 1 endpoint
hold         +6.1 ps at FF              +4.5 ps at FF
port skew    26.5 ps at SS              33.1 ps at SS
clock slew   42.0 ps                    42.8 ps
latency      381.4 / 281.4 / 225.9 ps   402.2 / 297.4 / 238.7 ps
             (SS / TT / FF)             (5.8% over the budget at SS)
IR drop      0.27%                      0.27%
power        38.5 mW                    38.7 mW
cells        40,680 placed, 71.3%       40,959 placed, 71.5%
===========  =========================  =========================

Every figure rests on the typical-only SRAM views and is an estimate.

S22's whole sign-off run (``--record``), on S21's router database with the
repair stage of commit 98291c1:

.. code-block:: text

   SIGNOFF PASS atc_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

===========  ===================================================
Figure       S22
===========  ===================================================
setup        +3.5 ps (SS, the worst corner)
hold         +4.5 ps (FF)
port skew    34.5 ps at SS against 45.45 ps
clock slew   42.8 ps at TT against 60 ps
latency      402.4 / 297.5 / 238.8 ps at SS / TT / FF against
             the budget of 380 / 285 / 230 ps (5.9%, 4.4%, 3.8%
             over, within the 6% tolerance)
IR drop      0.27%
power        38.7 mW
cells        40,959 placed, 71.5% utilization
mutants      90% and 95% in control
===========  ===================================================

DRC, LVS, equivalence, gate simulation (24 of 24), bench (15 of 15),
routing and crossings pass. S22 was built from the commits of its flow
(2d94b9e's slice files, the repair stage of 98291c1) in a build folder that
already held S21's earlier stages; a run from an empty build folder is the
release run's to give. The write-disable ECO has not been laid on S22.

S22's routed picture was drawn the same way; the file now holds S24's.

Write-disable ECO on S22
------------------------

``make eco-layout eco-moves`` (``flow/atc_slice/eco.tcl``, 3 threads) on
S22's routed database. Its first attempt stopped with FLW-0972: in S22
``u_rwd.decide_write``'s QN net reaches the status gate ``_52340_/A2`` and
a hold buffer, ``hold11797``, that feeds only the next flop's scan input.
The script now counts a buffer whose loads are only scan inputs, through
more such buffers, as part of the scan path (commit 1ec8def). The second
attempt rewired ``_52340_/A2`` to ``!decide_write || decide_wdis`` through
the spares ``spare_core_10_0`` (INVx2) and ``spare_core_10_3`` (NAND2x1);
the router went from 536 markers to none in seven passes. ``make
eco-moves`` counts 100.00% of 84,547 placed instances unmoved (0 moved,
removed, resized or added; ECO MOVES PASS), after its planted case with
2,765 moved cells is rejected at 96.73%.

``signoff run signoff/atc_slice_eco.toml -j 3 --record``, 27 minutes beside
other runs::

    SIGNOFF FAIL atc_slice_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
          fail pending/*: nothing fails under the pending row atc_slice_eco:slack: remove the row

Every check passed, frozen (pins, pin order, outline, placement, clock
tree and base layers against S22), equivalence with the patched RTL, the
patched bench (15 of 15), gate simulation (24 of 24), mutants, DRC, LVS
and IR among them. Setup (+3.0 ps) and hold (+4.5 ps) meet; slack failed
only because the pending row from the release run's ECO still stood. That
row is removed (commit 38484dd). ``signoff run signoff/atc_slice_eco.toml
--only slack -j 4`` after its removal: ``PASS slack``, setup +3.0 ps and
hold +4.5 ps (SIGNOFF PARTIAL, since only that check ran). A whole ECO
sign-off run after the removal was not made.

The ECO's route at six threads
------------------------------

``flow/atc_slice/eco.tcl`` on S22 ran again at 6 threads (the make rule's
command with ``NUM_CORES=6``, in a scratch work folder), beside the top's
detailed route. Its router took the same seven passes with the same
markers as E2's at 3 threads (536, 522, 522, 8, 2, 2, 0) in 52 minutes,
and the DEF files written from the two databases differ in no line. So
the ECO's layout does not depend on its thread count between 3 and 6, and
``make eco-layout`` now runs at 6 (scripts/eco.mk), which shortens the
longest chain of ``make signoff`` (slice, ECO, ECO sign-offs).

S23: the mended miss entries
----------------------------

S23 is the slice on the RTL of commit 98913b1 (the miss-entry mend: a late
mark for each slot and the owed turn between the channels) with the flow
files of d825a04, from an empty build folder at 6 threads. Synthesis gave
34,398 cells against R2's 33,571. Clock tree 15 min 47 s, global route
56 min, detailed route 1 h 59 min (13 passes, 20,497 markers in the first,
none after the last), repair on the routed database and finish about
35 minutes. Its whole sign-off run on c59a71c's checkout, without
``--record``:

.. code-block:: text

   SIGNOFF FAIL atc_slice (not signed off): 25 passed; failed: slack,
   clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
   levels, faults
   fail setup/func/SS: -0.025343 ns, u_miss.g_entry[1].stored_state[0] to
        u_miss.replay_header[27]; 34 of 16903 endpoints miss
   fail hold/func/FF: -0.057208 ns, u_req.decide_header[20] to
        u_req.decide_header[7]/SI; 28 of 16903 endpoints miss
   fail port_skew/func/SS/core_clk: 0.11725 ns (at most 0.04545),
        u_req.decide_header[16]/CLK at 0.5345, mean 0.4172
   fail slew/func/TT: 196.32 ps (at most 60), u_req.decide_header[16]/CLK;
        26 of 5251 pins over
   fail slew/func/SS: 15 pins over; worst _60378_/A2 0.3913 ns (at most 0.32)

===============  ===========================  ===========================
Figure           S22                          S23
===============  ===========================  ===========================
setup at SS      +3.5 ps                      -25.3 ps, 34 endpoints
hold at FF       +4.5 ps                      -57.2 ps, 28 endpoints
port skew        34.5 ps at SS                117.3 ps at SS (445 over)
clock slew       42.8 ps                      196.3 ps (26 pins over)
data slew pins   none                         15 over at SS
hold buffers     not recorded                 2,719 (tree) + 1,720 (global
                                              route)
cells            40,959 placed, 71.5%         44,716 placed, 73.3%
global route     no overflow (S19, 405,258    no overflow after 27 extra
                 um)                          iterations, 433,336 um
power            38.7 mW                      39.5 mW
IR drop          0.27%                        0.27%
mutants          90% and 95%                  86.7% and 95%
===============  ===========================  ===========================

Every timing figure rests on the typical-only SRAM views and is an
estimate. DRC, LVS, equivalence, the bench (with the new runs),
coverage, gate simulation (24 of 24), crossings, routing and IR pass.

The misses share one cause. The leaf net ``clknet_4_9_0_u_req.match_clk``
(a BUFx12 driving nine sinks, 45 fF) reaches the decide registers of the
Req channel with 192 ps of slew and 63 ps of wire delay at FF, so those
registers are clocked about 120 ps after the mean. Its eight register
sinks lie within 4 um of the driver (x 42.4 to 46.6 um, y 18.3 to
18.8 um), with one dummy load of the tree 19 um to the west, yet the
routed net carries 39.0 fF of wire and pin (SPEF), as do its neighbours
``clknet_4_8_0`` (31.4 fF) and ``clknet_4_10_0`` (41.2 fF), against
7.6 fF for ``clknet_4_11_0``. A scratch run outside the flow destroyed
the wires of the ten clock nets with the most capacitance for their pin
spread and routed them again on S23's database (incremental global and
detailed route, seven passes, 759 markers to none, after a first attempt
stopped on DRT-1231 at an SE pin whose net was then added). The leaf came
back with 39.6 fF, and hold into ``u_req.decide_header[7]`` read -60.6 ps
at FF, so the load is not a routing detour that a second route removes.
Whether it is coupling in the crowded region or the tree's dummy load was
not separated. Their hold from the
read registers and from the next scan flop then needs more than the
tree's repair gave on placement estimates (-57 ps at FF), and the same
late clock is the port skew and clock slew miss. The global route needed
27 extra iterations to clear overflow around the Req copy's SRAM read
data (``req_read_b``), where the decide registers sit, and its repair
found 1,034 hold endpoints, whose 1,720 buffers went partly into setup
paths (five in series on the worst one, into ``u_miss.replay_header``).
The repair on the routed database took setup from -113.2 to -25.3 ps with
698 swaps, but swaps cannot move the hold of the late leaf.

Not yet tried: a tree for ``u_req.match_clk`` whose leaves drive less
load (smaller clusters, no dummy load on them), or less congestion around
the decide registers, judged at global route before detailed routing. The write-disable ECO, the top and flat timing were not run on
S23's views for sign-off. Of the slice's 30 drawn mutants four survive,
one of them in the new turn logic (``!room`` inverted in ``starved``,
which only changes which channel is owed); the slice bench has no
starvation run yet.

S24: the tree on extracted wires, and a timing ECO after routing
----------------------------------------------------------------

S23's skew was read on its databases at SS before anything was changed.
Placement estimates put the routed clock arrivals 26 ps rms and up to
108 ps off the extracted ones, and a global route 27 ps rms and up to
92 ps. Read without coupling capacitance, the replay registers' clock came
96 ps earlier, half of it on two trunk nets of ``core_clk``
(``delaybuf_24`` and ``delaybuf_25``), and the spread of all register
arrivals fell from 164 to 102 ps. The decide registers' leaf kept a dummy
load of the tree 19 um from its buffer, which the long-leaf balance had
moved among the registers. S24 changes the slice's tree in four ways:

- the tree builder adds no dummy loads (``-dont_use_dummy_load``, as on
  the table);
- every clock net that clocks no register gets the tree's double-spaced
  rule ahead of global routing (423 nets);
- the branches are balanced once more on the flow's own global route,
  after its repair, and setup and hold are repaired again after that
  balance (``post_global_route.tcl``, now shared with the table);
- the repair on the routed database runs its skew pass from 38 ps.

S24 started from S23's placed database (same synthesis, floorplan and
placement) at 12 threads, on commits 0bc96bd and 8511785. Clock tree
10 min 43 s (2,590 hold buffers), global route 29 min, detailed route
1 h 23 min (clean). The global route needed 28 extra iterations and ended
without overflow (432,861 um). Its repair left setup at -34.4 ps on
estimates with 226 hold buffers (S23: 1,720). The balance on that route
took 40 chain stages out of late branches and added 20, and setup then
read -52.9 ps on estimates, mostly clock-gate enables in the miss entries.

On the routed tree every item of sign-off's clocks check passes
(``signoff run --only clocks``; its one failing item was S23's pending
row, which must go), and so they do after the ECO below:

===================  =========================  =========================
Figure               S23                        S24
===================  =========================  =========================
port skew at SS      117.3 ps (445 over)        35.2 ps
clock slew at TT     196.3 ps (26 pins over)    45.0 ps
mean arrival         417.2 / not read /         366.0 / 273.2 / 221.5 ps
(SS / TT / FF)       not read
hold at FF           -57.2 ps                   +5.1 ps
setup at SS          -25.3 ps                   -47.7 ps, 103 endpoints
data slew pins       15 at SS                   1 (_52603_/A2, 397.5 ps)
===================  =========================  =========================

Setup did not close. The detailed router's database read -46.7 ps at SS
on extracted wires, and the repair's swaps (858) left -41.1 ps on the
enable of miss entry 1's control gate, whose path is SLVT from end to end
and whose gate is clocked 153 ps ahead of the registers that launch it. A
timing ECO (``route_eco.tcl``: sizing, pin swaps and threshold voltage on
the extracted wires, legalization of the changed cells only, incremental
route) took the estimate to -1.6 ps with 33 cells sized up, but its
detailed route re-routed the whole block (3,254 markers after the first
pass, clean after eight, 1 h 18 min), and sign-off on the result read
-47.7 ps on other paths: the worst runs from ``u_fill.phase[0]`` to
``u_fill.req_partner[78]`` through two high-fanout nets whose far pins
are 103 and 108 ps away. The swaps tuned on the first route's wires do
not hold on the second. A scratch run outside the flow extracted the
ECO's database again and repeated the repair's swaps on it: setup went
from -47.7 to -44.8 ps (TNS -2,261.1 to -706.5 ps, 124 swaps), and the
worst endpoint was the same clock-gate enable again. That gate hangs
directly on a leaf of the ``core_clk`` trunk (``clkbuf_leaf_4``), with
two buffer levels below it, so it is clocked 153 ps ahead of the register
that launches its enable and about 115 ps ahead of its own registers,
which sit 20 ps before the mean. S23 had the same gate and tree, and its
enable met there, on a trunk that the spaced rule has since made faster.
Swaps and sizing do not recover that. The next step is a chain stage or
two ahead of such a gate, whose registers can take the delay within the
port-skew limit, judged at global route. The slice's budget follows S24's tree
(365 / 272 / 221 ps at SS / TT / FF; doc/budgets.rst).

S24's whole sign-off run, on commit 2f7bfac's checkout and without
``--record``:

.. code-block:: text

   SIGNOFF OPEN atc_slice (not signed off): 26 passed; open: slack,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels,
   faults
   fail setup/func/SS: -0.047676 ns, u_fill.phase[0] to
        u_fill.req_partner[78]; 103 of 16903 endpoints miss
   fail slew/func/SS: 1 pins over; worst _52603_/A2 0.3975 ns (at most 0.32)

DRC, LVS, equivalence, IR (0.27%), the bench (15 of 15, with the new
runs), coverage, gate simulation (24 of 24) and clocks pass. The mutants
check catches 28 of 30 (93.3%) and 20 of 20 in control; the two survivors
are the ones that no bench can see (an inverted header-gate clock, and
the reset value of a slot's channel, which is never read). S24 has
41,596 placed cells (72.0%) and draws 38.6 mW. The write-disable ECO was
not laid on S24. The top was laid out on S24's views (run P31,
runs/atc_top_route.rst). Every timing figure rests on the typical-only
SRAM views and is an estimate.

S25: clock-gate enable and launch skew on the global route (trials)
-------------------------------------------------------------------

S24's worst endpoint after its routed repair was the enable of miss entry
1's control gate (``u_miss.g_entry[1].u_control_gate.u_icg/ENA``). Read on
S24's final database with sign-off's SS parasitics, the gate's clock
arrived at 288.7 ps, the buffer that it drives alone at 310.2 ps, its two
leaf buffers at 337.1 ps and its 24 registers at 370 to 372 ps, against a
mean of 390.9 ps over all registers; the ICG's setup time was 51.5 ps. The
enable is launched by ``u_rwd.decide_near_other``, whose clock arrived at
407.1 ps (16 ps after the mean) and whose own input had +196.4 ps. Of the
103 failing endpoints, 91 ran from ``u_fill.phase[0]`` to the
``u_fill.req_partner`` bits through a net whose far pins lay 64 ps of wire
away; on the database before the ECO (extracted again from its repair's
database) only 19 endpoints failed: three control-gate enables (-41.1,
-16.1, -12.4 ps), ``u_fill.queue_read[0]`` to ``fill_clear_ways`` (-16.9
ps) and ten ``req_partner`` bits (-10.3 ps at worst).

``gate_skew.tcl`` (flow/common, commits 2a239f0 and 714c9da) edits the
tree after the repair on the flow's global route: a gate whose enable falls
short gets chain stages ahead of it and may lose the buffer that it drives
alone, and a clock leaf whose registers' launches fall short takes its
buffer's clock from a level higher up. Every try below started from S24's
``4_cts.odb`` at 12 threads and was judged at the end of the global-route
stage, before detailed routing:

========================  ==================================================
Try                       Outcome
========================  ==================================================
stages only, before the   no edit: entry 1's enable (-37.5 ps) was bound by
repair                    its registers' launches (-5.9 ps) before repair
registers moved one by    58 registers moved; the eight ``u_rwd`` decide
one, after the repair     registers, each through its own stage on one net,
                          loaded it and ended 36 ps after the mean (launch
                          -30.0 to -53.2 ps); stopped
whole leaves moved        the incremental global route ended with
                          congestion (GRT-0116); the decide leaf's net above
                          is driven from 92 um away
gates: stages and the     13 gates at a 20 ps trigger, registers up to 30 ps
buffer below              after the mean (a stage ahead of a gate took 33 ps
                          against the balance's 23.9); the repair after the
                          edits stopped with EST-0104 on the global route's
                          parasitics
the same, 32 ps a stage,  repair on placement estimates added 417 hold
repair on estimates       buffers; the incremental route ended with
                          congestion (GRT-0116)
5 ps trigger, the design  seven gates (entry 1's enable -30.0 to -9.1 ps);
routed again before the   the new route ended with an overflow of 11 after
repair                    30 extra iterations (GRT-0116)
the same, congestion      this start read entry 1's enable at -52.9 ps
allowed                   after the first repair, against -30.0 ps in the
                          three starts before (the stage did not repeat: its
                          own repair ended at -39.1 ps against -38.4 ps), six
                          gates and three leaves edited, overflow 1, and the
                          repair after the edits stopped again with EST-0104
                          on a fresh global route; the stage ended at
                          -154.6 ps setup and -34.2 ps hold on the global
                          route's estimates (-17.5 and -6.6 ps on placement
                          estimates); detailed routing was stopped at its
                          start
========================  ==================================================

EST-0104 followed edits made on the database (connections changed, cells
and nets destroyed) after the global route's parasitics had been in use; a
scratch session of the same edits on placement estimates repaired without
it. The slice's configuration no longer turns the script on. The next
try makes the gate edit at the clock tree step instead (S26).

S26: clock gates drive their leaf buffers
-----------------------------------------

S26 starts from S23's placed database (the same as S24's) at 12 threads,
on commit a2f2368. After the clock tree, every clock gate whose one buffer
drives at most two leaf buffers drives them itself (``post_cts.tcl``,
``GATE_FLATTEN_LEAVES = 2``): 27 gates, the miss entries' control gates
among them. The branch balance after the tree then added 282 chain
buffers, and the step's repair ended at +0.2 ps of setup on placement
estimates with 2,567 hold buffers (10 min); on that database the control
gates' clocks arrive at 350 to 365 ps at SS (placement estimates), their
enables with +4.0 to +27.6 ps, and the worst endpoint is
``u_req.decide_read`` at -1.1 ps.

The global-route step's incremental route after its repair_design (1,024
buffers) first ended one track over in four horizontal GCells in the
slice's middle (GRT-0116); with M4 to M6 adjusted by 0.15 instead of 0.20
the step routed without overflow (420,490 um after 15 extra iterations;
S24: 432,861 um after 28), its repair ended at -25.4 ps with 352 hold
buffers, the balance on the route took 10 chain stages out and added 15,
and the repair after it left -10.2 ps of setup (the enable of
``u_miss.g_entry[6].g_header[0]``'s gate) and +14.7 ps of hold on the
global route's estimates (21 min 48 s).

Detailed routing took 1 h 31 min (19,921 markers after the first pass,
none after the seventh). On the flow's extraction of that database setup
read -59.8 ps at SS (TNS -7,059.2 ps) and hold +6.7 ps, 50 ps worse than the
global route's estimate. The failing endpoints moved away from the clock
gates: of the 400 worst on the extracted wires, 237 run from ``u_fill.first_set``
to the ``req_partner`` and ``rwd_partner`` bits, 92 from
``u_fill.queue_read`` to the SRAMs' write data, 25 from ``u_req_b``'s read
data to the decide registers, and three reach control-gate enables; the
worst runs from ``u_fill.queue_read[0]`` to ``u_fill.fill_clear_ways[3]``.
Their launching registers arrived 16 to 21 ps after the mean of all
registers and the ``u_fill.u_decide_gate`` registers that capture them 3 to
29 ps before it (every flop within -41.3 and +27.3 ps; the two SRAMs that
hang on the tree ahead of the flops at -79.6 and -70.0 ps), so about 50 ps
of the miss is skew between those branches. On the global route's
estimates (the stage's database routed again in a scratch session) the
same registers already stood 25 ps apart (``queue_read`` +7 ps,
``fill_clear_ways`` -18 ps), and between the global route and the
extraction every flop moved 8.1 ps rms, at most 20 ps, against the mean
(S23: 27 ps rms); the two branches moved 12 to 14 ps each, apart. The repair on the routed database (730 swaps, its
skew pass 3 clock stages, largest distance 39.3 to 31.3 ps) left -43.3 ps
(TNS -1,342.7 ps) and +5.3 ps of hold. The timing ECO that follows in the
flow re-routes the whole block (S24: 1 h 18 min) and was stopped at its
start; S26 has no fill, GDS, views or sign-off run. Its clock gates no
longer bind, but setup at SS misses by about as much as S24's before its
ECO (-41.1 ps). Every figure here rests on the typical-only SRAM views and
is an estimate.

S27: clock stages swapped for setup on the routed database
----------------------------------------------------------

S26's routed repair left -43.3 ps at SS on paths whose clocks came from two
branches: the worst, ``u_fill.queue_read[0]`` to
``u_fill.fill_clear_ways[3]``, launched at 418.6 ps through the register
trunk and captured at 322.5 ps through the fill unit's decide gate
(``u_fill.u_decide_gate``), on the flow's extraction. A scratch session on
S26's repaired database swapped that gate's leaf buffer, its level buffer
and the gate itself to slower masters (same footprints, every wire kept):
setup went to -10.3 ps, and with one chain stage ahead of the gate to
-4.9 ps with one endpoint left. The repair on the routed database
(``route_repair.tcl``) now has that pass (commit 684b0e5): for each endpoint
still under the setup margin, the clock cells above the capturing register
and not above the launching one may swap slower, and those above the
launching register and not above the capturing one faster, each under the
rule of every other swap, and only if no register ends further from its
clock's mean than the larger of ``ROUTE_REPAIR_SKEW_PS`` (38 ps) and the
largest distance before the pass. The data passes then run once more
(commit 8e42f93), since the clock swaps change which paths bind: without
them the repair ended at -1.5 ps on one endpoint whose path was still
mostly RVT.

S27 is S26's detailed route (its ``5_2_drt.odb``) taken through that repair
by ``make atc_slice-route`` at 12 threads on commit 8e42f93, then fill, GDS
and views:

=====================================  =====================================
Step                                   Result (SS, the flow's extraction)
=====================================  =====================================
before the repair                      setup -59.8 ps (TNS -7,059.2), hold +6.7
data passes                            727 swaps (598, 93, 20, 12, 2, 2)
clock pass for setup                   31 clock stages (18, 13, 0); 7 taken
                                       back for port-register skew over 39.3 ps
data passes again                      16 swaps
after                                  setup +4.0 ps (TNS 0), hold +5.8 ps
skew pass                              no swap; largest distance 36.4 ps
route ECO                              not run: setup and hold meet (FLW-0954)
=====================================  =====================================

The stage took 21 minutes; S24's timing ECO, which re-routed the whole
block, took 1 h 18 min and lost 6.6 ps to the new wires.

Two slips on the way, both in this session's build folder. The stage's
stamp was missing (S26's run had been stopped inside its ECO), so make
took S26's repaired database for the router's own and kept it as
``5_2_drt.odb``; the repair then ran on repaired wires and met (+7.5 ps),
and the ECO's skip path stopped the stage with an error ("invoked return
outside of a proc", fixed in 684b0e5). The router's database was put back
from a copy and the stage ran again from it; S27's figures are from that
run. A stage stopped between its repair and its ECO leaves the same trap
for the next make.

S27's whole sign-off run, ``signoff run --record signoff/atc_slice.toml -j 2``
on commit 8e42f93's checkout with S24's pending rows taken out (30 minutes,
beside the write-disable ECO's layout):

.. code-block:: text

   SIGNOFF PASS atc_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

===================  =========================  =========================
Figure               S24                        S27
===================  =========================  =========================
setup at SS          -47.7 ps, 103 endpoints    +4.0 ps
hold at FF           +5.1 ps                    +5.8 ps
port skew at SS      35.2 ps                    36.4 ps
clock slew           45.0 ps                    37.6 ps
mean arrival         366.0 / 273.2 / 221.5 ps   382.7 / 280.3 / 222.7 ps
(SS / TT / FF)
data slew pins       1                          0
IR drop              0.27%                      0.27%
power                38.6 mW                    38.5 mW
cells                41,596 placed, 72.0%       41,405 placed, 71.8%
wire                 not read                   351,588 um
===================  =========================  =========================

The first start of this run, with S24's rows still in signoff/pending,
had passed slack and electrical and failed them only on those rows
("nothing fails under the pending row"); it was stopped, the rows were
removed and the run started again. DRC, LVS, equivalence, clocks, the
bench (15 of 15), coverage, gate simulation and mutants (93.3% and 100%)
pass. The mean arrival at SS is 4.8% over the slice's budget of 365 ps
(TT 3.0%, FF 0.8%), inside the 6% that the budget allows, as worked out
from the run's figures; the project's clock-budget check has not been run
on S27. Every figure rests on the typical-only SRAM views and is an
estimate.

Write-disable ECO on S27
------------------------

Run E7: ``make signoff-eco-layout`` (``eco-synth``, then ``make eco-layout
eco-moves``, ``flow/atc_slice/eco.tcl`` at 6 threads) on S27's routed
database, beside S27's and P32's sign-off runs. The ECO rewired
``_53669_/A2`` to the new ``_05140_`` through the spares
``spare_core_13_1`` (INVx2) and ``spare_core_13_3`` (NAND2x1). Its first
attempt stopped after a whole detailed route on pins without access
points (FLW-0978), which the script lists for the next attempt; the
second attempt's router took 1,890, 1,860, 1,866, 90, 41, 41 and then no
markers (1 h 52 min; S22's ECO: 536 to none in seven passes, 52 minutes).
Why S27's ECO starts with 3.5 times as many markers was not traced. The
layout took 3 h 32 min in all. ``make eco-moves`` counts 100.00% of
85,208 placed instances unmoved (0 moved, removed, resized or added; ECO
MOVES PASS), after its planted case is rejected at 96.73%.

``signoff run --record signoff/atc_slice_eco.toml -j 4`` (the step of
``make signoff-eco-slice``), 17 minutes:

.. code-block:: text

   SIGNOFF PASS atc_slice_eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

Frozen (against S27), equivalence with the patched RTL, the patched bench
(15 of 15), gate simulation, mutants (93.3% and 100%), DRC, LVS, IR
(0.27%), clocks and slack (setup +3.8 ps at SS, hold +5.8 ps at FF, port
skew 36.0 ps) pass. Every figure rests on the typical-only SRAM views and
is an estimate.
