Runs
====

One row for each run that decided something. Each level's record gives the
tool's lines, the cause and the fix. Slack is setup at SS after the flow's
repair unless the stage says otherwise, hold is at FF with ideal clocks, and
every timing figure rests on the typical-only fakeram views, so it is an
estimate. Utilization is by the plan's formula. No run has reached detailed
routing, so no DRC count exists yet.

=====  =========  ==================  ===========  ========  =========  =========  ========  ======  ==========  ===========================================
Level  Run        Stage reached       Commit       WNS (ps)  TNS (ps)   Hold (ps)  Overflow  Util.   Core (um)   Note
=====  =========  ==================  ===========  ========  =========  =========  ========  ======  ==========  ===========================================
slice  S2         detailed placement  uncommitted  -121.6    -86,696    -9.1                 55.9%   225 x 80    stock ABC script, 16 miss entries
slice  S4         detailed placement  uncommitted  -93.6     -73,807    -8.4       0         55.2%   236 x 80    delay-oriented ABC script
slice  S6         detailed placement  uncommitted  -58.2     -13,938    -9.6       0         53.6%   208 x 80    8 miss entries; syndrome to valid state
slice  S11        detailed placement  5edd427      -4.0      -20.6      -8.4       0         53.6%   207 x 80    lookup errors registered, fill decision
                                                                                                                 registered
table  T1         detailed placement  bc63353      +29.9     0          -8.9       0         57.9%   238 x 99    first plan, over utilization
table  T2         detailed placement  bc63353      -2.5      -3.1       -6.4       78        51.2%   255 x 96    4 um strips overflow
table  T4         detailed placement  bc63353      +17.7     0          -8.3       1         52.4%   244 x 100   6 um strips
top    T7         detailed placement  55e6541      -2.7      -11.6      +8.9                 6.5%    409 x 300   stand-in partition views
top    P3         detailed placement  uncommitted  -83.4     -400.6                          6.1%    484 x 299   partition views, clock-tree arcs removed
top    P6         detailed placement  6ea7cbd      -57.4     -310.5     -9.5       94,435    6.1%    484 x 299   misses on partition scan outputs; a
                                                                                                                 5-iteration global route overflows
top    P7         detailed placement  65de368      -56.4     -301.6                          6.3%    484 x 299   11.88 um channels; misses on scan outputs
=====  =========  ==================  ===========  ========  =========  =========  ========  ======  ==========  ===========================================

Commit "uncommitted" means a run on RTL that was not yet committed as it stood. Records: ``atc_slice_trial.rst``, ``atc_table_trial.rst``, ``atc_top_trial.rst``,
``atc_top_placed.rst`` (where P3, P6 and P7 are runs 3, 6 and 7).
