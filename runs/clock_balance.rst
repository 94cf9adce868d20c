atc_table clock branch balance
==============================

We balanced the gated branches of the table's clock tree by hand after the
tree builder, in ``flow/common/clock_balance.tcl``, which ``post_cts.tcl``
sources once the SRAM clock pins are hung and before the SDC is read again
for repair. Every run below starts from the table's present
``3_place.odb`` and stops after the clock tree stage. The SRAMs have
typical-only fakeram views, and the figures come from our own OpenSTA
sessions on estimated parasitics, so each is an estimate. None of these
runs was routed or signed off.

Cause
-----

Every register of the table is a port register in ``func``, because
``scan_en`` is a free input there, so each one must lie within 45.45 ps
(5% of the period) of the mean clock arrival at SS, TT and FF. The tree
builder balances the 89 clock-gate branches only coarsely. On CB1, the
present flow without balancing, the branch means ran from 37 ps before the
mean (``u_bank_gate``) to 70 ps after it (``g_match[0].u_match_bank_gate``)
at SS::

    RESULT SS mean 358.2 ps worst +79.7 ps at g_match[0].stored[63]$_DFF_P_/CLK, 282 of 5826 over 45.45
    SLEW TT 108.6 ps at u_command.fw_rdata[1]$_DFF_P_/CLK, 45 over 60

The slew comes from leaf buffers that the tree builder placed in one
column at x = 75 um, about 95 um of wire from their registers. CB1 did not
finish. Hold repair with the 20 ps margin found 5,798 endpoints and stopped
at the buffer limit::

    [INFO RSZ-0032] Inserted 6077 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Fix
---

The script works in three steps, each measured at the slow corner with the
flow's placement estimates:

- A leaf whose registers see more than 50 ps of slew has its buffer moved
  among them (15 leaves on the table). The tree builder's dummy loads do not
  count as loads.
- Each branch (the registers behind one clock gate, or one group of ungated
  registers of a leaf) gets a chain of BUFx2 LVT stages ahead of its gate,
  until its mean arrival meets that of the latest branch as first measured.
  A stage gave 18.6 to 19.6 ps at SS, and three passes were needed. Ungated groups
  end their chain in a BUFx12 among their registers.
- An SRAM hung on a gate's clock net moves with that gate's chain.

We tried each choice on CB1's database before repair:

- With the SRAMs left on their gate's old net, setup at SS before repair
  fell to -240.8 ps on the write data of ``u_index.u_macro``, against
  -162.7 ps before balancing. Moving them with the chain gave -164.8 ps.
- With a buffer added on each long leaf instead of moving its driver, those
  registers came out up to 50 ps after the rest of their branch
  (``u_command.u_rdata_gate``), and the worst register at TT reached
  56.1 ps. Moving the drivers gave 32.1 ps.
- Aligning the middle of each branch's range instead of its mean gave
  42.9 ps at TT against 56.0 ps with the added leaf buffers, and 30.6 ps
  against 32.1 ps with the moved drivers, for 18 more buffers. We kept the
  mean.
- A chain after the gate also met the window (39.0 ps at SS), but it does
  not delay the gate's own enable check. We did not time that variant
  further.

CB2 to CB5 were steps towards the final script and are not kept. CB6 runs
the final script. Its log::

    [INFO FLW-0975] long clock leaves: 15 buffers moved, 0 added
    [INFO FLW-0972] 99 clock branches
    [INFO FLW-0973] pass 1: 98 branches short of 455.8 ps, 331 buffers so far, 19.6 ps a stage
    [INFO FLW-0973] pass 2: 25 branches short of 455.8 ps, 358 buffers so far, 18.6 ps a stage
    [INFO FLW-0973] pass 3: 1 branches short of 455.8 ps, 359 buffers so far, 18.6 ps a stage
    [INFO FLW-0974] 359 clock balance buffers
    [INFO FLW-0975] long clock leaves: 0 buffers moved, 2 added

Setup repair then went from -182.4 ps to -5.2 ps (two endpoints, worst
``u_row_gate.u_icg/ENA``), and hold repair found 1,506 endpoints and
inserted 281 buffers.

Results
-------

Port skew is the worst register's distance from the mean arrival, against
45.45 ps. Slew is the worst register clock pin at TT, against 60 ps. Hold is
the worst hold slack at FF without the flow's margin. CB1 is its database
before repair, since the run stopped there, and CB6 is the final database
after repair and legalization.

=====================  ============  =================  =================
Figure                 T9 sign-off   CB1, placement     CB6, placement
=====================  ============  =================  =================
Port skew SS (ps)      105.6         79.7 (282 over)    40.2
Port skew TT (ps)      75.9          63.3 (160 over)    30.2
Port skew FF (ps)      59.7          54.7 (19 over)     28.8
Clock slew TT (ps)     85.2          108.6 (45 over)    45.5
Hold FF (ps)           -12.1         -59.6              +6.4
Balance buffers                                         361
Hold buffers                         6,077, stopped     281
Setup after repair                   -5.0               -5.2
=====================  ============  =================  =================

The placement estimates put clock wires on M5 (19 ohm/um). We also timed
both databases on the parasitics of a global route (30 iterations, layer
adjustment 0.20), which is closer to what sign-off will extract:

=====================  =================  =================
Figure                 CB1, global route  CB6, global route
=====================  =================  =================
Port skew SS (ps)      82.8 (269 over)    47.4 (3 over)
Port skew TT (ps)      not run            35.0
Port skew FF (ps)      not run            33.8
Clock slew TT (ps)     not run            77.4 (48 over)
=====================  =================  =================

On global-route parasitics CB6 misses the window at SS by 2 ps on three
registers (worst ``u_command.fw_rdata[19]``) and the slew limit on 48 pins.
The worst of these hang on leaves of the tree builder
(``clkbuf_4_2__f_g_fixed[2].fixed_bank_clk``). CB7 moved every leaf over
35 ps instead of 50 ps (49 leaves). It cut the slew misses at TT to 16 but
spread the branches further (69.1 ps at SS, 106 registers over) and ended
setup repair at -23.7 ps. We think the moved leaves hang on longer parent
wires that the placement estimate underrates, but did not trace it. We kept
50 ps.

Not done
--------

- Neither run was routed, and ``signoff run`` cannot judge the clocks on a
  clock-tree database (``--early`` has no clocks check, and a whole run
  stops with "extraction found no routed net"). The figures above are our
  own.
- The balance is measured on placement estimates, which put the worst
  register 7 ps nearer the mean and the leaf slews about 30 ps lower than
  global route does. The next step is to balance on global-route
  parasitics.
- The slice sources the script through ``post_cts.tcl`` as well, but only
  the table was run.
