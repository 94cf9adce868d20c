Runs
====

One row for each run that decided something. Each level's record gives the
tool's lines, the cause and the fix. Slack is setup at SS after the flow's
repair, and hold is at FF (with ideal clocks before the clock tree), unless
the stage says sign-off. DRC is the detailed router's marker count, and the
sign-off row adds the kit deck's. Every timing figure rests on the
typical-only fakeram views, so it is an estimate. Utilization is by the
plan's formula, except in the sign-off row, which gives the sign-off
command's figure (cells, taps and macros over the core).

=====  ====  ==================  ===========  ========  =========  =========  ========  =======  ======  ==========  ==============================================
Level  Run   Stage reached       Commit       WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC      Util.   Core (um)   Note
=====  ====  ==================  ===========  ========  =========  =========  ========  =======  ======  ==========  ==============================================
slice  S2    detailed placement  uncommitted  -121.6    -86,696    -9.1                          55.9%   225 x 80    stock ABC script, 16 miss entries
slice  S4    detailed placement  uncommitted  -93.6     -73,807    -8.4       0                  55.2%   236 x 80    delay-oriented ABC script
slice  S6    detailed placement  uncommitted  -58.2     -13,938    -9.6       0                  53.6%   208 x 80    8 miss entries; syndrome to valid state
slice  S11   detailed placement  5edd427      -4.0      -20.6      -8.4       0                  53.6%   207 x 80    lookup errors and fill decision registered
slice  S15   detailed routing    ee649de      -51.7     -8,157.7   +10.0      0         2,486    53.6%   207 x 80    global-route figures; routing stopped
                                                                                                                     unfinished after three passes
table  T1    detailed placement  bc63353      +29.9     0          -8.9       0                  57.9%   238 x 99    first plan, over utilization
table  T2    detailed placement  bc63353      -2.5      -3.1       -6.4       78                 51.2%   255 x 96    4 um strips overflow
table  T4    detailed placement  bc63353      +17.7     0          -8.3       1                  52.4%   244 x 100   6 um strips
table  T9    sign-off            ee649de      -27.9     -122.3     -12.1      0         1 / 0    71.5%   244 x 100   SIGNOFF FAIL: structure, routing, ir, slack,
                                                                                                                     clocks, electrical, record
top    T7    detailed placement  55e6541      -2.7      -11.6      +8.9                          6.5%    409 x 300   stand-in partition views
top    P3    detailed placement  uncommitted  -83.4     -400.6                                   6.1%    484 x 299   partition views, clock-tree arcs removed
top    P6    detailed placement  6ea7cbd      -57.4     -310.5     -9.5       94,435             6.1%    484 x 299   misses on partition scan outputs; a
                                                                                                                     5-iteration global route overflows
top    P7    detailed placement  65de368      -56.4     -301.6     -9.6                          6.3%    484 x 299   11.88 um channels; misses on scan ports
slice  S16   sign-off            c55ba4d      -50.3     -5,577.1   +0.6       0         0                207 x 80    SIGNOFF FAIL: ir, slack, clocks, electrical,
                                                                                                                     structure; 22 checks pass
slice  S17   global route        bd76677      -9.1      -10.5      +10.0      0                          207 x 80    partition grid and branch balance; detailed
                                                                                                                     routing unfinished at the end of the record
table  T10   clock tree          uncommitted                                                             244 x 100   hold margin 20 ps: repair ran out of buffers
                                                                                                                     (RSZ-0060)
table  T11   routed              uncommitted  -54.3                                     0                244 x 100   flow's final report; scan_en into clock gates
table  T12   sign-off            uncommitted  -48.1                -8.7       0         0                244 x 100   new partition grid and branch balance;
                                                                                                                     SIGNOFF FAIL, verdict lost with the build folder
table  T13   sign-off            bd76677      -48.1     -901.2     -8.7       0         0 / 0    71.8%   244 x 100   T12 again from empty build; SIGNOFF FAIL:
                                                                                                                     slack, clocks, electrical; IR 0.45%
top    P8    detailed placement  uncommitted  -0.7                                                       484 x 299   partition views after their clock trees
top    P9    detailed placement  956b466      +0.2      0                                                484 x 299   region registers carry their private gates
top    P10   global route        uncommitted                                                             484 x 299   stopped at pin access (DRT-0073); obstruction
                                                                                                                     pull-back tried at pin access only
top    P11   global route        63d9745                                      9,757                      484 x 299   pin access passes; overflow at the walk
                                                                                                                     stations below the table; stopped
slice  S18   sign-off            9591db3      -91.9     -18,755.8  +6.8       0         0 / 0    70.0%   207 x 80    scan_out port buffers; SIGNOFF OPEN after the
                                                                                                                     stale IR row went: slack, clocks, electrical
table  T14   sign-off            9591db3      -27.8     -2,148     -3.2       0         0 / 0    71.9%   244 x 100   scan_out port buffers; SIGNOFF OPEN: slack,
                                                                                                                     clocks, electrical
top    P12   global route        9591db3      -222.2    -3,173.5   -303.5     0                          484 x 299   walk regions over each head's pins; no
                                                                                                                     balance, no hold repair; routing stopped
top    P13   detailed routing    ea6773c      -139.4               -27.7      0         10,771           484 x 299   global-route figures, core_clk group;
                                                                                                                     routing stalled on off-track partition pins
top    P14   sign-off            f8bf689      -111.9    -1,895     -68.4      0         0 / 70   68.0%   484 x 299   pins on track; SIGNOFF FAIL, 19 pass: slack,
                                                                                                                     electrical, LVS shorts, DRC, configuration
slice  S19   sign-off            d32a1e3      -38.5     -1,744     +3.4       0         0 / 0            209.5 x 82  360 spares, edge keep-out; SIGNOFF OPEN, 25
                                                                                                                     pass: slack, clocks, electrical
table  T15   sign-off            d32a1e3      -77.8     -6,018     -6.6       0         0 / 0            228 x 107   reshaped for the top's 1.5:1; SIGNOFF OPEN, 25
                                                                                                                     pass: slack, clocks, electrical
top    P16   clock tree          uncommitted                                                             484 x 299   P14's placement: partition clock trunks, pins
                                                                                                                     at 393.8 to 405.5 ps against 397.7
top    P17   global route        uncommitted  -67.3     -309.3     -39.4      0                          458 x 306   new outline, trunks and reset copies, S18 and
                                                                                                                     T15 views; 4,887 hold buffers
top    P18   sign-off            fdc9712      -107.4    -9,623     -43.0      0         0 / 0            458 x 306   partition trunks, reset copies, new grid;
                                                                                                                     SIGNOFF FAIL: LVS passes, IR 9.07%
slice  E1    sign-off            da3382b      -38.5     -1,774     +3.1       0         0 / 0            209.5 x 82  write-disable ECO on S19, two spares, 100%
                                                                                                                     unmoved; SIGNOFF OPEN, 26 pass
table  T16   sign-off            7305da3      -84.9     -1,218     -7.2       0         0 / 0    71.5%   228 x 107   clock balanced again on a global route;
                                                                                                                     SIGNOFF OPEN, 25 pass: slack, clocks, electrical
top    P19   sign-off            e770615      -129.3    -129.3     -27.3      0         0 / 0            458 x 306   reset copies per cluster, scaled regions,
                                                                                                                     GRT repair; SIGNOFF FAIL, 24 pass: record
slice  S20   sign-off (timing)   90e6934      -29.5     -1,813     +6.2       0                          209.5 x 82  leaf balance, SRAM clock shift; clocks and
                                                                                                                     electrical pass; whole sign-off not run
table  R1    sign-off            3f8ac83      -58.0     -968.3     -5.3       0         0 / 0    71.5%   228 x 107   release run; tree held from repair; SIGNOFF
                                                                                                                     OPEN with --record, 24 pass
slice  R1    sign-off            3f8ac83      -28.4     -1,873     +6.1       0         0 / 0    71.3%   209.5 x 82  release run; SIGNOFF FAIL, 26 pass: record;
                                                                                                                     open: slack only
table  T17   sign-off (timing)   2d94b9e      -61.6     -786.5     -1.0       0                          228 x 107   rst_n budget 200 ps: its misses clear; tree
                                                                                                                     longer, port skew 93.9 ps
top    R1    sign-off            3f8ac83      -68.4                -33.2      0         0 / 0            458 x 306   release run; SIGNOFF FAIL, 23 pass: levels,
                                                                                                                     record; open: slack, clocks, electrical, ir
slice  R1E   sign-off            3f8ac83      -28.7                                     0 / 0            209.5 x 82  ECO on the release slice, 100% unmoved;
                                                                                                                     SIGNOFF FAIL: no ECO netlist, stale rows
table  T18   sign-off            3505417      -1.8      -1.8       +3.5       0         0 / 0            228 x 107   balance on the flow's route, repair on the
                                                                                                                     routed database; SIGNOFF OPEN, 27 pass: slack
table  T19   sign-off            98291c1      +10.0     0          +4.0       0         0 / 0    71.4%   228 x 107   gates clocked later by slower chain stages;
                                                                                                                     SIGNOFF PASS, 28 pass
slice  S21   sign-off            3505417      -0.6      -0.6       +4.5       0         0 / 0    71.5%   209.5 x 82  repair on the routed database; SIGNOFF OPEN,
                                                                                                                     27 pass: slack (scan_en into a gate's SE)
slice  S22   sign-off            98291c1      +3.5      0          +4.5       0         0 / 0    71.5%   209.5 x 82  S21 with gates clocked later; SIGNOFF PASS,
                                                                                                                     28 pass
top    P20   sign-off (timing)   3889973      +10.8                -22.0      0         0                458 x 306   hold a corner a session, shift hold, repair
                                                                                                                     stage; only hold at FF and 30 slew pins open
top    P21   global route        bacf61c                                      GRT-0232                   458 x 306   FF hold stage at 35 ps: 5,412 endpoints,
                                                                                                                     its buffers overflowed; stopped
top    P22   sign-off (timing)   acf7ef3      +6.1                 -95.2      0         0                458 x 306   trunks aim at routed offsets, clock stage
                                                                                                                     swaps; func hold met; shift hold, port skew
slice  E2    sign-off            1ec8def      +3.0                 +4.5                 0 / 0            209.5 x 82  write-disable ECO on S22, 100% unmoved;
                                                                                                                     SIGNOFF FAIL, 28 pass: a stale pending row
top    P23   global route        5c54d0e                                                                 458 x 306   shift-mode input hold in the hold stage;
                                                                                                                     stopped on an input delay it cannot replace
top    P24   sign-off (timing)   2ebf187      +14.4                -10.4      0         0                458 x 306   shift hold with scan_en low, skew pass,
                                                                                                                     new offsets; one reg_clk hold miss, FF skew
slice  E2    sign-off            1ec8def      +3.0                 +4.5                 0 / 0            209.5 x 82  run again after the row's removal:
                                                                                                                     SIGNOFF PASS, 29 checks
top    P25   sign-off            0342299      +13.5                +1.2       0         0 / 0            458 x 306   P24 with one-corner repair sessions;
                                                                                                                     SIGNOFF OPEN, 27 pass; open: clocks, ir
top    E3    sign-off            0342299      +13.5                +1.2       0         0 / 0            458 x 306   ECO top: P25 with four E2 slices;
                                                                                                                     SIGNOFF FAIL, 27 pass; clocks, ir, record
top    P26   sign-off (timing)   6d753b0      +12.0                -6.3       0                          458 x 306   row above the keep-out split, VSS 1.55%;
                                                                                                                     clocks pass; FF slew and one hop; stopped
top    P27   sign-off            uncommitted  +13.6                -4.8       0         0 / 0            458 x 306   38d7051, hop filter at 40 ps; slew margin;
                                                                                                                     SIGNOFF FAIL, 27 pass: slack; open: ir
top    E4    sign-off            uncommitted  +13.6                -4.8       0         0 / 0            458 x 306   ECO top: P27 with four E2 slices;
                                                                                                                     SIGNOFF FAIL, 27 pass: slack; open: ir
top    P28   sign-off            094f2ae      +13.1                +4.6       0         0 / 0            458 x 306   hop filter at 10 ps (13 hops), AXI-Lite
                                                                                                                     spare 20 ps; SIGNOFF OPEN, 28 pass; open: ir
top    E5    sign-off            094f2ae      +13.1                +4.6       0         0 / 0            458 x 306   ECO top: P28 with four E2 slices;
                                                                                                                     SIGNOFF OPEN, 28 pass; open: ir
top    P29   sign-off            4348573      +13.4                +5.1       0         0 / 0            458 x 306   AXI-Lite spare 30 ps; SIGNOFF OPEN, 28
                                                                                                                     pass; open: ir; flat timing passes
top    E6    sign-off            4348573      +13.4                +5.1       0         0 / 0            458 x 306   ECO top: P29 with four E2 slices;
                                                                                                                     SIGNOFF OPEN, 28 pass; open: ir
table  R2    sign-off            7529644      +10.0     0          +3.8       0         0 / 0    71.4%   228 x 107   release run 1.0 from an empty build folder;
                                                                                                                     T19's routing; SIGNOFF PASS, 27 pass
slice  R2    sign-off            7529644      +3.5      0          +7.2       0         0 / 0    71.5%   209.5 x 82  release run 1.0; S22's routing; SIGNOFF PASS,
                                                                                                                     27 pass
slice  R2E   sign-off            7529644      +3.0                 +7.2                 0 / 0            209.5 x 82  ECO on the release slice, 100% unmoved;
                                                                                                                     SIGNOFF PASS, 28 pass
top    R2    sign-off            7529644      +13.4                +5.1       0         0 / 0            458 x 306   release run 1.0; P29's layout; SIGNOFF OPEN,
                                                                                                                     27 pass; open: ir; flat timing passes
top    R2E   sign-off            7529644      +13.4                +5.1       0         0 / 0            458 x 306   ECO top on R2 with four R2E slices;
                                                                                                                     SIGNOFF OPEN, 27 pass; open: ir
table  T20   sign-off            06abb14      +10.0     0          +3.8       0         0 / 0    71.4%   228 x 107   T19 again beside the mended slice, from an
                                                                                                                     empty build folder; SIGNOFF PASS, 28 pass
slice  S23   sign-off            98913b1      -25.3     -490.8     -57.2      0         0 / 0    73.3%   209.5 x 82  mended miss entries; late leaf of the decide
                                                                                                                     registers; SIGNOFF FAIL: slack, clocks,
                                                                                                                     electrical, record
top    P30   routed              c9aeb5c      +14.0                +5.0       0         1                458 x 306   on S23 and T20 views, for the hand-off and
                                                                                                                     crossing changes; one M6 short at u_slice1;
                                                                                                                     no whole sign-off
slice  S24   sign-off            2f7bfac      -47.7     -2,261.1   +5.1       0         0 / 0    72.0%   209.5 x 82  S23's placement, new tree: no dummy loads,
                                                                                                                     spaced trunk, balance on the global route;
                                                                                                                     timing ECO; SIGNOFF OPEN, 26 pass; open:
                                                                                                                     slack, electrical, record
top    P31   sign-off            2f7bfac      +12.4                +5.0       0         0                458 x 306   on S24's views before its ECO; SIGNOFF FAIL,
                                                                                                                     25 pass: drc, lvs, levels, record from a GDS
                                                                                                                     merged with the old slice; open: ir (tool)
top    P31   sign-off            d2832e1      +12.4                +5.0       0         0 / 0            458 x 306   GDS merged again with S24's final slice:
                                                                                                                     SIGNOFF OPEN, 28 pass; open: ir (tool),
                                                                                                                     levels (S24 is OPEN)
slice  S25   global route        714c9da      -154.6               -34.2      1                           209.5 x 82  from S24's clock tree database; enable and
                                                                                                                     launch skew after the repair (seven tries,
                                                                                                                     runs/atc_slice_routed.rst); the repair
                                                                                                                     after the edits stopped (EST-0104);
                                                                                                                     detailed routing stopped at its start
slice  S26   global route        a2f2368      -10.2                +14.7      0                           209.5 x 82  S23's placement; gates drive their leaf
                                                                                                                     buffers (27), M4 to M6 adjusted by 0.15
slice  S26   routed repair       a2f2368      -43.3     -1,342.7   +5.3       0         0                209.5 x 82  extracted: -59.8 before the swaps; fill
                                                                                                                     unit's launch and capture branches 50 ps
                                                                                                                     apart; ECO, fill and sign-off not run
slice  S27   routed repair       8e42f93      +4.0      0          +5.8       0         0                209.5 x 82  S26's detailed route; clock stages swapped
                                                                                                                     for setup (31), data passes again; ECO
                                                                                                                     not needed
slice  S27   sign-off            8e42f93      +4.0                 +5.8       0         0 / 0    71.8%   209.5 x 82  SIGNOFF PASS, 28 pass; port skew 36.4 ps
top    P32   sign-off            8e42f93      +12.4                +5.0       0         0 / 0            458 x 306   P31's layout, GDS merged with S27's slice;
                                                                                                                     SIGNOFF OPEN, 28 pass; open: ir (tool)
slice  E7    sign-off            8e42f93      +3.8                 +5.8       0         0 / 0    71.8%   209.5 x 82  write-disable ECO on S27; 100.00% unmoved;
                                                                                                                     SIGNOFF PASS, 29 pass
top    E7T   sign-off            8e42f93      +12.4                +5.0       0         0 / 0            458 x 306   P32's layout with E7's slice GDS; SIGNOFF
                                                                                                                     OPEN, 28 pass; open: ir (tool)
=====  ====  ==================  ===========  ========  =========  =========  ========  =======  ======  ==========  ==============================================

Commit "uncommitted" means a run on files that were not yet committed as
they stood. R1 is the first release run and R2 the release run of Release 1.0 (both in ``release.rst``). T9's DRC gives the router's markers, then the kit deck's.
Records: ``atc_slice_trial.rst``, ``atc_slice_routed.rst``,
``atc_table_trial.rst``, ``atc_table_routed.rst``, ``atc_top_trial.rst``,
``atc_top_placed.rst`` (where P3, P6 and P7 are runs 3, 6 and 7).
