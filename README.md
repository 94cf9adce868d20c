# Kimolos-ATC

Kimolos-ATC is the extent translation cache of a four-headed CXL dynamic-capacity memory device, in ASAP7 at 1.1 GHz (909 ps).
Each head's link layer sends Req and RwD request headers with 52-bit host addresses.
A slice partition per head looks up both headers every cycle in a 4-way, 64-set extent cache with SEC-DED, adds the offset into the extent to its media base, and sends the translated header east.
Misses are coalesced and walked in one shared table partition that holds each host's sorted list of up to 512 extents.
Firmware writes the tables and releases media over AXI4-Lite, and a release clears every overlapping cached way in all four slices before it completes.

![atc_top placed with the partitions' views](runs/atc_top_placed.png)

The top placed with the abstract views of the placed partitions (run P7 in runs/atc_top_placed.rst): four slices in two rows, the table in the middle band east of the empty keep-out, the register block west.

## Status

The design is **not signed off**. The RTL, the benches, the protocol models and the CI checks are in place, and every level has been taken through detailed placement at full size. The table has been routed to GDS and had one whole sign-off run, which ended SIGNOFF FAIL with 21 checks passing. The slice stopped in detailed routing, and the top is placed only. The open items are in signoff/pending.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Hit throughput | at least 1818.2 lookups per kcycle a head | 2000.0 (also at MISS_ENTRIES 16 and 32) | fdd7578, top bench `test=workload` |
| Hit latency | at most 8 core cycles | 8 | fdd7578, top bench |
| Slice cells (plan) | 23,000 | 33,575 synthesized at MISS_ENTRIES 8 | 5edd427, run S11 |
| Table cells (plan) | 19,000 | 22,654 synthesized | bc63353, run T4 |
| Top cells (plan) | 12,000 | 11,256 synthesized (55e6541), 14,560 placed (run P6) | 6ea7cbd, run P6 |
| Slice placed WNS at SS | trial: no worse than -45 ps | -4.0 ps (TNS -20.6 ps), estimate | 5edd427, run S11 |
| Table placed WNS at SS | trial: no worse than -45 ps | +17.7 ps, estimate | bc63353, run T4 |
| Top placed WNS at SS | trial: no worse than -45 ps | +0.2 ps (TNS 0), estimate, with partition views written after their clock trees | 956b466, run P9 |
| Slice utilization | 54% | 53.6% | 5edd427, run S11 |
| Table utilization | 52% | 52.4% | bc63353, run T4 |
| SLVT share | at most 35% | slice 8.6%, table 21.3%, top 3.4% (placed) | runs S11, T4, P6 |
| Top channels | at most 12 um | 11.88 um (channels, corridors, east strip) | 65de368, run P7, check-channels |
| Keep-out | 40 x 30 um at 40% / 60%, empty on M1 to M7 | empty of cells, blocked on M1 to M7 | 65de368, run P7, floorplan check |
| Aspect ratio | about 1.5:1 | **1.62:1** (484.542 x 298.890 um) | 65de368, run P7 |
| Scan chains | 4 a partition, 24 at the top | all 24 flushed on the placed databases | fdd7578, scan flush |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 86.7% and 95%, table 100% and 95%, top 96.7% and 80% | fdd7578, CI |
| Table sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: setup -27.9 ps, hold -12.1 ps, IR drop 3.88% against 1%, port-register skew 105.6 ps, one router marker, slew, structure; equivalence, LVS, DRC, bench, coverage, mutants, gate simulation, crossings and power pass | ee649de, run T9 |
| Slice and top sign-off | SIGNOFF PASS | not run: the slice stopped in detailed routing (-51.7 ps at global route), the top is placed only | ee649de, run S15 |

Slack figures rest on the typical-only fakeram timing views, so they are estimates. MISS_ENTRIES is 8, the lowest allowed, because trial synthesis gave 32,318 slice cells at 8 entries, 40,667 at 16 and 55,160 at 32 against the planned 23,000.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks (about 17 minutes): sign-off function checks (lock, design, bench, mutants) of every level, the slice through global placement with the floorplan check, its scan flush and its early sign-off run, early runs on the table's and the top's netlists, the model's self-test and the four-state reset check |
| `make bench-top`, `make bench-slice`, `make bench-table` | every bench run, and the workload at other MISS_ENTRIES settings |
| `make model` | the Murphi protocol models with rumur (outside CI; installs the Debian package rumur if missing) |
| `make atc_slice-place`, `make atc_table-place` | a partition through detailed placement; `make atc_slice-views` writes its views for the top |
| `make atc_top-place` | the top through detailed placement, from the partitions' views |
| `make check-floorplan`, `make scan-flush`, `make four-state` | the project's own checks, each with a planted fault that it must catch |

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
