atc_top trial placement
=======================

We took the top through synthesis, floorplan, power grid and detailed placement at
909 ps to debug its flow before the partitions' abstracts exist. The top's RTL is the
committed one, and ``atc_slice`` and ``atc_table`` are throwaway stand-ins in
``build/atc_top/standin``. Every timing figure below is therefore an estimate.
The placement with the partitions' own views is recorded in ``atc_top_placed.rst``.

Stand-in views
--------------

The stand-ins have the planned outlines and the ports of the partition contract, on
the edges that the plan gives them.

========== ================== ============================================================
View       Outline            Pins and timing
========== ================== ============================================================
atc_slice  180.036 x 80.19 um N and S pins on M5, E and W on M4, 0.096 um apart; M6 supply
                              stripes; 90 ps clock to output, 60 ps setup (slow corner)
atc_table  200.016 x 106.11   the same rules, ``s0``/``s1`` north, ``s2``/``s3`` south,
                              ``fw_*`` west
========== ================== ============================================================

Floorplan
---------

``flow/atc_top/floorplan.py`` derives the outline from the two LEF sizes and the 12 um
channels. The height is the two input strips, the two slice rows, the two corridors and
the table. The width is set by the table, which must fit between the keep-out (plus a
channel) and the east strip, with the keep-out centred at 40% of the width:

   W = (20 + 12 + 200.016 + 12 + 1.08) / 0.6, rounded up to the site grid

The slice rows need only 386 um, so they are aligned east and the 22 um left over lie
in the west, next to the west pins. The input strip holds one head's 148 input and
ready registers at 25% of the row area, which gives 5 rows plus the 2 um row halo.

================= ===========================================================
Item              Result
================= ===========================================================
die               408.618 x 299.970 um (1.36:1)
keep-out          143.447 164.982 to 183.447 194.982 um
slices 0 and 1    (23.382, 215.190) and (215.460, 215.190), R0
slices 2 and 3    (23.382, 4.590) and (215.460, 4.590), MX
table             (195.480, 96.930), R0
channels          12.04 um in both rows, corridors 12.15 um
================= ===========================================================

The die is narrower and slightly taller than the plan's first estimate of 420 x 291 um.
The width follows from the table rule above with a 12 um east strip, and the height
includes both input strips. It will move once the real LEFs arrive.

Runs
----

Synthesis gave 11,256 cells and ``scan_swap.tcl`` swapped 3,616 flops to SDFH.
``make atc_top-check`` and ``signoff --early`` were run on the final database of run 7,
and ``--early`` also on the floorplan of run 3.

===  ==========================================  =========  =========  ========  ======
Run  Change                                      Stage      WNS (ps)   TNS (ps)  Result
===  ==========================================  =========  =========  ========  ======
1    regions as fences before global placement   3_3        n/a        n/a       diverged
2    regions as groups after global placement    3_5        n/a        n/a       stopped
3    registers moved into regions, no groups     3_place    -2.7       -11.6     kept
4    3 with an incremental placement pass        3_3        n/a        n/a       no effect
5    3 with a second placement, registers fixed  3_3        n/a        n/a       diverged
6    3 without the placement buffers             3_5        -439.6     n/a       stopped
7    3 again, final database                     3_place    -2.7       -11.6     kept
===  ==========================================  =========  =========  ========  ======

Run 1 used an early stand-in of the top's RTL. The placer read the thin strips and
channels as having less free area than their taps and failed::

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density -0.0400.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
   relative to minimum,and the HPWL has significantly worsened.

In run 2 the regions were made only after global placement, with each register moved
into its region. The detailed placer then ran for over six minutes on the groups
without finishing, and we stopped it. The same database legalized in 2 s with the
groups removed (average displacement 1.9 um, largest 43.2 um), so from run 3 on the
regions are applied by moving the registers after global placement and are not kept
as groups. The cells that each region received in run 3:

================= ========= ========== ==========================================
Region            Cells     Moved in   Contents
================= ========= ========== ==========================================
input_0 to _3     148 each  0          head input and ready registers
station1_0, _2    138 each  32, 36     first media station of slices 0 and 2
station2_0, _2    138 each  138, 138   second media station of slices 0 and 2
east_north, south 552 each  6, 41      slices 1 and 3 stations, every output register
walk_0 to _3      175 each  67 to 71   walk stations
register_block    663       613        ``u_regs`` and ``u_clock_reset``, logic too
================= ========= ========== ==========================================

Run 3 met the goal of -45 ps at placement. Its limiting path shows the cost of moving
registers after global placement. The output register of ``m2_req_addr[43]`` sits next
to its pin, but the buffers that timing-driven placement made for its old place in the
channel stayed there::

   g_head[2].u_req_output.u_output.out_data[65]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)  81.1   81.1
   wire5265/Y (BUFx6f_ASAP7_75t_L)     at (370.4, 86.9)                             44.4  125.5
   wire5263/Y (BUFx6f_ASAP7_75t_L)     at (266.6, 86.9)                             41.0  205.7
   place4045/Y (BUFx2_ASAP7_75t_L)     at (213.0, 76.1)                             66.5  272.1
   place4044/Y (BUFx3_ASAP7_75t_SL)    at (267.1, 86.9)                             63.4  335.6
   _08782_/Y (INVx1_ASAP7_75t_R)       at (404.2, 76.4)                             94.4  430.0
   m2_req_addr[43] (out)                                                                 481.7
   -400.0  479.0   output external delay
   -2.7   slack (VIOLATED)

We tried three ways to let the logic follow the moved registers. An incremental pass
does nothing on a placed design (``GPL-0156 Identified all instances as placed.
Skipping incremental mode``). A second full placement with the registers fixed
diverged, without and with legalizing them first, and its wirelength grew from
3.9e5 to 1.5e6 um. Removing the placement buffers and leaving the inverters where
they were left a worst slack of -439.6 ps in the repair of run 6. The flow therefore
keeps run 3's method, and run 7 repeats it on the final scripts.

Final database
--------------

Run 7 gave the same figures as run 3, so the method is repeatable. At the slow corner
with ideal clocks and placement parasitics (``make atc_top-report``)::

   wns max -2.7
   tns max -11.6
   wns min 0.0

==================== ================================================ ===========
Group                Limiting endpoint                                Slack (ps)
==================== ================================================ ===========
core_clk             ``m2_req_addr[43]`` (output, 400 ps budget)      -2.7
reg_clk              ``u_regs.u_axi.axil_rdata[6]`` from the core      +53.7
                     reset pipe, through the read-data select
reset bound          ``u_clock_reset.u_reg_sync.meta_n`` from          +853.3
                     ``reg_rst_n``
hold (fast)          ``g_head[1].u_rwd_input.u_input.out_data[63]``   +8.9
==================== ================================================ ===========

From each slice's ``mc_req_addr[45]`` to its first station the arrival is 127 to
132 ps, of which 90 ps is the stand-in's clock to output, so the station wires are
short. Only eight outputs of head 2 miss, each by less than 3 ps, and all through the stale
buffers described above. The picture (``atc_top_trial.png``, with the wiring estimate
in ``atc_top_trial_rudy.png``) shows the register block's registers at the east end of
their region while its logic stayed beside the table's west edge, south of the
keep-out. That logic was placed before the registers moved, and it is the next thing
to pull west once real views exist.

``make atc_top-check`` on this database::

   PASS utilization: 6.5% (2383 um2 of cells over 36607 um2)
   PASS pin_sides: 1313 ports checked
   PASS macro_orientation: every macro in its planned orientation
   FAIL scan_chains: 20 of 24 chains from scan_in[k] to scan_out[k]; scan_in[20] ends at 0 scan inputs after 0 flops, ...
   PASS routing_layers: top layer M7
   PASS keepout: box 143.447 164.982 183.447 194.982, empty
   PASS channels: north row 12.04 um, south row 12.04 um, north corridor 12.15 um, south corridor 12.15 um

``signoff run signoff/atc_top.toml --early`` on the same database, with the stand-ins
given by ``-D slice_views=build/atc_top/standin -D table_views=build/atc_top/standin``::

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL atc_top (not signed off): 5 passed

Without the ``-D`` options the partitions have no views, and ``constrained`` judges 12
items instead of 19.

What was not checked
--------------------

* The top's own chains (``scan_in[23:20]``) are not stitched, because the shared
  stitch script numbers chains from 0. ``check_floorplan.py`` reports 20 of 24
  chains, and the flow prints ``FLW-0940``.
* No clock tree, routing, IR drop or parasitic extraction was run. Clocks are ideal and
  hold is only the placement's estimate.
* All partition timing comes from the stand-ins. The real abstracts will change the
  outline, the pin positions and the limiting paths.
* The bump points in ``signoff/atc_top.toml`` follow this outline and must be printed
  again with ``floorplan.py --sources`` when it moves.
