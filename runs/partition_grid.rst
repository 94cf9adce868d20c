Partition power grid
====================

The table's sign-off run T9 failed static IR drop on both rails, against the
1% that each partition may use of the specification's 3%::

    ir          VDD 3.88% (27.1 mV) and VSS 1.30% (9.08 mV) against 1%

Both partitions share ``flow/common/pdn.tcl``, so the change below applies
to the slice as well. Every figure here was computed by us with OpenROAD's
``analyze_power_grid``, not by the sign-off command, and rests on the
typical-only fakeram models, so it is an estimate.

Cause
-----

Sign-off feeds a partition over its M6 pin shapes, which are the whole M6
straps (19 per net, full width). M6 is therefore ideal, and the whole drop
lies in M5, the M2 to M5 via stacks and the rails. The rails are 0.018 um
wide on M1 and M2, about 28 ohm/um with both in parallel, so the distance
from a cell to the nearest via stack decides its drop.

T9's worst VDD nodes lie on one rail, the first above the index SRAM::

    clkbuf_3_6_0_g_fixed\[2\].fixed_bank_clk,VDD,M1,97.8480,76.9500,0.672859
    clkbuf_3_6_0_g_match\[3\].match_bank_clk,VDD,M1,99.1440,76.9500,0.673058
    clkbuf_4_8__f_g_fixed\[3\].fixed_bank_clk,VDD,M1,104.1120,76.9500,0.675691

The SRAM grid's 2 um halo equals the row halo, so the core's M5 straps
above the index were cut to start at y = 76.932 um. That is 5 nm short of
the via that the rail at y = 76.95 um needs, so pdngen left it out on every
strap over the index. The rail, 48 um long, had its nearest stacks at
x = 136.5 and 141.9 um, 39 um from the bank clock buffers at its west end.

The VSS worst (1.30%) and the next VDD spot (1.05% once the first cause is
removed) are at x = 75.4 um in the channel between banks 2 and 3. Rows there
end at the bank's halo (x = 75.98 um), and with pairs every 5.4 um the
nearest stack was at x = 71.9 um. The root clock buffers placed at that row
end (``clkbuf_leaf_3_core_clk``, ``clkbuf_0_core_clk_regs``) drew their
current through 3.5 um of rail fed from one side.

Both nets have their own 19 M6 pins, and no stack was missing anywhere
else.

Change
------

- The SRAM grid's halo is 1.0 um instead of 2.0 um, so the core's M5 straps
  reach the first rail beside every macro. The rail at y = 76.95 um now has
  a stack at every 2.7 um from x = 98.7 um.
- Core M5 straps are 2.7 um apart instead of 5.4 um (0.12 um wide, 0.072 um
  apart, same offset), so a row end in a channel lies at most 2.7 um from a
  stack. The stock ASAP7 grid uses 2.16 um.
- M6 (5.4 um, pins), the rails and the SRAM grid's M5 straps are unchanged.

The vias are pdngen's defaults, as before: on the rails a 1 x 3 cut array
for V2 and 1 x 2 arrays for V3 and V4, and 1 x 2 for V5. None of them is
above M6, where pdngen's cut pitch breaks the deck, so no ``-cut_pitch`` is
set. The placed table now has 5,830 stacks a net against 2,675, and 1,154
M5 to M6 vias on VDD against 737. ``check_power_grid`` passes on both nets
of the placed database.

How it was measured
-------------------

A scratch OpenROAD script (not in the repository) does what
sign-off describes for a partition: the layer resistances of sign-off's
T9 run, each instance's power from T9's ``power/instances.tsv`` plus 3 mW
per ``fakeram7_64x256`` and 5 mW per ``fakeram_256x128`` (78.2 mW), and the
M6 pin shapes as sources. On T9's own database it reproduced sign-off's
3.88% and 1.30% exactly.

- Grid on T9: T9's routed database with its grid removed and the new
  ``pdn.tcl`` run again. This keeps T9's clock tree, where the hot spots
  are, and is the main evidence.
- Table placed: floorplan and placement of the table with ORFS from T9's
  synthesis results, in ``build/h_pdn`` (3 threads). The same script ran
  with the old ``pdn.tcl`` in ``build/h_pdn/ctrl`` as a control. There is no
  clock tree yet, so the clock buffers' power is missing.
- Slice: floorplan of the slice with the new grid in ``build/h_pdn_slice``
  (PDN inserted, 65% utilization by ORFS's count), and S15's placed
  database regridded. The slice has no workload power yet, so cells were
  given a vectorless activity of 0.2 at SS (26.2 mW of cells and 24.7 mW of
  SRAMs), without a clock tree.

``signoff run --early`` refuses ``--only``, and its early checks do not
include ``ir``, so sign-off could not judge the placed databases.

Results
-------

=======================  ====================  ==========  ==========  ========================
Database                 Grid                  VDD         VSS         Worse rail, node
=======================  ====================  ==========  ==========  ========================
T9 routed (sign-off)     old                   3.88%       1.30%       (97.85, 76.95) rail
Grid on T9               old, rerun            3.88%       1.30%       same
Grid on T9               halo 1.0, M5 5.4 um   1.05%       1.30%       (75.38, 52.92) channel
Grid on T9               halo 2.0, M5 2.7 um   3.86%       0.44%       (97.85, 76.95) rail
Grid on T9               halo 1.0, M5 3.6 um   0.62%       0.70%       (75.38, 52.92) channel
Grid on T9               **new**               **0.40%**   **0.44%**   (75.38, 52.92) channel
Table placed, control    old                   0.66%       0.24%       (98.66, 76.95) rail
Table placed             new                   0.25%       0.24%       index SRAM pins
Slice S15 placed         old                   1.02%       0.53%       (116.26, 68.31) rail
Slice S15 placed         new                   0.40%       0.39%       ``u_req_b`` SRAM pins
=======================  ====================  ==========  ==========  ========================

The slice shows the same first cause. Its worst old node is the first rail
above ``u_rwd_a``.

Signal-track cost
-----------------

Global routing of the placed table (``flow/common/congestion.tcl``, 30
iterations), new grid against the control in the same checkout:

======================  ==========  ==========  =======
Derated resources       Control     New grid    Change
======================  ==========  ==========  =======
M3                      418,665     402,653     -3.8%
M4                      327,484     320,882     -2.0%
M5                      453,208     433,575     -4.3%
======================  ==========  ==========  =======

The new grid's route converged with no overflow (442,183 um, M5 at 22.6%
usage). The control's route was terminated from outside during its extra
iterations, while it still had overflow, and was not run again. The
table's own earlier placement with the old grid routed to an overflow of 2
with the same script.

M3 and M4 lose tracks to the pads of the extra stacks, and M5 to the
straps. M5 was the least used layer in both partitions (23.1% in T9 and
15.5% in the slice's S15 global route). M2 is unchanged, and no power was
added on M2 to M4.

The two placements differ in timing. The new one ended detailed
placement at -47.8 ps (TNS -754.9 ps) against -1.6 ps for the control, on
the ``scan_en`` buffer tree (``input382`` to ``g_fixed[0].data[89]`` SE).
Routability-driven placement saw slightly more congestion (1.260 against
1.235) and inflated cells by 11.4% against 10.3%. With one placement each
it cannot be told how much of the difference is the grid.

Not run
-------

- Sign-off's ``ir`` itself, which needs a routed database and its workload.
  The next routed run of each partition decides.
- Detailed routing and DRC with the new grid, so the added stacks have not
  been checked against the deck. The via arrays are the types that passed
  in T9.
- Routing of the slice, and its congestion with the new grid.
- The top's drop, which adds to the partitions' own.
