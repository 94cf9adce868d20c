# Kimolos-ATC

Kimolos-ATC is the extent translation cache of a four-headed CXL dynamic-capacity memory device, in ASAP7 at 1.1 GHz (909 ps).
Each head's link layer sends Req and RwD request headers with 52-bit host addresses.
A slice partition per head looks up both headers every cycle in a 4-way, 64-set extent cache with SEC-DED, adds the offset into the extent to its media base, and sends the translated header east.
Misses are coalesced and walked in one shared table partition that holds each host's sorted list of up to 512 extents.
Firmware writes the tables and releases media over AXI4-Lite, and a release clears every overlapping cached way in all four slices before it completes.

![atc_top routed](runs/atc_top_routed.png)

The top routed (run P29, commit 4348573, in runs/atc_top_route.rst): four slices in two rows, the table in the middle band east of the empty keep-out, the register block west; the top's own cells lie in the strips, channels and corridors. The partitions' routed pictures are runs/atc_slice_routed.png (run S22) and runs/atc_table_routed.png (run T18, whose layout T19 keeps).

## Status

The design is **not signed off** as a whole. Both partitions end **SIGNOFF PASS**: the slice (run S22, 28 checks) and the table (run T19, 28 checks), on commit 98291c1's flow (runs/atc_slice_routed.rst, runs/atc_table_routed.rst). The top on their views (run P29, commit 4348573, a whole sign-off run) ends **SIGNOFF OPEN**: 28 checks pass, slack (setup +13.4 ps, hold +5.1 ps), clocks, electrical, DRC, LVS, equivalence, gate simulation and levels among them, and only the IR drop stays open, on the tool item (the check draws each partition's whole current at its pin centres: VDD 5.18%, VSS 3.42%), while the top's own cells read at most 1.55% and the project's own `make ir-top` passes (VDD 1.23%, VSS 1.09%). Flat timing across the hierarchy (P29, S22, T19) passes (**FLAT TIMING PASS**: setup +6.9 ps, hold +8.9 ps at SS and +4.5 ps at FF, every partition edge within the 90.9 ps skew limit in all four slice placements). The write-disable ECO on S22 moved none of the slice's 84,547 placed instances (ECO MOVES PASS) and its slice sign-off (E2) is SIGNOFF PASS with 29 checks; the ECO top on P29 (E6) ends as the base top, SIGNOFF OPEN with 28 checks passing and IR open on the tool item, and flat timing on the ECO hierarchy passes. The hand-off views of the base and the ECO were collected on P29 (HANDOFF PASS, HANDOFF ECO PASS). The boundary compare fails, and its cause is traced: the partitions' timing views carry no OCV, no pin slew and a single late output arc, so the top's timing on them reads boundary slack about 25 to 30 ps kinder than flat timing at the median (runs/own_checks.rst). None of these runs comes from one `make signoff` in a clean checkout: the levels were built in build folders that held their earlier stages. The release run (runs/release.rst) is one `make signoff` on commit 3f8ac83 from a fresh clone with an empty build folder; in it no level is signed off (slice SIGNOFF FAIL on record with setup -28.4 ps open, table SIGNOFF OPEN, top SIGNOFF FAIL). The open items are in signoff/pending.

RTL freeze: the RTL is frozen at 5edd427 and has not changed since. The outlines are the frozen ones, with the table reshaped at its frozen area so that the top comes out at 1.5:1:

| Level | Standard-cell area (synthesis) | Target | Die |
|---|---|---|---|
| atc_slice | 4,866 um2 | 54% | 209.52 x 82.08 um |
| atc_table | 4,082 um2 | 52% | 229.824 x 109.620 um (25,193 um2) |
| atc_top | partitions and 11,251 cells | channels at most 12 um (11.88 um) | 457.92 x 306.18 um (140,206 um2) |

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Hit throughput | at least 1818.2 lookups per kcycle a head | 2000.0 (also at MISS_ENTRIES 16 and 32) | top bench `test=workload` in the P18 sign-off run |
| Hit latency | at most 8 core cycles | 8 at the top, 4 in the slice | P18 and S19 sign-off runs |
| Slice cells (plan) | 23,000 | 33,571 synthesized at MISS_ENTRIES 8 | S19 |
| Table cells (plan) | 19,000 | 22,645 synthesized | T15 |
| Top cells (plan) | 12,000 | 11,251 synthesized | P18 |
| Slice routed setup and hold | 0 ps at sign-off | setup +3.5 ps, hold +4.5 ps, estimate | 98291c1, S22 (runs/atc_slice_routed.rst) |
| Table routed setup and hold | 0 ps at sign-off | setup +10.0 ps, hold +4.0 ps, estimate | 98291c1, T19 (runs/atc_table_routed.rst) |
| Top routed setup and hold | 0 ps at sign-off | setup +13.4 ps at SS; hold +5.1 ps at FF, +6.5 ps at TT, +8.8 ps at SS; on the partitions' views, estimate | 4348573, P29 (runs/atc_top_route.rst) |
| Flat timing, whole hierarchy | 0 ps | **FLAT TIMING PASS**: setup +6.9 ps, hold +8.9 ps at SS and +4.5 ps at FF (func and shift); port registers across every partition edge within 89.8 ps (SS 58.0 to 89.8 ps, FF 47.8 to 65.3 ps), estimate; on the ECO hierarchy FLAT TIMING PASS (edges within 90.2 ps) | P29, S22, T19; E6, E2 (runs/own_checks.rst) |
| Views against flat timing | within 10 ps a boundary pin | **BOUNDARY COMPARE FAIL**: median +29.4 ps setup, +24.6 ps hold at SS (views minus flat), 2,142 and 2,544 of about 2,770 pins over 10 ps; cause: the views carry no OCV, no pin slew and one late output arc | P29, S22, T19 (runs/own_checks.rst) |
| Partition insertion delay | within 6% of the budget | slice 402.4 / 297.5 / 238.8 ps against 402 / 297 / 239 at SS / TT / FF (S22, the budget follows S22's tree; against S18's 380 / 285 / 230 it stood 5.9%, 4.4%, 3.8% over); table 540.3 / 404.3 / 329.0 ps against 540 / 404 / 329 (T19) | S22, T19 |
| IR drop | 1% a partition, 2% the top, 3% summed | slice 0.27%, table 0.27%; top at sign-off **5.18% (VDD)** and **3.42% (VSS)**, both at partition pin centres where the check draws each partition's whole current (the tool item), the top's own cells at most 1.55%; the project's own check IR TOP PASS (VDD 1.23%, VSS 1.09%), summed 1.50% and 1.35% (IR TOTAL PASS), the same on the ECO hierarchy | P29, E6 (runs/own_checks.rst) |
| SLVT share | at most 35% | slice 12.6% (S22), table 19.2% (T19), top 4.1% (P29) | S22, T19, P29 (check-slvt) |
| Top channels | at most 12 um | 11.86 um rows, 11.83 to 11.87 um corridors | P29, floorplan check |
| Keep-out | 40 x 30 um at 40% / 60%, empty on M1 to M7 | empty, blocked on M1 to M7 | run P18, floorplan check |
| Aspect ratio | about 1.5:1 | 1.496:1 (457.92 x 306.18 um) | 2204973, run P18 |
| Spare cells | about 1% of the slice, at both rights checks | 360 (0.94% of 38,286 cells), 103 and 101 within 20 um of the two checks | bfa7815, run S19, floorplan check |
| Scan chains | 4 a partition, 24 at the top | flushed on S22 and T19 (SCAN FLUSH PASS, 4 and 4 chains) and on P29 with them inside (24) | S22, T19, P29 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 90% and 95% (one survivor is an inverted header-gate clock, which no port shows) | S19 |
| Slice sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass (slack, clocks, electrical, DRC, LVS, equivalence, IR, gate simulation 24 of 24, bench 15 of 15, mutants 90% and 95% among them) | 98291c1, S22 |
| Table sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass (slack, clocks, electrical, DRC, LVS, equivalence, routing, IR, gate simulation among them) | 98291c1, T19 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, 28 checks pass (slack, clocks 16 of 16, electrical, DRC, LVS, equivalence, routing, crossings, bench, gate simulation, mutants, levels on S22's and T19's PASS among them); open: IR drop (the tool item) | 4348573, P29 (runs/atc_top_route.rst) |
| Write-disable ECO | SIGNOFF PASS, at least 98% unmoved | on S22: 100.00% of 84,547 placed instances unmoved (ECO MOVES PASS); slice ECO **SIGNOFF PASS**, 29 checks (frozen, equivalence, bench, gate simulation, mutants, DRC, LVS, IR among them; setup +3.0 ps, hold +4.5 ps); ECO top on P29 (E6) **SIGNOFF OPEN**, 28 checks pass as the base top's, open IR (the tool item) | 1ec8def, E2; 4348573, E6 (runs/atc_slice_routed.rst, runs/atc_top_route.rst) |

Slack and power figures rest on the typical-only fakeram timing views, so they are estimates. MISS_ENTRIES is 8, the lowest allowed, because trial synthesis gave 32,318 slice cells at 8 entries, 40,667 at 16 and 55,160 at 32 against the planned 23,000.

## Release 1.0

Release 1.0 is commit 3f8ac83, the commit of the release run in runs/release.rst: one `make signoff` from a fresh clone with an empty build folder. **No level of that run is signed off**: the slice ends SIGNOFF FAIL (record; open slack -28.4 ps), the table SIGNOFF OPEN with `--record` (slack, clocks, electrical), the top SIGNOFF FAIL (levels, record; open slack, clocks, electrical and the IR tool item), the ECO slice SIGNOFF FAIL (its netlist was not built) and the ECO top gave no verdict; flat timing, the boundary compare and the hand-off failed. Its databases are the release's, as routed, and the build folder of that run was not kept.

The commits after it sign off both partitions outside a release run (S22 and T19, commit 98291c1, SIGNOFF PASS each) and bring the top to 28 passing checks with flat timing met (P29: SIGNOFF OPEN, only the IR tool item open). A release run on the current commit has not been made.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks (about 17 minutes): sign-off function checks (lock, design, bench, mutants) of every level, the slice through global placement with the floorplan check, its scan flush and its early sign-off run, early runs on the table's and the top's netlists, the model's self-test and the four-state reset check |
| `make bench-top`, `make bench-slice`, `make bench-table` | every bench run, and the workload at other MISS_ENTRIES settings |
| `make model` | the Murphi protocol models with rumur (outside CI; installs the Debian package rumur if missing) |
| `make atc_slice-place`, `make atc_table-place` | a partition through detailed placement; `make atc_slice-views` writes its views for the top |
| `make atc_top-place`, `make atc_top-route` | the top through detailed placement or to GDS, from the partitions' views |
| `make check-floorplan`, `make scan-flush`, `make four-state`, `make flat-timing`, `make boundary-compare`, `make check-clock-budget`, `make ir-top`, `make ir-total` | the project's own checks, each with a planted fault that it must catch |
| `make signoff` | every level from the checkout to GDS, the sign-off command on each (with `--record`, one run at a time, so runs/signoff.csv takes the run's figures), the write-disable ECO, the project's own checks and the hand-off views of the base and the ECO (`make handoff`, `make handoff-eco`), steps side by side (`SIGNOFF_JOBS`, default 3); the release run on 3f8ac83 had not ended after 8 h 47 min from an empty build folder on 15 cores (runs/release.rst); the ECO layout now runs at 6 threads and the two top sign-offs at 7 checks each, side by side, which should take about 1.5 h off its longest chain (an estimate, not yet seen in a release run); failed steps are listed in build/signoff/failed.txt |
| `make eco-src`, `make eco-bench`, `make eco-bench-base` | the write-disable ECO's patched copy, its benches, and its new tests on the base RTL, which must fail |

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
