atc_top placement with the partition views
==========================================

``atc_top`` was taken through synthesis, floorplan, power grid, scan swap and
stitch, global and detailed placement at 909 ps, with the abstract views
that the partition flows wrote from their placed databases in place of the
stand-ins of ``atc_top_trial.rst``. The top's own 3,616 flops are SDFH scan
flops in four chains on ``scan_in[23:20]`` and ``scan_out[23:20]``, and the
twenty partition chains pass through ``u_slice0`` to ``u_slice3`` and
``u_table``. The views come from partitions without a clock tree, and the
SRAMs inside them have typical-only models, so every slack below is an
estimate.

.. image:: atc_top_placed.png

Slices and the table are blue, scan flops orange, clock gates red, buffers
green and other logic grey. The wiring estimate is in
``atc_top_placed_rudy.png``. The second media stations of slices 0 and 2 pile
up at the west end of their corridor regions (x about 367 um), because the
move after global placement puts each register at the nearest point of its
region, and that pile is the hottest spot of the wiring estimate. The
register block's flops stand in a column at the east edge of their region,
and its logic sits between the keep-out and the table's firmware pins.

Floorplan
---------

``flow/atc_top/floorplan.py`` reads the two LEFs (slice 209.52 x 82.08 um,
table 245.808 x 102.33 um). The height is the two input strips, the two
slice rows, the two corridors and the table. The table sets the width,
because it must fit between the keep-out plus a channel and the east strip
while the keep-out stays centred at 40% of the width:

   W = (20 + 12 + 245.808 + 12 + 1.08) / 0.6 = 484.8 um, rounded up to the site grid

The slice rows need 445 um, so they are aligned east and the 40 um left over
lie next to the west pins.

==================  ==============================================================
Item                Result
==================  ==============================================================
Die                 484.974 x 299.430 um (1.62:1)
Core                1.080 1.080 to 483.894 298.350 um
Keep-out            173.989 164.658 to 213.990 194.658 um, empty of cells, blocked
                    on M1 to M7
Slices 0 and 1      (40.770, 213.030) and (262.332, 213.030), R0
Slices 2 and 3      (40.770, 4.320) and (262.332, 4.320), MX
Table               (225.990, 98.550), R0
Channels            12.04 um in both slice rows, corridors 12.15 um
Input strips        3.24 um
Cells               14,560 after placement (3,616 flops, 3.4% SLVT)
Utilization         6.1% (2,660 um2 of cells and taps over 43,445 um2)
==================  ==============================================================

The die is 65 um wider than the plan's estimate of 420 x 291 um, because the
table is 246 um wide instead of 200, and it is 1.62:1 instead of about
1.5:1. A narrower die would need the table west of the keep-out's east edge,
which the middle band's order does not allow. Most of the middle band west
of the keep-out stays empty.

Runs
----

===  ====================================================  ==========  =========  ==========  ==========  ===========
Run  Change                                                Stage       WNS (ps)   TNS (ps)    Failing     Result
===  ====================================================  ==========  =========  ==========  ==========  ===========
1    real views, flow of the trial                         3_3         n/a        n/a                     stopped
2    1 without routability mode                            3_5 repair  -781.1     -133,299    2,685       stopped
3    2 with the views' clock tree paths removed            3_place     -83.4      -400.6      8           keep-out
                                                                                                          check failed
4    3 with keep-out and pin rounding, slice 209.52 um     3_place     -57.6      -299.9      17          ``scan_en``
                                                                                                          unbuffered
5    4 with a buffer on the ``scan_en`` port               3_place     -57.6      -295.9      19          no effect
6    5 with the case analysis lifted for one repair        3_place     -57.4      -310.5      19          kept
7    6 with 11.88 um channels, corridors and east strip    3_place     -56.4      -301.6                  kept
===  ====================================================  ==========  =========  ==========  ==========  ===========

Run 1 stayed in global placement for over six minutes, reverting to the same
snapshot in every routability pass. The real views block M1 to M6 over the
whole partition (the stand-ins left M6 open), so every tile above a
partition counts as overflowing::

   [INFO GPL-0042] Number of overflowed tiles: 290078 (65.00%)
   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

Over a partition only M7 is free, as the plan intends, so the estimate says
nothing about the channels. ``flow/atc_top/config.mk`` now sets
``GPL_ROUTABILITY_DRIVEN = 0``, and congestion is judged by a global route
of the placed database (``make atc_top-congestion``).

In run 2 every partition port was off by 0.6 to 1.6 ns. The views were
written from placed databases whose clock net has no tree, and their
Liberty gives that net as clock tree paths (605 to 1,574 ps at the slow
corner, with about 560 fF on ``core_clk``) while the port arcs assume an
ideal clock. With ideal clocks at the top, OpenSTA takes the paths off the
partition's side of every check. From ``scan_in[7]`` into slice 1, and from
slice 1's clock to its media output::

                             879.0 ^ u_slice1/core_clk (atc_slice)
                     -681.3  197.7   macro clock tree delay
                     -144.1   53.6   library setup time
                            -821.9   slack (VIOLATED)

   -1171.4 -1171.4 ^ u_slice1/mc_req_addr[45] (atc_slice)

On run 2's resized database, inputs to the partitions failed by up to
821.9 ps and outputs from them looked 1.17 ns early.
``flow/atc_top/ideal_views.py`` now writes run-time copies of the views to
``build/atc_top/views`` without the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and the flow reads those. Every port arc is
kept as written. This step must go once the partitions write their views
after the clock tree, because the top's tree then needs the partitions'
insertion delay.

Run 3 met timing on every functional path. ``make atc_top-check`` failed the
keep-out by one database unit: 40% of 484.974 um is not a whole number of
nanometres, and the blockage was rounded to the nearest unit while the check
truncates. ``floorplan.py`` now rounds the keep-out outward. The global
route of run 3 also showed that every port stuck 0.2 um out of the die::

   [WARNING GRT-0036] Pin m1_rwd_tag[5] is outside die area.

``place_pin`` takes the pin's centre, so ``pins.tcl`` now sets each pin half
its length inside the edge. The slice views were rewritten during run 3
(209.952 um to 209.52 um wide), and run 4 is the same flow on the new LEF.

Run 4 left ``scan_en`` with 3,669 pins on one net and no buffer::

   g_head[1].u_rwd_output.u_output.out_data[4]$_SDFF_PN0_/SE  320.00 82966.40 -82646.40 (VIOLATED)

``func.sdc`` holds ``scan_en`` at 0, so port buffering skips it, and a
buffer at the port (run 5) did not help because the resizer does not repair
a constant net either. ``global_place.tcl`` now adds the port buffer, lifts
the case analysis for one ``repair_design`` and sets it again, so the tree
is built once and later repairs only keep it. The SDC that timing and
sign-off read is unchanged.

Limiting paths
--------------

Run 6 at the slow corner, with ideal clocks and placement parasitics
(``make atc_top-report``)::

   wns max -57.4
   tns max -310.5
   scan_out[19] (output)                 479.00  536.42  -57.42 (VIOLATED)
   scan_out[4] (output)                  479.00  530.00  -51.00 (VIOLATED)

==============================  ==========  ===============================================
Group                           Slack (ps)  Limiting path
==============================  ==========  ===============================================
scan outputs                    -57.4       ``u_table/scan_out[3]`` to ``scan_out[19]``
top chain inputs                -4.2        ``scan_in[23]`` to the first flop of chain 23
media outputs                   -2.5        head 2 output register to ``m2_rwd_tag[15]``
scan into partitions            +5.3        ``scan_in[7]`` to ``u_slice1/scan_in[3]``
partition resets                +11.1       ``core_pipe_rst_n`` to ``u_slice3/rst_n``
firmware to and from table      +101.5      ``u_table/fw_release_busy`` to a ``reg_clk`` gate
walk down, table to slice       +120.1      walk station to ``u_slice0/dn_kind``
head ready outputs              +175.5      ``h1_rwd_ready``
into slice head side            +188.7      input register to ``u_slice3/hd_req_valid``
walk into table                 +306.1      walk station to ``u_table/s2_up_valid``
head inputs                     +329.0      ``h2_req_valid`` to its input register
AXI4-Lite                       +443.4      ``axil_arvalid``
walk up, slice to table         +469.7      ``u_slice0/up_key[1]`` to its walk station
media, slice to station         +586.1      ``u_slice2/mc_req_addr[9]`` to its first station
==============================  ==========  ===============================================

The goal of -45 ps is missed by 12.4 ps, and only by scan ports timed in
``func``. Of the 19 failing endpoints, eight are ``scan_out`` ports, one is
the first flop of chain 23, and ten are media outputs (nine of head 2)
within 2.5 ps. The scan misses are budgets that do not add up across the
levels:

* The table's ``scan_out`` has 356 ps from clock to output even at its
  smallest load, and the top's port budget is 400 ps, which leaves 123 ps
  for the 270 um from the table's west edge to the west pins. Its wire took
  161 ps. The table budgets 300 ps outside for this port.
* The slices' ``scan_out`` pins sit at the east end of their south edge
  (188 ps from clock), so slices 1 and 3 need about 520 um of top wire to
  the west pins. Placed next to ``scan_in`` at the west end, they would save
  about 200 um.
* Chain 23 takes the east strip, because the stitch gives each chain a share
  of the flops from west to east, while its ports are on the west edge. Its
  input and output each cross the whole die.

Congestion
----------

``make atc_top-congestion`` (``congestion.tcl``, 30 extra iterations) was
started on run 3 and on run 6 and stopped before it ended, on run 3 after
45 minutes at iteration 24. Run 6 was then routed globally with the same
settings but 5 extra iterations, which took 1 min 44 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1395855        317156           22.72%            11 /  1 / 44479
   M3             1641868        206015           12.55%             2 /  6 / 36939
   M4             1284582        222204           17.30%             9 /  1 / 8938
   M5             1178937         40770            3.46%             1 /  4 / 2555
   M6              793522        109531           13.80%             5 /  0 / 1409
   M7              836707          1250            0.15%             0 /  1 / 115
   Total          7131471        896926           12.58%            28 / 13 / 94435
   [WARNING GRT-0115] Global routing finished with congestion.

The top is not routable as placed. Of the 20,000 gcells in the congestion
report, 92% lie inside a partition's outline, where M2 to M6 have no
capacity, and only 10% of those are within 3 um of its edge, so most are
wires drawn straight across a partition rather than pin access. M7, the one
layer free over the partitions, carries 0.15% of the demand. The corridors
hold most of the rest (horizontal overflow of 1,888 in the south and 1,200
in the north), around the second media stations of slices 0 and 2. With the router's
detours the slack estimate drops to -184.3 ps (``scan_out[23]``, then
``scan_out[12]`` and ``m2_req_addr[28]``). Why the router keeps wires on
the blocked layers instead of M7 has not been found yet.

Runs 8 and 9
------------

Run 8 is run 7 with new partition views, written from the clock-tree
databases of slice run S16 and table run T11 (``make atc_slice-views-cts``
and ``atc_table-views-cts``), one corner a session. Both partitions now end
each scan chain at the flop nearest its ``scan_out`` pin and start it at the
flop nearest ``scan_in`` (``flow/common/scan_ends.tcl``), 7 to 14 um away,
so the scan outputs left the worst group. The views carry the partitions'
clock trees, and ``ideal_views.py`` is gone. Run 8 met every path but two
media outputs of heads 0 and 2::

   m2_rwd_addr[11] (output)              479.00  479.71   -0.71 (VIOLATED)
   m0_rwd_addr[14] (output)              479.00  479.64   -0.64 (VIOLATED)

Their output registers stand in the east strip, while the inverter behind
each register's QN stayed near the first station at x = 258 um, so the bit
crossed the corridor twice. Run 9 moves, with each register that
``regions.tcl`` places, the gate that drives only its D pin and the
inverters and buffers that are the only load of its output (three levels
deep). It also reads partition LEFs without their M6 obstruction and blocks
M6 over each outline in the top, as ``atc_top_route.rst`` explains. Run 9
meets setup at SS on placement parasitics::

   wns max 0.0
   tns max 0.0
   g_head[3].u_walk.u_down.out_data[126]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  846.21  845.98    0.23 (MET)

===  ================================================  ==========  ========  ========  ===============================
Run  Change                                            WNS (ps)    TNS (ps)  Hold (ps)  Worst path
===  ================================================  ==========  ========  ========  ===============================
7    11.88 um channels                                 -56.4       -301.6    -9.6      ``scan_out[19]``
8    views of S16 and T11 after the tree, chain ends   -0.7        -1.4      -10.0     ``m2_rwd_addr[11]``
     beside the scan ports
9    8 with gates carried along with their registers,  +0.2        0         -10.0     walk station to ``u_slice3``
     partitions without M6 in their LEF copies
===  ================================================  ==========  ========  ========  ===============================

Hold is with ideal clocks at the top. The views of S16 and T11 rest on
placement parasitics inside the partitions, and the fast views were
written with no wire capacitance (``EST-0018`` in the one-corner session),
so the partition side of every boundary figure is an estimate until the
views of the routed partitions replace them.

Checks
------

``make atc_top-check`` on run 6::

   PASS utilization: 6.1% (2660 um2 of cells over 43445 um2)
   PASS pin_sides: 1313 ports checked
   PASS macro_orientation: every macro in its planned orientation
   PASS scan_chains: 24 of 24 chains from scan_in[k] to scan_out[k]
   PASS routing_layers: top layer M7
   PASS keepout: box 173.989 164.658 213.989 194.658, empty
   PASS channels: north row 12.04 um, south row 12.04 um, north corridor 12.15 um, south corridor 12.15 um
   CHECK FLOORPLAN PASS

The chains hold 904 flops each, and none ends on a synchronizer's first
stage (``SCAN_NOT_LAST``). ``signoff run signoff/atc_top.toml --early`` on
run 6 with the views as written fails, because the partitions have no
typical view::

   ERROR sdc          0 of 1 items passed, 2 s
           error run: corner TT: there is no file build/atc_slice/views/atc_slice_typical.lib
   PASS  placement    2 of 2 items passed, 8 s
   SIGNOFF FAIL atc_top (not signed off): 2 passed; failed: sdc, constrained, exceptions

With a copy of each slow view standing in for the typical one (``-D
slice_views=build/atc_top/early_views``, the same for the table), the rest
runs::

   PASS  exceptions   3 of 3 items passed, 75 s
   PASS  constrained  19 of 19 items passed, 75 s
   FAIL  sdc          18 of 20 items passed, 77 s
           fail derate/func: u_slice0, u_slice1, u_slice2 and 2 more: derated 5%, with a typical view only (at least 10% each way)
           fail derate/shift: u_slice0, u_slice1, u_slice2 and 2 more: derated 5%, with a typical view only (at least 10% each way)
   SIGNOFF FAIL atc_top (not signed off): 4 passed; failed: sdc

The derate failure may come from the stand-in, whose typical view equals the
slow one. It must be judged again once the partitions write all three
views.

What was not checked
--------------------

* The ``scan_en`` tree is built for slew only. Shift timing, and hold on
  the scan paths in particular, is not repaired by the flow, because
  ``func.sdc`` holds ``scan_en``. Leaving it free would time it against the
  slices' 514 ps setup at ``scan_en``, which again comes from views without
  a tree.
* 84 pins still break the 320 ps slew limit after placement (worst 414 ps
  at ``wire6426/A``), left by the setup repair and legalization after the
  last ``repair_design``.
* No clock tree, routing or extraction was run. Clocks are ideal,
  and hold (-9.5 ps at the fast corner) is only the placement's estimate.
* The partition reset path has 11 ps of slack against the slices' 560 ps
  setup at ``rst_n``, which comes from the same views without a clock tree,
  and it will move with them.
* The bump points in ``signoff/atc_top_base.toml`` were printed again by
  ``floorplan.py --sources`` for this outline, but no IR drop was computed
  on them.

Run 7
-----

Run 6's channels and corridors came out at 12.04 and 12.15 um, over the 12 um
limit, because each gap was rounded up to whole sites and rows and the die
height carried a spare row. ``floorplan.py`` now makes every channel, corridor
and the east strip 44 rows wide (11.88 um, also 220 sites) and drops the spare
row, which gives a die of 484.542 x 298.890 um. Run 7 is run 6 on that
floorplan, with the same partition views. ``make check-channels`` and
``make atc_top-check`` pass on it::

    PASS north row channel: u_slice0 to u_slice1 11.880 um, limit 12.0 um
    PASS north corridor: u_slice0 to u_table 11.880 um, limit 12.0 um
    PASS keep-out channel: keep-out to u_table 11.903 um, limit 12.0 um
    PASS keepout: box 173.816 164.334 213.816 194.334, empty
    PASS scan_chains: 24 of 24 chains from scan_in[k] to scan_out[k]

Setup is as in run 6, and every failing setup path goes through a scan port:
the scan outputs, worst ``scan_out[19]`` from the table at -56.4 ps (TNS
-301.6 ps), and ``scan_in[23]`` into its chain's first flop at -3.7 ps. The
media outputs now pass. Hold with ideal clocks is -9.6 ps at the fast corner,
on the scan input of the core reset synchronizer's first stage. The picture above is
run 7. The partitions' chains still end on flops deep inside the partitions, so
the fix belongs to the partitions' stitch order and their next views, not to the
top.
