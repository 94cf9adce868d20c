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

We give the top side 300 ps of every port path in both directions. The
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
The 45 ps per side is sign-off's rule that every port register sits within
5% of the period of the mean clock arrival.

Budgets
-------

=========================  ===========================================  =========  =========  =========
Level                      Ports                                        Mode       Max (ps)   Min (ps)
=========================  ===========================================  =========  =========  =========
``atc_slice``              every port but ``core_clk``                  ``func``   300        0
``atc_table``              every port but ``core_clk``                  ``func``   300        0
both                       every port but ``core_clk`` and ``scan_en``  ``shift``  3000       0
=========================  ===========================================  =========  =========  =========

The same figures stand under ``[[timing.port]]`` in each level's sign-off
configuration, and the top must meet the other side: a top register to a
partition input within 300 ps, and a partition output to a top register
within 300 ps, both from the mean clock arrival.

The minimum of 0 ps asks the partition to hold its own hold time at the pin,
since the top register's clock to output is always positive. ``scan_en`` is
timed like any input in ``func``, so that the flow repairs hold on the scan
paths, and is held high by case analysis in ``shift``. ``test_mode`` is not
read inside either partition and carries only the common budget.

Clock arrival after the tree
----------------------------

The mean clock arrival that the port delays count from is set by each
partition's tree. Sign-off of the first routed table (run T9) measured it
as follows, and the top's tree must deliver its own port registers at the
same time within the same 5%.

======  ====================  ==========================  ===========================
Corner  Mean arrival (ps)     Worst port register (ps)    Port registers over 45 ps
======  ====================  ==========================  ===========================
SS      366.6                 472.2                       403 of 5,826
TT      267.7                 343.6                       244 of 5,826
FF      214.0                 273.7                       73 of 5,826
======  ====================  ==========================  ===========================

These figures rest on the typical-only SRAM views and are estimates. The
spread comes from the gated branches of the tree, and it must shrink before
the rule is met. The slice has no routed figures yet.
