Release run
===========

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
-----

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
-----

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
-----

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
---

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
---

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
--------------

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
-----------------

The build folder of this run did not survive the end of the working
session, so the lines behind the slice's floorplan check, flat timing, the
boundary compare and the hand-off failure, and the ECO top's verdict, were
never read. The verdicts above are the ones the steps printed.
