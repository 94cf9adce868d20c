Release run
===========

Release 1.0 is commit 7529644. One ``make signoff`` ran in a fresh clone of
that commit with an empty build folder, started 2026-12-25T08:24:57Z and
ended 2026-12-25T13:31:10Z (5 h 6 min), on 15 cores: every level from RTL to GDS, the sign-off
command on each (``--record``), the write-disable ECO on the slice that
this run routed, and the project's own checks and hand-off views of the
base and the ECO. Threads are fixed per level (slice 6, table 5, top 12,
the ECO's layout 6), and make runs three steps side by side
(``SIGNOFF_JOBS``). Every timing figure rests on the typical-only SRAM
views and is an estimate.

The clone has no locked folder beside it, so its ``lock`` check has nothing
to compare (N/A); ``signoff lock`` in the working checkout passes (0 of 3
locked files missing or changed). Each sign-off run here passes
``--record``, so ``record`` is N/A and the run's figures went into the
clone's runs/signoff.csv, which the commit that records this run carries.

Steps
-----

===================  =========  =========  =================================================
Step                 Started    Ended      Result
===================  =========  =========  =================================================
eco-bench            08:24:57   08:31:05   ECO BENCH PASS; ECO BENCH BASE PASS (the new
                                           tests fail on the base RTL)
table route, views   08:24:57   09:15:44   flow 51 min (detailed route 24 min, peak 9.1 GB,
                                           no marker)
table sign-off       09:15:44   09:42:03   **SIGNOFF PASS**, 27 pass, 7 N/A
slice route, views   08:24:57   10:43:54   flow 2 h 19 min (detailed route 1 h 17 min, peak
                                           15.2 GB, no marker)
slice sign-off       10:43:54   11:17:25   **SIGNOFF PASS**, 27 pass, 7 N/A
ECO layout           10:43:54   11:52:45   ECO MOVES PASS: 100.00% of 84,547 placed
                                           instances unmoved (0 moved, removed, resized or
                                           added); the planted case rejected at 96.73%
ECO slice sign-off   11:52:45   12:12:08   **SIGNOFF PASS**, 28 pass (frozen: 0 changes),
                                           6 N/A
top route            10:43:54   12:12:39   flow 1 h 29 min (detailed route 49 min, peak
                                           22.3 GB, no marker)
top sign-off         12:12:39   13:05:39   SIGNOFF OPEN, 27 pass, 6 N/A; open: ir (the
                                           tool item, VDD 5.18%, VSS 3.42%)
ECO top sign-off     12:12:39   13:05:26   SIGNOFF OPEN, 27 pass, 6 N/A; open: ir (the
                                           same tool item); its GDS merged first
own checks           13:05:39   13:21:35   all pass but the boundary compare (its
                                           recorded cause) and the hand-off (make's -j;
                                           see Project checks)
ECO own checks       13:21:35   13:31:10   FLAT TIMING PASS on the ECO hierarchy, IR TOP
                                           PASS, IR TOTAL PASS, HANDOFF ECO PASS
===================  =========  =========  =================================================

Table
-----

The table repeats T19's routing: its detailed router took the same marker
counts pass for pass. Its hold at FF reads 0.14 ps below T19's (+3.8 ps
against +4.0 ps) and its power 0.3 uW less, and its timing views differ
from T19's in some arcs (the fast view in 76 values, by -1.3 to +2.7 ps);
where after routing the two builds part was not traced. The slice's views
at SS are the same file as S22's.

===========  ===================================================
Figure       Release run
===========  ===================================================
setup        +10.0 ps at SS (func); +115.7 ps TT, +169.8 ps FF
hold         +3.8 ps at FF, +15.2 ps TT, +25.2 ps SS (func and
             shift)
port skew    38.8 ps (limit 45.45 ps)
clock slew   46.9 ps
latency      540.3 ps at SS (budget 540 ps)
IR drop      0.27% (1.9 mV)
power        79.0 mW
cells        28,053 placed, 71.4% utilization; 22,645 synthesized
mutants      100% and 95% in control
===========  ===================================================

Slice
-----

The slice repeats S22's layout: the same marker counts in each pass of
its detailed route. Its hold at FF reads +7.2 ps against S22's +4.5 ps;
setup is the same.

===========  ===================================================
Figure       Release run
===========  ===================================================
setup        +3.5 ps at SS (func); +105.8 ps TT, +152.0 ps FF
hold         +7.2 ps at FF, +16.2 ps TT, +27.7 ps SS
port skew    34.5 ps
clock slew   42.8 ps
latency      402.4 ps at SS (budget 402 ps)
IR drop      0.27% (1.9 mV)
power        38.7 mW
cells        40,959 placed, 71.5% utilization; 33,571 synthesized
hit latency  4 cycles; 2,000 lookups a kcycle
mutants      90% and 95% in control
===========  ===================================================

ECO slice
---------

The ECO on this run's slice: setup +3.0 ps at SS, hold +7.2 ps at FF,
port skew 34.5 ps, IR 0.27%, 33,681 cells synthesized from the patched
RTL; ``frozen`` finds 0 changes to the pins, pin order, outline, placement,
clock tree and base layers of the base; equivalence proves 181 of 181 outputs and
5,216 of 5,216 registers against the patched RTL's synthesis; bench,
gate simulation, mutants (90% and 95%), DRC and LVS pass.

Top
---

The top on this run's views repeats P29: the hold stage read the same
figures (hold 9.2 ps, setup 172.9 ps at FF), the detailed route ended with
no marker, and the routed picture drawn from this run's database is the
same file, byte for byte, as P29's (runs/atc_top_routed.png). Its sign-off
ends SIGNOFF OPEN: 27 checks pass (lock, frozen, antenna, rebuilt, faults
and record are N/A), ``levels`` among them on this run's slice and table
PASS, and only ``ir`` is open, on the tool item of signoff/pending.

===========  ===================================================
Figure       Release run
===========  ===================================================
setup        +13.4 ps at SS (func); +133.2 ps TT, +192.3 ps FF;
             shift +863.2 ps at SS
hold         +5.1 ps at FF, +6.5 ps TT, +8.8 ps SS (func and
             shift)
port skew    37.8 ps (limit 45.45 ps)
clock slew   33.9 ps
IR drop      VDD 5.18% (36.2 mV at u_table's pin centre), VSS
             3.42% (23.9 mV at u_slice2's), against 2%: open,
             the tool item
power        245.4 mW
cells        27,312 placed; 11,251 synthesized
hit latency  8 cycles; 2,000 lookups a kcycle a head
mutants      96.7% and 80% in control
===========  ===================================================

ECO top
-------

The top with four ECO slices (the top's layout unchanged, its GDS merged
again): SIGNOFF OPEN, 27 pass, open ``ir`` alone (VDD 5.18%, VSS 3.42%),
the same timing figures as the base top (setup +13.4 ps, hold +5.1 ps,
port skew 37.8 ps), mutants 93.3% and 80% in control, power 245.4 mW.

Project checks
--------------

Run after the top's sign-off (13:05:39 to 13:21:35):

===================  ======================================================
Check                Result
===================  ======================================================
four-state           XCHECK PASS; the planted reset fault caught
scan flush           SCAN FLUSH PASS for the slice (4 chains), the table
                     (4) and the top (24)
SLVT                 PASS: slice 12.6%, table 19.2%, top 4.1% (limit 35%)
floorplan, slice     CHECK FLOORPLAN PASS on the placed database; 360
                     spares (1.03% of 35,036 cells), 103 and 101 within
                     20 um of the two rights checks
floorplan, top       CHECK FLOORPLAN PASS; channels 11.83 to 11.93 um
                     (limit 12 um), keep-out empty, 24 chains end to end
clock budget         CLOCK BUDGET PASS: slice 402.4 / 297.5 / 238.8 ps,
                     table 540.3 / 404.3 / 329.0 ps at SS / TT / FF, each
                     within 0.5% of its budget
flat timing          FLAT TIMING PASS: setup +6.9 ps at SS, hold +8.9 ps
                     at SS and +5.1 ps at FF (func and shift); partition
                     edges SS 58.0 to 89.8 ps, FF 47.8 to 65.3 ps against
                     90.9 ps
boundary views       BOUNDARY VIEWS PASS (2,793 pins a session)
boundary compare     BOUNDARY COMPARE FAIL: views minus flat, median
                     +29.4 ps setup and +24.6 ps hold at SS, 2,142 and
                     2,544 pins over 10 ps; its cause is recorded in
                     signoff/pending and runs/own_checks.rst
IR, top (own)        IR TOP PASS: VDD 1.23%, VSS 1.09%; the planted
                     faults rejected
IR, summed           IR TOTAL PASS: 1.50% and 1.35% against 3%
hand-off             HANDOFF FAIL: the top's LEF and three Liberty views
                     "missing or empty". The step ran ``make
                     atc_top-views handoff`` inside make signoff's ``-j``,
                     so the collection ran beside the views' writing; the
                     views were there a minute later. The fix (a make of
                     its own for each) is in the commit after 7529644;
                     ``make handoff`` by itself on this run's build
                     folder, after the run, gave HANDOFF PASS (every
                     file of the three levels there and not empty), which
                     is outside the release run
===================  ======================================================

ECO project checks
------------------

Run after the ECO top's sign-off and the base's checks (13:21:35 to
13:31:10), on the top and slice netlists and SPEF of the ECO sign-off runs:

===================  ======================================================
Check                Result
===================  ======================================================
flat timing          FLAT TIMING PASS: setup +7.0 ps at SS, hold +8.9 ps
                     at SS and +5.1 ps at FF; partition edges SS 58.4 to
                     90.2 ps, FF 47.8 to 64.7 ps against 90.9 ps
IR, top (own)        IR TOP PASS: VDD 1.23%, VSS 1.09%
IR, summed           IR TOTAL PASS: 1.50% and 1.35% against 3%, with the
                     ECO slice's own 0.27%
hand-off             HANDOFF ECO PASS: the ECO slice and the top with it
===================  ======================================================

make signoff ended with ``make signoff: failed steps: signoff-own`` (the
boundary compare and the hand-off above) and exit status 2.

The first release run, R1 (commit 3f8ac83)
------------------------------------------

One ``make signoff`` in a fresh clone of commit 3f8ac83 with an empty build
folder, started 2026-12-23T15:24:24Z: every level from RTL to GDS, the
sign-off command on each, the write-disable ECO on the slice that this run
routed, and the project's own checks. Threads are fixed per level (slice 6,
table 5, top 12) and make runs three steps side by side (``SIGNOFF_JOBS``).
Every timing figure rests on the typical-only SRAM views and is an
estimate.

Two earlier starts stopped within a second on faults in the make files
that only an empty build folder shows: a partition's route target did
not make its plan first (193f65e), and ORFS's own makefile broke under
make's ``-j`` (3f8ac83, ORFS now runs at ``-j 1``, each run on its level's
threads).

The clone has no locked folder beside it, so its ``lock`` check has nothing
to compare (N/A); ``signoff lock`` in the working checkout passes (0 of 3
locked files missing or changed). The sign-off runs in ``make signoff`` do
not pass ``--record``, so ``record`` fails wherever the figures moved by
more than 2% of the period from runs/signoff.csv; a second run of the same
level on the same build with ``--record`` gives the verdict with those
rows renewed.

Steps
~~~~~

===================  ====================  ====================  ============================================
Step                 Started (UTC)         Ended (UTC)           Result
===================  ====================  ====================  ============================================
eco-bench            15:24:24              15:36:19              ECO BENCH PASS; ECO BENCH BASE PASS (the
                                                                 two new tests fail on the base RTL)
table route, views   15:24:24              16:54:34              flow 90 min (detailed route 42 min, no
                                                                 marker)
table sign-off       16:54:34              17:39:29              SIGNOFF FAIL, 24 pass: record; open: slack,
                                                                 clocks, electrical
slice route, views   15:24:24              19:22:15              flow 3 h 58 min (detailed route 2 h 30 min,
                                                                 none of its markers left)
slice sign-off       19:22:15              20:25:23              SIGNOFF FAIL, 26 pass: record; open: slack
top route            19:22:15              21:14:23              flow 1 h 52 min, detailed routing clean
top sign-off         21:14:23              23:38:59              SIGNOFF FAIL, 23 pass: levels, record;
                                                                 open: slack, clocks, electrical, ir
ECO layout           19:22:15              22:28:43              ECO MOVES PASS, 100.00% of 84,386 placed
                                                                 instances unmoved (the planted case was
                                                                 rejected at 96.73%); its route took 2 h
ECO slice sign-off   22:28:43              23:23 (about)         SIGNOFF FAIL, 22 pass: gatesim, size and
                                                                 equivalence (no ECO netlist: make signoff
                                                                 did not build eco-synth; c1a8075 adds it),
                                                                 clocks and electrical (their pending rows
                                                                 had nothing under them), record; open:
                                                                 slack (-28.7 ps)
own checks           23:38:59              00:11 (about)         failed: check-floorplan on the slice, flat
                                                                 timing, boundary compare, hand-off; the
                                                                 others pass (see Project checks)
ECO top sign-off     23:23 (about)         not recorded          still running when the working session
                                                                 ended; no verdict
ECO project checks   not reached                                 wait for the ECO top
===================  ====================  ====================  ============================================

The table again with ``--record`` on the same build (17:49 to 18:39):
SIGNOFF OPEN, 24 pass; open: slack, clocks, electrical.

Table
~~~~~

===========  ===================================================
Figure       Release run (T16's flow with the tree's buffers
             held from repair)
===========  ===================================================
setup SS     -58.0 ps, ``rst_n`` into ``g_fixed[3]``'s clock
             gate, 67 of 18,959 endpoints
hold FF      -5.3 ps, 26 endpoints (SI pins,
             ``g_level1_host[0].g_level1_slot[6].key[4]`` into
             ``g_match[1].stored[1]``)
port skew    51.7 ps at SS (22 of 5,826 over); passes at TT, FF
clock slew   72.5 ps at TT (9 pins, ``u_command.command_index[2]``)
slew pins    1 at SS (``_27553_/A2``, 329.5 ps)
latency      501.4 / 371.6 / 299.6 ps (SS/TT/FF), 4.9% over the
             budget of 478 ps at SS
IR drop      0.27%
power        79.2 mW
===========  ===================================================

DRC, LVS, equivalence, crossings, bench, coverage, mutants and gate
simulation pass.

Slice
~~~~~

The rebuilt slice repeats S20's timing within 1.1 ps, now from an empty
build folder with ``spares.tcl`` joining the spares and repair's cells to
the supplies (S20 needed a one-off script for that).

===========  ===================================================
Figure       Release run
===========  ===================================================
setup SS     -28.4 ps, 180 of 16,798 endpoints
             (``u_req_a.u_macro/rd_out[189]`` into
             ``u_req.decide_read``)
hold         +6.1 ps at FF
port skew    26.5 ps at SS, passes
clock slew   42.0 ps, passes
slew pins    none
latency      381.4 / 281.4 / 225.9 ps (SS/TT/FF) against the
             budget of 380 / 285 / 230 ps (0.4% over at SS,
             within the 6% tolerance)
IR drop      0.27%
power        38.5 mW
cells        40,680 placed, 71.3% utilization
mutants      90% and 95% in control
===========  ===================================================

``record`` fails on the cell area (5,551.2 um2 against S19's 5,334.8 um2,
the hold buffers of the tree's repair). Every other check but ``slack``
passes, DRC, LVS, equivalence, IR, clocks, electrical, crossings, bench,
coverage, mutants and gate simulation among them, so the slice's one open
class is the SRAM read into the decide registers.

Top
~~~

The top's sign-off ended at 23:38:59 with SIGNOFF FAIL, 23 checks passing.
Failed: ``levels`` (the slice's own run says FAIL, on its ``record``) and
``record`` (no ``--record`` run). Open: slack, clocks, electrical and ir.
DRC, LVS, equivalence, routing, crossings, bench (15 of 15) and gate
simulation (24 of 24) pass.

===========  ===================================================
Figure       Release run
===========  ===================================================
setup SS     -68.4 ps, 10 of 8,699 endpoints
             (``u_clock_reset.core_pipe_rst_n_cluster8`` into
             ``g_head[2].u_req_output.u_output.out_data[64]``)
hold func    -22.6 / -28.0 / -33.2 ps at SS / TT / FF (122
             endpoints at FF; ``u_regs.u_axi.g_stage[1].stage_word[28]``
             into the SI pin of ``u_regs.u_core.fw_data[65]``)
hold shift   -69.0 ps at SS (``scan_in[20]`` into the SI pin of
             ``u_clock_reset.u_reg_sync.meta_n``)
port skew    48.0 ps at SS against 45.45 ps (68 of 1,145 port
             registers over, ``g_head[2].u_rwd_output.u_output``
             late); passes at TT and FF
slew pins    46 at SS over 320 ps (worst 692.7 ps at the SE pin of
             ``g_head[2].u_rwd_output.u_output.u_gate.u_icg``)
IR drop      VDD 5.19%, VSS 3.40% (the sign-off check draws each
             partition's current at its pin centres; 'tool:' row)
power        244.8 mW
cells        24,231 placed
===========  ===================================================

``record`` also reads the top's moved figures against P19: cell area
3,245.5 um2, die 140,206 um2, 10 exceptions over 56 excepted endpoints, and
the setup slack.

ECO
~~~

The ECO's layout moved no base instance: ECO MOVES PASS, 100.00% of 84,386
placed instances unmoved, and the planted case was rejected at 96.73%. The
ECO slice's sign-off failed gatesim, size and equivalence because the
release commit's ``make signoff`` did not build the patched RTL's synthesis
(fixed in c1a8075), and clocks and electrical because their pending rows
had nothing failing under them (the rows went in the commit that records
this). Its one open class is slack: setup -28.7 ps at SS, the base slice's
SRAM read into the decide registers. The ECO top's sign-off was still
running when the working session ended and gave no verdict; flat timing and
the summed IR drop on the ECO hierarchy were not reached.

Project checks
~~~~~~~~~~~~~~

Run after the top's sign-off (23:38:59 to about 00:11):

===================  ======================================================
Check                Result
===================  ======================================================
scan flush           PASS for the slice (4 chains), the table (4) and the
                     top (24)
SLVT, channels       PASS
floorplan, top       PASS
floorplan, slice     FAIL; the build folder was lost before its lines were
                     read, so the cause is not on record
clock budget         CLOCK BUDGET PASS
flat timing          FLAT TIMING FAIL; its figures were not read before the
                     build folder was lost
boundary views       BOUNDARY VIEWS PASS
boundary compare     BOUNDARY COMPARE FAIL; figures not read
IR, top (own)        IR TOP PASS
IR, summed           IR TOTAL PASS (with the top's own IR figure)
hand-off             failed in scripts/handoff.mk's file loop: one of the
                     collected files was missing; which one was not read
===================  ======================================================

The failed steps in build/signoff/failed.txt were signoff-table,
signoff-slice, signoff-eco-slice, signoff-top and signoff-own; the ECO top
and the ECO's project checks had not ended.

What was not read
~~~~~~~~~~~~~~~~~

The build folder of this run did not survive the end of the working
session, so the lines behind the slice's floorplan check, flat timing, the
boundary compare and the hand-off failure, and the ECO top's verdict, were
never read. The verdicts above are the ones the steps printed.

