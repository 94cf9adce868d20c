# Kimolos-ATC

Kimolos-ATC is the extent translation cache of a four-headed CXL dynamic-capacity memory device, in ASAP7 at 1.1 GHz (909 ps).
Each head's link layer sends Req and RwD request headers with 52-bit host addresses.
A slice partition per head looks up both headers every cycle in a 4-way, 64-set extent cache with SEC-DED, adds the offset into the extent to its media base, and sends the translated header east.
Misses are coalesced and walked in one shared table partition that holds each host's sorted list of up to 512 extents.
Firmware writes the tables and releases media over AXI4-Lite, and a release clears every overlapping cached way in all four slices before it completes.

![atc_top routed](runs/atc_top_routed.png)

The top routed (run P14 in runs/atc_top_route.rst): four slices in two rows, the table in the middle band east of the empty keep-out, the register block west; the top's own cells lie in the strips, channels and corridors. The partitions' routed pictures are runs/atc_slice_routed.png and runs/atc_table_routed.png.

## Status

The design is **not signed off**. Every level now has a routed database, GDS and a whole sign-off run on record (runs/signoff.csv): the slice in run S18 and the table in run T14 end SIGNOFF OPEN (24 checks pass each; open: slack, clocks, electrical), and the top in run P14 ends SIGNOFF FAIL with 23 checks passing on its second sign-off run, failing IR drop (runs/atc_top_route.rst). The top misses setup by 111.9 ps and hold by 68.4 ps on the partitions' views, has 25 LVS shorts where its wires use the 0.3 um band that its copies of the partition LEFs leave open along each edge, 70 V7.AUX.1 DRC markers on its power grid and 330 slew misses; its structure, crossings, macros and IR items failed on the sign-off configuration, which is now corrected (faaece5, 68dae55), and with the corrected bump points its IR drop reads 18.85% against 2%. Flat timing of the whole hierarchy has run (runs/own_checks.rst) and fails: setup -153.6 ps and hold -65.2 ps, with the partitions' registers 120 to 285 ps after the top registers that face them. The open items are in signoff/pending.

RTL freeze: the RTL is frozen at 5edd427 and has not changed since. Later RTL changes need a reason from a report, a review or a failing test. The outlines follow from the first synthesis at freeze by the plan's formula:

| Level | Standard-cell area (synthesis) | Target | Core | Die |
|---|---|---|---|---|
| atc_slice | 4,866 um2 | 54% | 207.36 x 79.92 um | 209.52 x 82.08 um |
| atc_table | 4,082 um2 | 52% | 243.65 x 100.17 um | 245.808 x 102.33 um |
| atc_top | partitions and 11,256 cells | channels at most 12 um (11.88 um) | | 484.542 x 298.890 um |

The floorplans are set to these outlines.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Hit throughput | at least 1818.2 lookups per kcycle a head | 2000.0 (also at MISS_ENTRIES 16 and 32) | fdd7578, top bench `test=workload` |
| Hit latency | at most 8 core cycles | 8 at the top, 4 in the slice | top bench in the P14 sign-off run; S18 sign-off run |
| Slice cells (plan) | 23,000 | 33,571 synthesized at MISS_ENTRIES 8 | c55ba4d, run S16 |
| Table cells (plan) | 19,000 | 22,645 synthesized | bd76677, run T13 |
| Top cells (plan) | 12,000 | 11,256 synthesized (55e6541), 14,560 placed (run P6) | 6ea7cbd, run P6 |
| Slice placed WNS at SS | trial: no worse than -45 ps | -4.0 ps (TNS -20.6 ps), estimate | 5edd427, run S11 |
| Table placed WNS at SS | trial: no worse than -45 ps | +17.7 ps, estimate | bc63353, run T4 |
| Top placed WNS at SS | trial: no worse than -45 ps | +0.2 ps (TNS 0), estimate, with partition views written after their clock trees | 956b466, run P9 |
| Slice routed setup and hold | 0 ps at sign-off | setup -91.9 ps, hold +6.8 ps (sign-off), estimate | 9591db3, run S18 |
| Table routed setup and hold | 0 ps at sign-off | setup -27.8 ps, hold -3.2 ps (sign-off), estimate | 9591db3, run T14 |
| Top routed setup and hold | 0 ps at sign-off | setup -111.9 ps (scan_out -171.1 ps), hold -68.4 ps (sign-off on the partitions' views), estimate | f8bf689, run P14 |
| Flat timing, whole hierarchy | 0 ps | **setup -153.6 ps, hold -65.2 ps**; port registers across partition edges 120 to 285 ps apart against 90.9 ps, estimate | P14, S18, T14, make flat-timing |
| IR drop | 1% a partition, 2% the top, 3% summed | slice 0.27%, table 0.42%; **top 18.85%** (VSS, over the table); **summed 19.27%** (make ir-total) | runs S18, T14, P14 |
| Slice utilization | 54% | 53.6% | 5edd427, run S11 |
| Table utilization | 52% | 52.4% | bc63353, run T4 |
| SLVT share | at most 35% | slice 12.2%, table 19.3%, top 3.1% (routed) | runs S18, T14, P14, check-slvt |
| Top channels | at most 12 um | 11.832 to 11.927 um (channels, corridors, east strip) | 09fbd95, run P14, check-channels |
| Keep-out | 40 x 30 um at 40% / 60%, empty on M1 to M7 | empty of cells, blocked on M1 to M7 | 65de368, run P7, floorplan check |
| Aspect ratio | about 1.5:1 | **1.62:1** (484.542 x 298.890 um) | 65de368, run P7 |
| Scan chains | 4 a partition, 24 at the top | all 24 flushed on the routed databases | runs S18, T14, P14, scan flush |
| Coverage | 90% of lines and branches | slice 100% / 100%, table 99.1% / 100%, top 99.2% / 99.1% | 7fd2b1d, CI |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 86.7% and 95%, table 100% and 95%, top 96.7% and 80% | fdd7578, CI |
| Slice sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, 24 checks pass (IR drop 0.27%, DRC, LVS among them): setup -91.9 ps, port skew 60.1 ps against 45.45 ps, 35 pins over the slew limit | 9591db3, run S18 |
| Table sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, 24 checks pass (IR drop 0.42%, DRC, LVS among them): setup -27.8 ps, hold -3.2 ps, port skew 56.8 ps, clock slew 75.0 ps at TT, 3 slew pins | 9591db3, run T14 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 23 checks pass (clocks, power 243 mW, gate simulation, coverage, mutants among them): IR drop 18.85%; open: slack, electrical, LVS (25 shorts), DRC (70 V7.AUX.1), levels | f8bf689 layout, 5e877e3 configuration, run P14 (second sign-off run) |

Slack figures rest on the typical-only fakeram timing views, so they are estimates. MISS_ENTRIES is 8, the lowest allowed, because trial synthesis gave 32,318 slice cells at 8 entries, 40,667 at 16 and 55,160 at 32 against the planned 23,000.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks (about 17 minutes): sign-off function checks (lock, design, bench, mutants) of every level, the slice through global placement with the floorplan check, its scan flush and its early sign-off run, early runs on the table's and the top's netlists, the model's self-test and the four-state reset check |
| `make bench-top`, `make bench-slice`, `make bench-table` | every bench run, and the workload at other MISS_ENTRIES settings |
| `make model` | the Murphi protocol models with rumur (outside CI; installs the Debian package rumur if missing) |
| `make atc_slice-place`, `make atc_table-place` | a partition through detailed placement; `make atc_slice-views` writes its views for the top |
| `make atc_top-place`, `make atc_top-route` | the top through detailed placement or to GDS, from the partitions' views |
| `make check-floorplan`, `make scan-flush`, `make four-state`, `make flat-timing`, `make ir-total` | the project's own checks, each with a planted fault that it must catch |

The project needs the machine's installed tools: OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS from it counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates and reset synchronizers |
| models/ | behavioural models of the two SRAM macros |
| tb/ | the top, slice and table benches, and the benches of the four-state and scan checks |
| model/ | the Python reference model and the Murphi protocol models |
| tests/cases/ | scenario files generated by the reference model, and the planted faults of the project's own checks |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | ORFS configuration, floorplan generators and hooks by level |
| signoff/ | sign-off configuration by level, the locked limits and the open items |
| scripts/ | CI driver and the project's own checks |
| doc/ | specification, interface, design review, protocol models, port budgets, integration notes |
| runs/ | the table of runs, run records and layout pictures |
