atc_top global route over the partitions
========================================

We routed copies of run P7's placed database globally to find out why the
overflow of the top sits inside the partition outlines. Every route below
uses the platform's layer adjustment of 0.25, signal layers M2 to M7 and 5
extra iterations (``global_route -congestion_iterations 5 -allow_congestion``,
``openroad -threads 3``), the same settings as the P6 figure in
``atc_top_placed.rst``. On P7's database they give 126,969 instead of
94,435. No detailed route, repair or timing was run.

Cause
-----

The router gave no M7 to anything over a partition, because it had none
there. We read capacity and usage back from the GCell grid after routing
(GCells are 0.57 um square). Over every partition, every layer from M2 to
M7 had zero free tracks, although the views block only M1 to M6. Elsewhere
M7 has 6 free tracks a GCell (9 tracks less the adjustment). We then
routed copies in which the partitions took LEF variants with the same pins
and fewer obstruction layers:

=================================  ==============  =========================================
Obstruction in the partition LEF   Top layer       Free tracks a GCell over ``u_slice3``
=================================  ==============  =========================================
M1 to M6, as written               M7              none on any layer
M1 to M6, as written               M8              M7 3
M1 to M5                           M7              M6 3, M7 6
M1 to M4                           M7              M5 4, M6 6, M7 6
M1 to M5, M6 as a top obstruction  M7              M6 none, M7 6
=================================  ==============  =========================================

The router takes about half the capacity of the layer just above a macro's
highest obstruction layer. If that layer is the top routing layer, it takes
all of it. A routing obstruction of the top itself has no such effect. With
the views as written, each partition is a wall on every layer. Because a
wire costs the same anywhere inside one, the router runs nets straight
through the partitions once the corridors are full. Of the 20,000 GCells
listed in the congestion report (it stops at 10,000 a direction), 18,758
lie inside a partition. Vertical overflow there (10,000 GCells) has no other
cause, since M7 is vertical and free in the views.

Fix
---

The top now reads LEF copies without the M6 obstruction and blocks M6 over
each partition outline itself:

* ``flow/atc_top/route_views.py`` removes M6 from the OBS section of the
  copies in ``build/atc_top/views``, which ``level.mk`` makes. It fails if
  a LEF has no OBS section or no M6 in it. The partitions' own views, the
  hand-off LEFs, are not changed.
* ``flow/atc_top/floorplan.tcl`` creates an M6 routing obstruction on the
  bounding box of every block instance, before the power grid is built.

The obstruction has to exist before ``pdn.tcl`` runs. We ran the floorplan
stage with the stripped LEFs twice. Without the obstruction, 48 pieces of
the top's M6 straps of each net ran across the partitions. With it, no M6
strap lies over a partition, and the M6 to M7 vias onto the partitions'
supply pins are unchanged (1,637 per net). One strap pair changed. The M6
pair just north of the table (y 201.54 to 201.83 um) is now built and tied
to M7, where before it was dropped next to the table's M6 obstruction.
``pdn`` leaves out 56 M5 to M6 via stacks on it, so it warns 74 times
instead of 18::

   [WARNING PDN-0195] Removing 4 via(s) between M5 and M6 at (231.7320 um, 201.7690 um) for VDD

Results
-------

The route after the fix used P7's placed database with the partitions
swapped to LEFs without M6 and the M6 obstructions added. Placement does not
read the obstructions, so this is what the fixed flow gives, apart from the
M6 strap pair north of the table.

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
Total overflow                  126,969             77,760
M2, M4, M6 overflow             67,364 / 9,624 /    3,714 / 8,664 /
                                1,705               65,243
M3, M5, M7 overflow             45,987 / 2,095 /    19 / 21 / 99
                                194
M7 demand                       1,710 (0.21%)       100,281 (4.22%)
Listed GCells in partitions     18,758 of 20,000    9,234 of 10,054
Vertical GCells listed          10,000              68
==============================  ==================  ==================

::

   M6              780894        177459           22.73%             9 /  0 / 65243
   M7             2374962        100281            4.22%             2 /  2 / 99
   Total          8626974        976884           11.32%            27 /  5 / 77760

Vertical routes now cross the partitions on M7. What is left is horizontal
overflow, which the router puts on M6 over the table, ``u_slice3`` and
``u_slice1``. M7 runs north to south, so nothing can carry east-west
wires over a partition, and the overflow is the corridors' excess.

Corridor demand
---------------

About 730 nets cross the line x = 330 um in the south half (pins on both
sides), against about 460 free horizontal tracks in an 11.88 um corridor
(M2 9, M4 6 to 9 and M6 6 a GCell row, 20.8 rows). The north half has
about 590 at x = 330 um. Most of it comes from logic that stayed in the
channel when ``regions.tcl`` moved the registers after global placement.
For heads 0 and 2 the D input of every data register of the second station
(``u_station1``, x about 370 um) and of the output register (x about 474 um)
comes from a reset gate (NOR2) near x = 258 um, next to the first station.
For 119 of head 2's 138 media outputs and 94 of head 0's, the output
register's QN also goes back to an inverter or buffer there before it
reaches the port. A media bit of head 2 therefore crosses x = 330 um up to
five times instead of once, and ``repair_design`` has buffered every leg.
Heads 1 and 3 are not affected, because their stations lie in the east
strip next to their gates.

Moving each register's private logic with it would remove the extra
crossings. This covers the gates that drive only its D pin and the sole
load of its Q or QN. An incremental global placement after the move would
also work. With the gates beside their registers, we estimate about 250
nets across the south corridor (138 media bits, about 70 walk nets of
``u_slice3`` and ``u_table``, and scan, reset and enable nets), which fits
the corridor. This is an estimate from pin positions, not a route. The
channels and corridors can stay at 11.88 um.

Not checked
-----------

* The fix has not been through the ORFS ``global_route`` step (pin access,
  repair) or detailed routing. The M7 routes over the partitions were not
  checked against the partitions' M7 supply straps in a detailed route.
* ``make atc_top-check`` and the IR drop were not run on the new floorplan.
* No slack with global-route parasitics was taken after the fix.
* The placement change for the corridors was not made or routed.

P10 and P11: pin access, then overflow at the walk stations
-----------------------------------------------------------

P10 (the placement with each region register's private gates carried
along) stopped in the ``global_route`` step at pin access, with DRT-0073
(no access point) for ``mc_req_addr[0]`` of all four slices and for
``core_clk`` of ``u_table``.
In scratch runs from the same synthesis, pin access completed on every pin
with no obstruction in the partition views, and again with every
obstruction pulled 0.3 um back from the four edges of the outline. The
second is now in ``route_views.py``.

P11 is the top from an empty build folder (63d9745), with the partitions'
views from after their clock trees (S17 and T13) and 4 threads. Pin access
passed on all 4,679 pins. Global routing did not converge: after 30
iterations of overflow removal it still had 9,757 units of overflow in
4,346 GCells, and the router then disabled the clock nets' non-default
rules and started again with the overflow report growing, so the run was
stopped. The overflow is horizontal and lies in a column at x 347 to
376 um, over the partitions (3,848 of the GCells have no horizontal
capacity, since the partitions block M2, M4 and M6). Its nets are the walk
stations' (``table_dn_data`` 2,957 times, ``slice_dn_data`` 722,
``table_up_key`` 183, ``table_dn_entry`` 156). The walk stations' cells
lie in the two corridors, and 332 of them between x 350 and 375 um, below
and above the table's down-channel pins. The corridors cannot carry four
heads' 128-bit down channels past one point, and the router spills the rest
over the partitions.

What is next: spread the table's down-channel pins along its north and
south edges, head by head, with each slice's pins above or below its own
head's share, so that the stations stand where the two ends meet; then
judge the change at global route again.

P12: walk regions over each head's pins
---------------------------------------

The walk-station regions of ``floorplan.py`` were fixed boxes a quarter
of the table wide. Head 1's pins lie at x 327 to 468 um on both the slice
and the table, but its box ended at x 367 um, and ``regions.tcl`` clamps
each station register into its box, so the stations piled up at the box's
east edge and the down channel crossed that column twice. The regions now
come from the partition LEFs: each head's corridor between the lowest and
the highest x of its walk pins on the slice (``up_*``, ``dn_*``) and on
the table (``s<h>_*``), which is where global placement already puts the
stations (head 0 and 2: x 53.7 to 346.1 um; head 1 and 3: x 275.1 to
466.9 um).

P12 is the top at 9591db3 with the partitions' views from after their
clock trees (S18 and T14), at 4 threads. Global routing converged after
12 extra iterations with no overflow (7.2% of the resources, 390,990 um).
Its timing with global-route parasitics, however, was far from met:
setup -222.2 ps (``scan_out[4]`` after 300 um of wire from ``u_slice1``),
hold -303.5 ps (core-clock registers into the register block's
``reg_clk`` registers), hold TNS -66 ns. The clock arrivals at SS showed
why: the top's registers spread from 473 to 781 ps, the register block's
stage registers at 752 to 777 ps and the ``u_regs.u_core`` registers
that feed them at 473 to 587 ps. The top had been left with setup-only
repair and no branch balance. P12's detailed route was stopped in its
second pass.

P13: branch balance and hold repair at the top
----------------------------------------------

The top now runs ``clock_balance.tcl`` after ``reg_clk_tap.tcl`` and the
flow's whole repair (setup and hold) after the tree. A first scratch run
chained the ``reg_clk`` gate's own registers ahead of the gate, which
delayed the stage gates below it too (stage registers at 884 to 955 ps
against 730 to 830 for the rest). The balance now treats a gate that has
gates in its branch at its registers' leaf nets. In the second scratch
run every top register came within 775 to 880 ps at SS, and core-clock
hold at global route improved from -107 ps to -22 ps.

P13 is the top at ea6773c from synthesis, with the table's routed views
(T14) and the slice's views after its tree (S18), at 4 threads. The
balance added 857 buffers. Global route: no overflow (7.45%); setup
-139.4 ps in the core clock group (scan paths into ``u_slice3`` and
``u_slice1``, ``fw_op`` and ``fw_index`` of the register block, and
``scan_out[12]`` and ``[14]``), hold -27.7 ps in that group.

The ``reg_clk`` group reads -344.9 ps setup and -140.1 ps hold there,
but those figures are not trusted: with the slow and the fast corner
loaded in one session, the flow gives the generated clock the other
corner's latency up to its gate (the setup path's strobe has 525 ps of
clock latency at SS against the launch's 738 ps). The flow's hold repair
therefore inserted buffers on core-to-register paths that sign-off, one
corner at a time, may not see missing hold; they cost setup on those
paths. Sign-off's figures decide.

P13 stopped: partition pins off the top's tracks
------------------------------------------------

P13's detailed route did not converge: 16,594 markers after the first
pass, 11,355 after the second and 10,771 after the third, with about
3,200 rect-only markers on M5, 2,070 shorts on M6 and 900 on V5 that no
pass reduced. The partitions sat on the site and row grid, which put every
partition pin 6 to 24 nm off the top's M4 and M5 tracks (origin 0.012 um,
pitch 0.048 um): u_slice0 at x 40.662 um was 6 nm off, u_table at
x 225.72 um 24 nm. The run was stopped. ``floorplan.py`` now puts every
partition origin on a multiple of the track pitch, and the mirrored
slices half a pitch off in y, since their pins mirror about the outline.
The channels and corridors come out between 11.832 and 11.862 um (the
keep-out channel 11.927 um) and the die is unchanged.

P14: the top to GDS
-------------------

P14 is the top at f8bf689 with edf0fcf's final-report setting, from
synthesis, with both partitions' routed views (S18, T14), at 12 threads.
The tree's hold repair first ran past the buffer limit (RSZ-0060 at 4,807
buffers), on ``core_clk`` to ``reg_clk`` paths whose misses come from the
two corners sharing one session, then on the head input registers, which
start 60 to 114 ps short of hold against their ports' zero minimum delay.
The flow now leaves hold between the two clocks to sign-off and allows
60% more instances at the top; repair then met hold with 7,237 buffers.
The balance added 876 buffers. Global route had no overflow (7.34%,
403,574 um), setup -331.0 ps (the ``reg_clk`` figure, not trusted) and
hold -40.8 ps. Detailed routing went from 9,257 markers to none in 20
passes (3,857 s at 12 threads); the final report first stopped on M8 and
M9 having no resistance (PSM-0021), and with the extraction rules'
figures set it wrote the GDS.

.. image:: atc_top_routed.png

Sign-off of P14
---------------

``signoff run signoff/atc_top.toml -j 8 --record``, 41 minutes; the kit
deck's DRC alone took 2,421 s::

    SIGNOFF FAIL atc_top (not signed off): 19 passed; failed: structure, crossings, macros, routing, ir, drc, lvs, electrical, record; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults

Clocks pass (port-register skew 42.2 ps, clock-pin slew 40.8 ps, latency
636 ps), as do equivalence, bench (hit latency 8 cycles, 2,000 lookups a
kilocycle), coverage (99.2% of lines, 99.1% of branches), mutants (96.7%
and 80%), gate simulation, power (243.3 mW, 232.9 of it the partitions'
and SRAMs' own figures), grid and the SDC checks. The whole hierarchy
counts 156,773 cells.

==========  ===============================================================
Check       Figure
==========  ===============================================================
slack       setup -111.9 ps at SS (a walk station's ``regs_wd_write`` into
            a write-disable counter of ``u_regs.u_core``, 42 of 8,683
            endpoints); scan_out -171.1 ps against the 400 ps catch-all
            output budget (9 endpoints); hold -68.4 ps at FF
            (``scan_in[16]`` into ``u_table/scan_in[0]``, 164 endpoints)
electrical  330 pins over 320 ps of slew at SS, worst 1.154 ns on the SI
            pins of head input registers; one QN at 49.2 fF
lvs         25 shorts between top nets at partition pins: the top's copies
            of the partition LEFs leave a 0.3 um band open along each edge,
            and the top's wires there touch the partitions' own
drc         70 V7.AUX.1 markers (V7 not inside M7 and M8) near
            (468.6, 87.5) um, on the grid over the east end of ``u_slice3``;
            the deck ran on 294 of the die's 1,470 windows
structure   ``axil_bresp[0]`` and ``axil_rresp[0]`` constant,
            ``axil_wstrb`` unread, as the interface states: now allowed
crossings   the partitions' tied bits (no timing arc in their views), and a
            shift-mode reset entry that matched nothing: now listed and
            removed
macros      the partitions' own LEFs compared with the trimmed copies the
            top is made with: the configuration now names the copies
ir          stopped: the source points lay on the other rail's M9 straps;
            they now follow the straps as laid
routing,    rows of ``signoff/pending`` for items that now pass (no
record      overflow, a run on record): removed
==========  ===============================================================

Every timing figure rests on the typical-only fakeram views, so it is an
estimate. The LVS shorts show that the 0.3 um pull-back of P10 cannot
stay. A windowed obstruction (open only at each pin, on the pin's layer)
was tried in a scratch run and stopped at pin access with DRT-0073 on the
same three pins as before the pull-back (``mc_req_addr[0]`` of two slices,
the table's ``core_clk``); the cause was not found in this pass.

Second sign-off of P14
----------------------

The same layout, with the corrected configuration (faaece5, 68dae55) and
``signoff/pending`` rows, 50 minutes at ``-j 6``::

    SIGNOFF FAIL atc_top (not signed off): 23 passed; failed: ir; open: drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Structure, crossings, macros, routing and record now pass. With the source
points on the straps as laid, IR drop reads VSS 18.85% and VDD 17.55%
(132 mV) against 2%, worst over ``u_table`` at (348.6, 148.4) um; the
cause is not yet traced, and the item is now in ``signoff/pending``.
``levels`` stays open because both partitions' runs say OPEN. This run's
figures are the top's rows of ``runs/signoff.csv``.

P18: clocking across levels, reset copies and the new grid
-----------------------------------------------------------

P18 is the top on the final outline (457.92 x 306.18 um, 1.496:1) with the
views of S19 and T15, on the files of f859fb7 and 9047a6a at 12 threads.
Three changes came in together, each from a run record:

- The partition clock pins are held off the tree and get trunks of their
  own (``partition_clock.tcl``), so that each partition's registers are
  clocked with the top registers that face them. P14's flat timing had put
  them 120 to 285 ps late.
- The last reset stage is copied beside each partition's ``rst_n`` pin
  (``reset_copies.tcl``). From one register the far slices' ``rst_n`` missed
  by up to 377.5 ps before repair once the partitions were clocked early
  (scratch run P16, P14's placement).
- The M9 straps are centred on the bump columns, VDD first, four to a
  column, with M8 straps every 12.5 um and the partition M7 grid at 5.4 um.

The scratch run P17 (P18's placement on S18's slice views) put the slice
pins within 9 ps of their targets. In P18 the table's budget of 551 ps
asked for its pin at 183.0 ps, and its trunk alone took 253.9 ps, so the
register tree is now held back too::

    [INFO FLW-0995] register tree: 4 delay stages, top registers at 815.8 ps (734.0 before), trunks 74.1 ps late before
    [INFO FLW-0991] u_slice0: clock pin at 437.1 ps, target 435.8 ps (top registers 815.8 less 380), 14 delay stages
    [INFO FLW-0991] u_slice1: clock pin at 443.0 ps, target 435.8 ps (top registers 815.8 less 380), 5 delay stages
    [INFO FLW-0991] u_slice2: clock pin at 444.1 ps, target 435.8 ps (top registers 815.8 less 380), 15 delay stages
    [INFO FLW-0991] u_slice3: clock pin at 429.0 ps, target 435.8 ps (top registers 815.8 less 380), 6 delay stages
    [INFO FLW-0991] u_table: clock pin at 267.3 ps, target 264.8 ps (top registers 815.8 less 551), 1 delay stages

The tree's repair ended at -90.4 ps on 17 endpoints (the AXI4-Lite stage
gates' enables on ``reg_clk``) and inserted 6,716 hold buffers (P14:
7,237). Global routing had no overflow (407,717 um, 8.2%). An SS-only
timing of the global-route database on placement estimates failed only
on ``scan_in`` into the partitions (worst -80.4 ps at ``u_table/scan_in[1]``),
which the functional SDC now excludes (9047a6a). Before the clocking
change those paths were hidden by the late partition registers.

==============  ========================  ========================
Figure          P14                       P18
==============  ========================  ========================
die             484.542 x 298.890 um      457.92 x 306.18 um
hold buffers    7,237                     6,716
top registers   636 ps mean at SS         815.8 ps at SS, estimate
                (sign-off)                after the tree
==============  ========================  ========================

Detailed routing went from 10,640 markers after the first pass to none
after 27 (about two hours at 12 threads, the last 14 markers all in one
knot of the register block west of the keep-out, at x 151 to 161 um). The
flow's final report read -114.0 ps setup and -44.1 ps hold.

Sign-off of P18
~~~~~~~~~~~~~~~

``signoff run signoff/atc_top.toml -j 8``, 43 minutes, with the bump points
of the new grid but before the ``scan_in`` crossing entry of 41479d1::

    SIGNOFF FAIL atc_top (not signed off): 22 passed; failed: gatesim, crossings, clocks, record; open: ir, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

``record`` fails because the outline and the exceptions changed (no
``--record`` run yet). ``crossings`` passes on the same layout with the
entry (``--only crossings``).

==============  ==============================  ==============================
Check           P14 (second run)                P18
==============  ==============================  ==============================
LVS             25 shorts                       pass
DRC             70 V7.AUX.1 markers             pass
IR drop         VSS 18.85%, VDD 17.55%          VSS 4.50% at ``u_slice2``,
                                                VDD 9.07% at ``u_table``
setup           -111.9 ps                       -107.4 ps, the core reset
                                                pipe into ``g_head[0]``'s
                                                input strip (219 endpoints)
scan_out        -171.1 ps                       -60.9 ps (5 endpoints)
hold            -68.4 ps                        -43.0 ps at FF (33 endpoints)
slew pins       330 at SS                       84 at SS, 3 at TT and FF
clocks          pass                            port skew 51.8 ps at TT, 62.3
                                                ps at FF (4 registers)
crossings       pass                            ``scan_in`` unlisted (listed
                                                since, not rerun)
gate sim.       pass                            ``core_reset`` fails on the
                                                final netlist from two starts
==============  ==============================  ==============================

Routing, grid, equivalence, structure, power, bench, coverage and mutants
pass. The ``core_reset`` run's headers of heads 0 and 3 never leave after
the core reset (``ERROR at cycle 31611: headers never left the design``);
it passes on the synthesized netlist and in the RTL bench. The bench's
random ``scan_in`` (9047a6a) draws from the bench's own generator, so this
run's stimulus differs from P14's. Rebuilt by hand with ``scan_in`` drawn
from a generator of its own, the same run keeps the earlier stimulus and
passes on the same final netlist (12,733 cycles), so ``scan_in`` does not
reach any function. The failing stimulus was not traced further. The reset
copies and zero-delay ordering between the partition trunks and the top's
tree are the first suspects.

The top's worst setup path is now its own: the last reset stage, beside
the west edge, drives the input strip of head 0 at the north edge. Copying
that stage beside each head strip, as was done for the partitions, is the
next change. IR drop now peaks at the slices and the table, where the
analysis draws each partition's whole current at the centre of each of
its supply pins.

P19: reset copies per cluster, scaled regions and repair on the global route
----------------------------------------------------------------------------

P19 is the top on the views of S19 and T15, on the files of e770615 at 12
threads, from an empty results folder. Four changes came in together:

- The last core reset stage also drove the synchronous resets of 3,405
  gates across the die, P18's worst path. Its sinks are now split into 16
  clusters by place, and each cluster gets a copy of the register
  (``reset_copies.tcl``, ``reset_cleanup.tcl``).
- A region whose cells lie mostly outside it takes the group's extent
  scaled to fit, where P18 clamped each cell to the nearest edge and piled
  the register block against its east edge. The RUDY peak after placement
  fell from 110 to 73 um/um2 (scratch run P19b).
- The flow repairs on the global route's wires again (1,266 hold buffers).
  A repair of P18's routed database was tried first and stopped, because
  every new cell changed the router's pin access and its first pass stood
  at 424,642 violations halfway.
- M8 straps come in blocks of four a rail, so that each bump row lies on a
  strap of its own rail.

The scratch runs on P18's floorplan read, at global route and SS::

    P19a (copies)        setup -45.4 ps   hold -20.0 ps   71 slew pins
    P19b (+ regions)     setup -45.8 ps   hold -16.3 ps   22 slew pins
    P19c (+ repair)      setup -39.7 ps   hold +18.1 ps   13 slew pins

The whole flow took 78 minutes. Detailed routing went from 8,459 markers
after its first pass to none after ten, in 52 minutes (P18: 27 passes, two
hours).

``signoff run signoff/atc_top.toml -j 6``, about 55 minutes::

    SIGNOFF FAIL atc_top (not signed off): 24 passed; failed: record; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

``record`` fails because the figures moved and no ``--record`` run was
made. ``levels`` is open because both partitions are.

==============  ==============================  ==============================
Check           P18                             P19
==============  ==============================  ==============================
setup           -107.4 ps, reset pipe (219      -129.3 ps, one endpoint: the
                endpoints)                      output ``m3_rwd_addr[20]``;
                                                every register path meets
hold            -43.0 ps at FF (33)             -27.3 ps at FF (153), -41.8 at
                                                SS (75); shift -84.6 ps
                                                (``scan_in[20]``)
port skew       51.8 ps TT, 62.3 FF             121.3 / 81.0 / 58.3 ps at
                                                SS/TT/FF (136 of 1,145)
slew pins       84 at SS                        34 at SS, 15 TT, 32 FF (worst
                                                618 ps at ``output1225/A``)
IR drop         VDD 9.07%, VSS 4.50%            VDD 5.21%, VSS 3.37%
ir-top (own)    VDD 2.71%, VSS 1.19%            VDD 1.24%, VSS 1.07% (PASS)
gate sim.       fails (bench)                   pass
DRC, LVS        pass                            pass
==============  ==============================  ==============================

The remaining setup miss and most of the port-skew misses are one group:
``g_head[3].u_rwd_output.u_output``'s registers are clocked at 823 ps at SS
against a mean of 702 ps, so its path to the media port loses the same
120 ps. That branch was not traced before this record. The hold misses sit
on scan inputs between stations and on the register block's AXI4-Lite
stages, where the routed wires moved the gated branches against the global
route's estimates.

``make ir-top`` (own check, partition current spread along the pins) reads
VDD 1.24% and VSS 1.07%, and ``make ir-total IR_TOTAL_TOP=ir-top`` with the
partitions' own figures (S19, T16) 1.54% and 1.34% against 3%. Flat timing
was not run on P19, because the table's sign-off folder now holds T16,
whose views P19 was not built on.

P20: hold at one corner a session, shift-mode hold and the repair stage
-----------------------------------------------------------------------

P20 is the top at commit 3889973's top flow, 12 threads, from an empty top
build folder, on the views of S21 and T18 (the table's budget at T18's
tree, 540 / 404 / 329 ps). Three changes against the release run's top:

- Ahead of the global route (``global_route.tcl``) the scan enable tree is
  repaired with ``scan_en`` free, and hold with ``scan_en`` high, the shift
  mode's setting, which times the scan inputs: 82 endpoints, 365 buffers.
  A first try with ``scan_en`` free for the hold repair too added 7,272
  buffers into SE pins, whose hold neither mode times, and was stopped.
- After the global route (``hold_corner.tcl``) hold is repaired with one
  corner loaded a session, FF, TT and SS in turn, with the flow's false
  hold paths between ``core_clk`` and ``reg_clk`` lifted: at FF -5.9 to
  +9.7 ps on the global route (138 buffers); TT and SS read +17.6 and
  +17.2 ps and needed none.
- The repair stage on the routed database: setup -63.1 to -44.5 ps, hold
  -26.6 to -22.0 ps in the flow's own two-corner timing (159 swaps, 8 of
  them balance stages ahead of clock gates). Its worst setup is a
  ``reg_clk`` gate enable, which sign-off, one corner at a time, reads
  with positive slack.

Detailed routing took 33 minutes and ended clean. Only the timing checks
were run, on the routed database with the partitions' views as they stood
at the time of the run (S22 and T19, which differ from S21 and T18 only in
threshold-voltage swaps; ``--only slack,clocks,electrical``)::

    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 30 pins over; worst _09672_/Y 0.3948 ns (at most 0.32)
    OPEN  slack        28 of 30 items passed
          fail hold/func/FF: -0.021982 ns, g_head[3].u_walk.u_up.out_data[33]/QN to
               g_head[0].u_req_output.u_station1.out_data[1]/SI; 109 of 8697 endpoints miss
          fail hold/shift/FF: the same path
    FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row atc_top:clocks

==============  ==============================  ==============================
Figure          release run (R1)                P20 (timing checks only)
==============  ==============================  ==============================
setup           -68.4 ps at SS (10 endpoints)   +10.8 ps at SS, every corner
                                                meets
hold            -22.6 / -28.0 / -33.2 ps at     +4.1 / +1.3 / -22.0 ps at SS /
                SS / TT / FF; shift -69.0 ps    TT / FF (109 endpoints at FF,
                (``scan_in[20]``)               scan hops between stations);
                                                shift meets at SS and TT
port skew       48.0 ps at SS                   33.4 ps, passes
clock slew      passes                          43.7 ps, passes
slew pins       46 at SS (worst 692.7 ps)       30 at SS (worst 394.8 ps)
==============  ==============================  ==============================

The ir check, tried again on P20 with this version of the sign-off command
(``--only ir``), reads VDD 5.18% (36.2 mV at ``u_table``) and VSS 3.42%
(23.9 mV at ``u_slice2``), as on the release run, so its 'tool:' row stays.

The hold misses left are scan hops between the head stations at FF, which
the hold stage had met by 9.7 ps on the global route and which lost up to
31 ps to the routed wires. DRC, LVS, IR, equivalence, gate simulation and
the rest of the top's sign-off were not run on P20, nor the summed IR drop
or the hand-off; the write-disable ECO was not laid on S22.

P21: a 35 ps hold margin at FF (stopped)
----------------------------------------

P21 is the top at commit 3574ec5's flow with the slice budget moved to
S22's tree (402 / 297 / 239 ps, commit bacf61c), on the S22 and T19 views,
from an empty top build folder. Its hold stage repaired FF to 35 ps, to
cover the up to 31.7 ps that P20's scan hops lost between the global route
and the routed wires. At FF 5,412 endpoints stood under that margin, and
after the repair and legalization the incremental global route stopped
with GRT-0232 (routing congestion too high), so P21 has no routed
database. The hold stage repairs every corner to the flow's margin again
(as on P20).

P20's estimates against its extracted wires
-------------------------------------------

P20's databases were timed again, one corner a session, on the flow's
estimates and on sign-off's SPEF of the routed top (scratch probes of
OpenSTA in the flow's environment; the scripts were not kept):

- At FF, the global-route estimate (``5_1_grt.odb``, after the hold stage)
  put the top's 3,636 register clock pins on average 51.3 ps later than the
  extracted wires did (standard deviation 11.4 ps, 9 to 81 ps), and the
  five partition clock pins only 9 to 13 ps later. The register block's
  AXI stage came out 72.9 ps earlier than estimated, its core 53.1 ps, so
  paths from the one into the other lost about 20 ps of hold.
- The estimated SPEF (``estimate_parasitics -global_routing -spef_file``)
  against sign-off's FF SPEF, over the 1,434 nets of the clock tree: the
  extraction gives 0.74 of the estimated capacitance and 0.72 of the
  resistance at the median. The tree's nets carry the tree builder's
  double-spacing rule, which the estimate does not see; the partition
  trunks, which carry none, match (``u_table_clock_trunk_net_4``: 11.8 fF
  either way).
- Scaling the layer resistance and capacitance (0.5 to 1.0, 0.85 to 1.0)
  moved the mean but left a spread of 11 to 16 ps: no single scale makes
  the estimate follow the routed tree.
- Endpoint by endpoint at FF, the scan inputs' hold slack moved by
  -0.5 ps on average (sd 2.3 ps) between the global route and the
  extraction, the D inputs' by +1.6 ps (sd 15.5 ps). A larger margin on
  the global route does not cover that: at 30 ps it would put 5,081
  endpoints under repair and still leave 21 of P20's misses.
- At SS, the clock tree stage's own estimate (``4_cts.odb``, placement
  parasitics with the clock on M5) put the top's registers at a mean of
  783.5 ps and the extraction at 751.2 ps, while the partition pins moved
  by -18.3 to +16.6 ps. Each partition pin so stood later behind the top's
  registers than it was tuned: by 14.0, 47.1, 34.8 and 48.9 ps at
  ``u_slice0`` to ``u_slice3`` (the long trunks of slices 1 and 3, 362 and
  330 um, the most) and 46.1 ps at ``u_table``. That, with S22's tree 22 ps
  over the old slice budget, is why flat timing found the slices clocked
  about 50 ps late at SS.

Two changes follow, each at its cause:

- The trunks aim earlier by those offsets (``partition_clock.tcl``,
  commit 223f5cc).
- The repair on the routed database, which times the extracted wires,
  also swaps clock cells: above the launching register of a hold miss
  slower, above the capturing one faster, and the driver of a pin over its
  slew limit faster, each under the same rule as every other swap
  (``route_repair.tcl``, commit acf7ef3). Run on P20's routed database,
  it took the flow's own hold from -22.0 to +3.6 ps (39 clock stages) and
  the slew pins from 30 to 1 (21 drivers). Timed again one corner a
  session on sign-off's SPEF (the swaps keep every wire), that database
  read setup +4.8 / +121.1 / +182.8 ps and hold +5.6 / +9.3 / +3.8 ps at
  SS / TT / FF, with one slew pin at SS. This is the flow's own timing,
  not a sign-off run.

P22: routed offsets for the trunks, clock stages in the repair
--------------------------------------------------------------

P22 is the top at commit 223f5cc's partition trunks and acf7ef3's repair
stage (12 threads), on the S22 and T19 views, restarted from P21's placed
database (same flow up to placement). The clock tree stage reports the
trunks against targets that include the routed offsets::

    register tree: 4 delay stages, top registers at 841.6 ps (760.0 before), trunks 79.9 ps late before
    u_slice0: clock pin at 433.2 ps, target 425.6 ps (top registers 841.6 less 402 and 14.0 routed offset)
    u_slice1: clock pin at 401.3 ps, target 392.5 ps (... 47.1 routed offset)
    u_slice2: clock pin at 401.1 ps, target 404.8 ps (... 34.8 routed offset)
    u_slice3: clock pin at 386.9 ps, target 390.7 ps (... 48.9 routed offset)
    u_table:  clock pin at 263.4 ps, target 255.5 ps (top registers 841.6 less 540 and 46.1 routed offset)

The hold stage met FF at +10.0 ps on the global route (105 buffers); TT and
SS needed none. Detailed routing took 35 minutes. The repair stage, in the
flow's two-corner timing: setup -51.6 to -29.9 ps (the reg_clk gate
enables that sign-off reads with positive slack), hold -18.4 to +5.4 ps,
180 swaps, 27 of them clock stages, and 13 slew pins to 1.

Timing checks only (``signoff run signoff/atc_top.toml --only
slack,clocks,electrical -j 8``, 5 minutes)::

    OPEN  slack        27 of 30 items passed
          fail hold/shift/SS: -0.095177 ns, scan_in[20] to u_clock_reset.u_reg_sync.meta_n SI; 4 of 8720 endpoints miss
          fail hold/shift/TT: -0.070994 ns, the same path; 4 endpoints
          fail hold/shift/FF: -0.055363 ns, the same path; 27 endpoints (scan inputs, AXI-Lite inputs by up to 5.8 ps)
    OPEN  electrical   7 of 13 items passed
          fail slew/*/*: 1 pin over; g_head[0].u_req_output.u_output.u_gate.u_icg/SE 0.4118 ns at SS
    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/core_clk: 0.049579 ns (at most 0.04545), g_head[2].u_rwd_output.u_output
               registers 50 ps after the mean; 60 of 1145 port registers over (TT 1, FF 5)
    SIGNOFF FAIL atc_top (not signed off): failed: clocks; open: slack, electrical

==============  ==============================  ==============================
Figure          P20 (timing checks only)        P22 (timing checks only)
==============  ==============================  ==============================
setup, func     +10.8 ps at SS                  +6.1 / +130.9 / +195.3 ps at
                                                SS / TT / FF
hold, func      +4.1 / +1.3 / -22.0 ps          +19.0 / +12.2 / +5.1 ps, all
                (109 endpoints at FF)           corners met
hold, shift     met at SS and TT                -95.2 / -71.0 / -55.4 ps (4, 4
                                                and 27 endpoints, from ports)
port skew       33.4 ps, passes                 49.6 ps at SS, fails
slew pins       30 at SS                        1 (a clock gate's SE pin)
==============  ==============================  ==============================

Functional hold now meets at every corner: the clock stage swaps took the
miss that P20 left. Three items are left:

- Shift-mode hold from the scan inputs into the reset synchronizers' first
  flops, clocked 109 ps after the reference register that sign-off picks
  on the routed tree (the flow had picked another at the clock tree). The
  hold stage now reads the SDC again on the global route's tree and
  repairs shift mode's input hold at each corner (commit 5c54d0e); not yet
  run to a routed database.
- Port skew at SS: the output station of head 2's RwD path sits behind a
  gate chain of nine balance stages, 50 ps after the port registers' mean;
  the repair stage did not touch that chain. Not yet addressed.
- One slew pin, a clock gate's SE pin on the scan enable tree, which the
  repair stage does not see in its functional timing (scan_en is held at
  0 there). Not yet addressed.

DRC, LVS, IR, equivalence and the rest of the top's sign-off were not run
on P22. The picture ``atc_top_routed.png`` is P22's routed layout.

P23: shift-mode input hold in the hold stage (stopped)
------------------------------------------------------

P23 restarted P22's build from its global route with commit 5c54d0e's hold
stage. At FF the functional repair met +10.1 ps (105 buffers), and the
shift-mode step stopped at its first line for the AXI-Lite inputs: their
input delays name a reference pin, which OpenSTA can neither replace nor
unset. That line is gone (the AXI-Lite inputs' shift-mode hold, -5.8 ps at
FF on P22, stays open); the scan inputs' override was accepted. P23 has no
routed database.

The stage was then tried alone at FF on P22's global route (a scratch
copy). With func.sdc's divided reg_clk and scan_en high, scan hops between
core_clk and reg_clk read -341.6 ps of hold, which shift mode does not
check, and their buffers took FF setup to -64.0 ps; the flow's hold
exceptions between the two clocks now return for the shift step. So run,
the step read +10.7 ps and added nothing: on the global route, with the
reference register picked again, the scan inputs do not show the miss
that sign-off reads on P22's routed tree (-55.4 ps at FF). Its cause is
not found yet; the step stands as a guard, and the item stays open.

The shift-mode miss's cause, on P22's global route
--------------------------------------------------

Probes on P22's hold-stage output (``5_1_grt.odb``, global-route estimates,
FF, one corner loaded) found it. With ``scan_en`` held at 1, as sign-off's
shift mode and the hold stage's step held it, OpenSTA times no path from
any scan input, not even unconstrained: the clock gates' SE pins are then
held at 1, OpenSTA passes no clock edge through such a gate, so the
registers behind the gates have no clock arrival, and the reference
register that the input delays name (``g_head[2].u_rwd_output.u_station0``,
behind a gate) has none either, so the inputs get no arrival. With
``scan_en`` at 0 and the false path from ``scan_in`` lifted, the SI pins'
hold checks still stand (SDFHx1's SI checks are not conditioned on SE), and
the same path reads -52.5 ps at FF: ``scan_in[20]`` into
``u_clock_reset.u_reg_sync.meta_n`` SI, the synchronizer clocked 54 ps after
the reference register, against -55.4 ps at sign-off on the routed wires.
``global_route.tcl`` had made the same mistake ahead of the global route.
The AXI-Lite inputs' shift-mode case (a minimum input delay from
core_clk's reference, added beside func.sdc's reg_clk one) reads -26.6 ps
there, against -5.8 ps at sign-off.

Commit 5c8aefe therefore repairs the scan inputs' hold with ``scan_en`` at 0,
their setup left out, in both places; in the hold stage, with 20 ps to
spare on the scan inputs and 5 ps on the AXI-Lite inputs' core_clk delay.
Tried alone at FF on P22's global route, the step found 35 input endpoints
under the 10 ps margin (worst -73.4 ps with the 20 ps) and met them with
143 buffers (hold +10.1 ps). The same session now repairs the design rules
with ``scan_en`` free first: the head 0 output gate's SE pin read 499.5 ps
at SS on the estimates, 148 um from its driver, where func.sdc's constant
had hidden it from the global route's repair (9 nets buffered at FF).

The repair on the routed database gains a port-register skew pass
(``ROUTE_REPAIR_SKEW_PS``, 38 ps at the top). On P22's extracted tree 234
top registers stood more than 45.45 ps from core_clk's mean at SS, the
worst head 0's request output station at +71.7 ps; sign-off's port-skew
item counts only registers on top-port paths (1,145), but flat timing's
partition edges count the others. Tried on P22's detailed route
(``5_2_drt.odb``) the pass swapped 66 clock stages and took the largest
distance from 73.2 to 51.7 ps, with 37 registers left over 45 ps (head 3's
walk-up registers, whose gate chain the hold and gate passes had made RVT,
and one reset copy). The trunk offsets follow P22's flat arrivals
(``partition_clock.tcl``). P24 runs all of it from the clock tree.

P24: shift-mode hold, scan enable tree and port-register skew
-------------------------------------------------------------

P24 rebuilt the top from its placement with 12 threads: the clock tree on
commit 5c8aefe (new trunk offsets), the global route onward on faeff7f
and the hold stage and the repair on the routed database on 2ebf187, on
S22's and T19's views. Its first attempt stopped at the global route:
``global_route.tcl``'s hold repair, now with ``scan_en`` low, found 2,274
functional hold misses (worst -143.1 ps) on that session's two-corner
placement estimates right after the clock tree stage had met hold on its
own, and inserted 12,833 buffers; that repair is gone (faeff7f), and the
run restarted from the clock tree's database.

Flow figures::

    hold stage   FF  before -2.8 ps; 66 input endpoints under 10 ps (worst -72.6 ps
                     with the scan inputs' 20 ps), met with buffers; after +6.3 ps
                 TT  +16.3 ps, no input endpoint under 10 ps
                 SS  +21.7 ps hold, setup -18.4 ps on the global route's estimates
    route repair before setup -77.4 ps, hold -14.1 ps (two corners, flow scope)
                 skew pass: 215 registers over 38 ps, largest 73.4 ps; 45 clock
                 stages swapped, largest 56.1 ps, 77 still over 38 ps
                 slew pass: 13 pins over, 0 after
                 after 182 swaps: setup -55.3 ps, hold +5.2 ps

Sign-off, timing checks only (``--only slack,clocks,electrical``, 10 jobs)::

    setup      +14.4 / +123.6 / +186.9 ps at SS / TT / FF (h0_rwd_valid into its
               input gate's enable)
    hold       -9.9 / -7.6 / -10.4 ps, 1 endpoint in each mode and corner:
               u_regs.u_axi.cmd_pulse (reg_clk) into u_regs.u_core.release_pending
               (core_clk); the launching register is SLVT
    shift hold met: the scan inputs' miss (-95.2 ps at SS on P22) is gone
    port skew  37.6 / 34.0 ps at SS / TT within 45.45 ps; 47.4 ps at FF, one register
               (head 2's RwD output valid)
    slew       0 pins over at every corner (electrical fails only on its stale
               pending row)

The hold miss is a reg_clk to core_clk path, which the two-corner repair
session leaves out (flow_scope.tcl), so neither its setup swaps (one made
the launching register SLVT) nor its clock and skew passes saw it. Commit
5c015eb adds one-corner sessions of the repair after the two-corner one
(FF, then SS), with every clock pair timed; P25 reruns the repair from
P24's detailed route with them.

P25: one-corner repair sessions
-------------------------------

P25 reran the repair on the routed database from P24's detailed route
(``5_2_drt.odb``) with commit 0342299: the two-corner session as before
(the same 182 swaps), then a session at FF and one at SS, each with one
corner loaded and the flow's hold exceptions between core_clk and reg_clk
lifted. Its first attempt (5c015eb) kept those exceptions, which ORFS's
SDC carries from the clock tree stage, and timed no reg_clk to core_clk
path; it was stopped and the sessions rerun. The repair, fill, final
report and GDS took 7 minutes.

Flow figures::

    FF session  before hold -10.4 ps (the command pulse into the register core);
                1 data swap and 9 clock stages, hold +5.2 ps; skew pass: 15
                registers over 38 ps, 3 swaps, 2 left (reset copies, 54.8 ps)
    SS session  hold +0.6 -> +12.6 ps (1 swap), setup +13.2 ps; skew pass: 66
                registers over 38 ps, 8 swaps, none left

Sign-off, timing checks only (``--only slack,clocks,electrical``, 12 jobs)::

    setup      +13.5 / +124.8 / +187.2 ps at SS / TT / FF (func), h1_rwd_valid
               into its input station's valid register at SS
    hold       +12.6 / +11.3 / +1.2 ps at SS / TT / FF (func); shift mode
               +12.6 / +8.3 / +1.2 ps
    port skew  34.3 / 31.2 ps at SS / TT; 46.2 ps at FF against 45.45 ps, one
               register: head 2's RwD output valid register, 496.1 ps against
               a mean of 449.9 ps, whose clock chain has no faster master left
    slew, capacitance, fanout: no pin over at any corner

Every timing item meets except that one register's port skew at FF, which
stays open in signoff/pending. The whole sign-off run on P25 and the ECO
top on it follow in the run index.
