Partition port budgets
======================

Every port of ``atc_slice`` and ``atc_table`` is on ``core_clk`` and meets a
register on the top side within about 150 um of its pin: a head input
register, a media output register, a walk station or the register block's
command register. This holds in all four slice placements. In the south row
the slice is mirrored (MX), so its head edge faces the south input strip and
its walk edge faces the table, as in the north row. No port is combinational
through the top, so each port path is cut once at the pin, and the 909 ps
cycle is split between the top and the partition.

The top side gets 300 ps of every port path in both directions. The
partition then has 909 - 300 - 30 (setup uncertainty) = 579 ps from its pin
to its own register, or from its register to the pin. The SDC counts the
delay from the mean clock arrival at the partition's registers, through
``at_mean_arrival``, so the budget does not depend on where the tree puts
the port register.

Outside path
------------

The figures are for the slow corner (SS, 0.63 V, 100 C) with the 5% late
derate, from the kit's Liberty and the platform's wire RC (M4 and M5 at about
20 ohm and 0.18 fF per um).

=======================================  ===========  ============
Part                                     Input (ps)   Output (ps)
=======================================  ===========  ============
Top register clock to QN (SDFHx1)        80
150 um of M4/M5, one repeater            65           65
Port buffer (BUFx4)                      25           25
Top register setup                                    25
Port register skew, 45 ps on each side   90           90
Late derate on the above                 10           10
Sum                                      270          215
Budget                                   300          300
=======================================  ===========  ============

The margin (30 ps in, 85 ps out) covers a station placed further than
150 um or a detour around the keep-out, which the top must then repeat.

``rst_n`` is the exception. The top drives each partition's ``rst_n`` from a
copy of the last stage of its core reset pipe that it places beside the pin
(Clock insertion delay across levels, last paragraph), so its outside path
is the copy's clock to output (80 ps), a few um of wire (10 ps), the port
register skew (90 ps) and the derate (10 ps): 190 ps, budgeted at 200 ps.
Inside the table the reset reaches 89 clock-gate enables, whose clocks run
about 190 ps ahead of the mean arrival since each gate heads its own
subtree, through some 400 ps of buffers and logic at SS; with 300 ps
outside those enables missed setup by 64 ps at global route.
The 45 ps per side is sign-off's rule that every port register sits within
5% of the period of the mean clock arrival.

Budgets
-------

=========================  ===========================================  =========  =========  =========
Level                      Ports                                        Mode       Max (ps)   Min (ps)
=========================  ===========================================  =========  =========  =========
``atc_slice``              every port but ``core_clk`` and ``rst_n``    ``func``   300        0
``atc_table``              every port but ``core_clk`` and ``rst_n``    ``func``   300        0
both                       ``rst_n``                                    ``func``   200        0
both                       every port but ``core_clk`` and ``scan_en``  ``shift``  3000       0
=========================  ===========================================  =========  =========  =========

The same figures stand under ``[[timing.port]]`` in each level's sign-off
configuration, and the top must meet the other side: a top register to a
partition input within 300 ps (``rst_n`` within 200 ps), and a partition
output to a top register within 300 ps, both from the mean clock arrival.

The minimum of 0 ps asks the partition to hold its own hold time at the pin,
since the top register's clock to output is always positive. ``scan_en`` is
timed like any input in ``func``, so that the flow repairs hold on the scan
paths, and is held high by case analysis in ``shift``. ``test_mode`` is not
read inside either partition and carries only the common budget.

Clock insertion delay across levels
-----------------------------------

Each partition builds its own tree behind its ``core_clk`` pin, so its port
registers are clocked a partition insertion delay after that pin. The top
clocks each partition pin early by that delay, so that the registers on both
sides of every partition edge see the clock together.

Each partition gets an insertion-delay budget: the mean clock arrival at
its port registers, measured from its clock pin, at each corner. The
partition's tree must land within the tolerance of the budget, and the top's
tree must deliver every partition pin the budget ahead of the top's own
registers.

=========  ======  ===========  =============
Level      Corner  Budget (ps)  Tolerance (ps)
=========  ======  ===========  =============
atc_slice  SS      365          22
atc_slice  TT      272          16
atc_slice  FF      221          13
atc_table  SS      540          32
atc_table  TT      404          24
atc_table  FF      329          20
=========  ======  ===========  =============

Each budget is the mean port-register arrival that sign-off measured at
that corner on the partition as built. The reshaped
table's tree first came out 125 ps longer at SS than T14's (T15, 551 ps),
because the tree builder put nine more delay buffers ahead of its register
tree. T16 balances the table's branches again on a global route and lets
late branches give back stages, which took 73 ps off at SS. With its own
``rst_n`` budget the table placed differently and its tree came out longer
again (T17, 548 ps at SS); T18 balances its branches once more on the
flow's own global route, which cleared port skew and clock slew, and
sign-off reads its mean port-register arrival at 539.8, 404.0 and 328.9 ps
at SS, TT and FF. The table's budget follows the table as built, now
T18 (T19 repeats its tree). The slice's stood on S18 (380 / 285 / 230 ps)
until S22, whose tree sign-off read at 402.4, 297.5 and 238.8 ps; flat
timing on P20 showed the slices clocked about 50 ps late at SS against the
top registers that face them, so the slice's budget followed S22 too. S24
spaces the slice's trunk nets and balances its branches once more on the
flow's global route, and its tree is shorter: sign-off reads 365.1, 272.4
and 220.7 ps, and the budget follows S24. The tolerance is
6% of the budget, so that a tree at its limit at SS stays within it at FF.
The figures rest on the typical-only SRAM views and are estimates.
``make check-clock-budget`` compares each partition's sign-off figures with
its budget.

Each partition's view is written from its routed database with its own
SPEF, one corner a session, from a copy of the SDC without
``set_driving_cell``, so its arcs count from its clock pin with the
partition's own tree inside. The copy that the top reads has its clock tree
path arcs set to the budget at that corner.

The top holds the partition clock pins off its tree while the tree is
built. Each pin then gets a trunk of its own from the ``core_clk`` port, a
BUFx12 about every 50 um along the west edge and through the corridor that
the pin faces, and BUFx2 delay stages at the head of the trunk bring the pin
to the mean arrival of the top's registers less the budget, within 10 ps at
SS. The scratch run P16 (P14's placement, the S18 and T14 views) put the
slice pins 393.8 to 405.5 ps and the table pin 343.4 ps after the port,
against targets of 397.7 and 352.7 ps.

The last stage of the core reset pipe is copied beside each partition's
``rst_n`` pin after global placement, because from one register beside the
west edge the far slices could not be reached in the top's share of the
cycle once their registers were clocked with the top's.

The budgets hold where the same arrival is seen from both sides. The flat
timing of the whole hierarchy, with every partition's netlist and SPEF, is
the judge at the boundaries: a top register and the partition register that
it faces must arrive within 10% of the period (90.9 ps) in all four slice
placements, at SS and at FF.

Flat timing on the top run P29 with the slice S22 and the table T19
(``make flat-timing``, runs/own_checks.rst) reads every edge within that
limit in all four slice placements: at SS from 58.0 ps (u_slice2) to 89.8
ps (u_slice3), at FF from 47.8 ps (u_slice3) to 65.3 ps (u_slice1); on the
ECO hierarchy (E6 with the ECO slice E2) within 90.2 ps. ``make
check-clock-budget`` finds the mean port-register arrival of S22 and T19
within each partition's budget at every corner. The release run of
Release 1.0 (R2, runs/release.rst), which rebuilt every level from an
empty build folder, read the same: flat timing edges at SS from 58.0 to
89.8 ps and at FF from 47.8 to 65.3 ps (the ECO hierarchy within 90.2 ps),
and CLOCK BUDGET PASS with the slice at 402.4 / 297.5 / 238.8 ps and the
table at 540.3 / 404.3 / 329.0 ps at SS / TT / FF. These figures
rest on the typical-only SRAM views and are estimates.
