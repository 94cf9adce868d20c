# Kimolos-ATC

Kimolos-ATC is the extent translation cache of a four-headed CXL dynamic-capacity memory device, in ASAP7 at 1.1 GHz (909 ps).
Each head's link layer sends Req and RwD request headers with 52-bit host addresses.
A slice partition per head looks up both headers every cycle in a 4-way, 64-set extent cache with SEC-DED, adds the offset into the extent to its media base, and sends the translated header east.
Misses are coalesced and walked in one shared table partition that holds each host's sorted list of up to 512 extents.
Firmware writes the tables and releases media over AXI4-Lite, and a release clears every overlapping cached way in all four slices before it completes.

![atc_top routed](runs/atc_top_routed.png)

The top routed in the release run of Release 1.0 (run R2, commit 7529644, runs/release.rst; drawn from that run's database, the picture is the same file as run P29's, runs/atc_top_route.rst): four slices in two rows, the table in the middle band east of the empty keep-out, the register block west; the top's own cells lie in the strips, channels and corridors. The partitions' routed pictures are runs/atc_slice_routed.png (run S27, on the mended RTL) and runs/atc_table_routed.png (run T18, whose layout T19 keeps and R2 repeats).

## Status

The RTL changed after Release 1.0: the slice's miss-entry unit was mended in commit 98913b1 (the Interface document's rule that no header leaves with the answer of a walk older than itself, and a turn rule under which a channel sent back for want of an entry is owed the next one). The top bench's new runs (`order,stale` and `storm,starve`) and the slice bench's (`storm,starve`, `order,replay_hit`, `release_full,scan_range`) pass on the new RTL at MISS_ENTRIES 8, 16 and 32, and the starvation runs of both benches fail on the old one. On the mended RTL the table and the slice are signed off. The table's RTL did not change, and laid out again it ends **SIGNOFF PASS** (run T20, 28 checks). The slice ends **SIGNOFF PASS** (run S27, 28 checks: setup +4.0 ps at SS, hold +5.8 ps at FF, port skew 36.4 ps; runs/atc_slice_routed.rst). S27 is S26's detailed route, whose clock gates drive their leaf buffers (commit a2f2368), through the routed repair of commit 8e42f93, which swaps clock cells for setup as well as data cells, within the port-register skew; the layouts before it missed setup (S24 by 47.7 ps at sign-off, S26 by 43.3 ps after the repair without that pass, S25 stopped at its global route). The top keeps the layout that was made on S24's views (run P31, runs/atc_top_route.rst); merged again with S27's GDS and signed off on S27's and T20's views (run P32), it ends **SIGNOFF OPEN** with 28 checks passing: slack (setup +12.4 ps at SS, hold +5.0 ps at FF), clocks, electrical, crossings, DRC, LVS, equivalence, gate simulation and levels (both partitions SIGNOFF PASS) among them, and only the IR drop open, on the tool item (VDD 5.18%, VSS 3.40%). On that hierarchy the project's checks pass (**FLAT TIMING PASS**: setup +5.7 ps, hold +5.0 ps at FF, every partition edge within 73.8 ps; clock budget, scan flush, four-state, floorplan, channels, SLVT, IR TOP and IR TOTAL, and HANDOFF PASS), except the boundary compare, which fails for its recorded cause (runs/own_checks.rst). The write-disable ECO on S27 (run E7) ends **SIGNOFF PASS** (29 checks, 100.00% of placed instances unmoved; runs/atc_slice_routed.rst); the top that holds it (run E7T, P32's layout) ends **SIGNOFF OPEN** as P32 does, 28 checks passing and only the IR tool item open; on the ECO hierarchy flat timing (setup +5.5 ps, hold +5.0 ps at FF, edges within 74.7 ps), IR TOP, IR TOTAL and the ECO hand-off pass (runs/own_checks.rst). The next paragraph, the Release 1.0 section and the table's rows that name R2 alone describe Release 1.0, on the RTL before the mend.

The design is **not signed off** as a whole: the top ends SIGNOFF OPEN on one item, the sign-off command's IR drop, which is a tool item. Release 1.0 is commit 7529644, and its release run (run R2, runs/release.rst) is one `make signoff` from a fresh clone with an empty build folder, 5 h 6 min on 15 cores. In it the slice and the table each end **SIGNOFF PASS** (27 checks pass; lock, frozen, antenna, rebuilt, levels, faults and record are N/A), and so does the slice with the write-disable ECO (**SIGNOFF PASS**, 28 checks, `frozen` with 0 changes; ECO MOVES PASS, 100.00% of 84,547 placed instances unmoved). The top on their views ends **SIGNOFF OPEN**: 27 checks pass, slack (setup +13.4 ps, hold +5.1 ps), clocks, electrical, DRC, LVS, equivalence, gate simulation and levels among them, and only the IR drop stays open, on the tool item (the check draws each partition's whole current at its pin centres: VDD 5.18%, VSS 3.42%), while the top's own cells read at most 1.55% (on P27 to P29, whose layout R2 repeats) and the project's own `make ir-top` passes (VDD 1.23%, VSS 1.09%; summed with a partition's own, 1.50% and 1.35% against 3%). The ECO top ends the same, SIGNOFF OPEN on that item alone. Flat timing across the hierarchy passes (**FLAT TIMING PASS**: setup +6.9 ps, hold +8.9 ps at SS and +5.1 ps at FF, every partition edge within the 90.9 ps skew limit in all four slice placements), and so do the scan flush, the four-state check, the floorplan, channels, SLVT and clock-budget checks. Two project checks fail in that run: the boundary compare, for its traced cause (the partitions' timing views carry no OCV, no pin slew and a single late output arc, so the top's timing on them reads boundary slack about 25 to 30 ps kinder than flat timing at the median; runs/own_checks.rst), and the hand-off, because make signoff ran the collection beside the writing of the top's views (fixed in the commit after the release; `make handoff` on that run's build folder afterwards gave HANDOFF PASS, outside the run). On the ECO hierarchy (the top with four ECO slices) flat timing, the top's own IR drop, the summed IR drop and the ECO hand-off pass. The open items are in signoff/pending.

RTL freeze: the RTL froze at 5edd427. The one change since is the slice's miss-entry unit (commit 98913b1), which mends two faults: a header that parked after its entry's walk was issued could leave with that walk's unmapped answer, and a channel whose header was sent back for want of an entry could wait for almost the whole of the other channel's miss stream. The outlines are the frozen ones, with the table reshaped at its frozen area so that the top comes out at 1.5:1:

| Level | Standard-cell area (synthesis) | Target | Die |
|---|---|---|---|
| atc_slice | 4,866 um2 | 54% | 209.52 x 82.08 um |
| atc_table | 4,082 um2 | 52% | 229.824 x 109.620 um (25,193 um2) |
| atc_top | partitions and 11,251 cells | channels at most 12 um (11.88 um) | 457.92 x 306.18 um (140,206 um2) |

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Hit throughput | at least 1818.2 lookups per kcycle a head | 2000.0 on the mended RTL at MISS_ENTRIES 8, 16 and 32; the same before the mend | top bench `test=workload`, `make bench-top` at c59a71c; 7529644, R2 (runs/release.rst) |
| Hit latency | at most 8 core cycles | 8 at the top, 4 in the slice, before and after the mend | `make bench-top` at c59a71c, S23's bench; 7529644, R2 |
| Slice cells (plan) | 23,000 | 34,398 synthesized at MISS_ENTRIES 8; 41,405 placed (33,571 and 40,959 before the mend) | 98913b1, S27 (R2 before the mend) |
| Table cells (plan) | 19,000 | 22,645 synthesized; 28,053 placed | 7529644, R2 (runs/release.rst) |
| Top cells (plan) | 12,000 | 11,251 synthesized; 27,312 placed | 7529644, R2 (runs/release.rst) |
| Slice routed setup and hold | 0 ps at sign-off | mended RTL: setup +4.0 ps at SS, hold +5.8 ps at FF, estimate; before the mend: setup +3.5 ps, hold +7.2 ps | 8e42f93, S27 (runs/atc_slice_routed.rst); 7529644, R2 |
| Table routed setup and hold | 0 ps at sign-off | setup +10.0 ps at SS, hold +3.8 ps at FF, estimate | 06abb14, T20 (runs/atc_table_routed.rst); the same in R2 |
| Top routed setup and hold | 0 ps at sign-off | mended RTL: setup +12.4 ps at SS, hold +5.0 ps at FF on S27's and T20's views (P32, P31's layout; runs/atc_top_route.rst); before the mend: setup +13.4 ps at SS; hold +5.1 ps at FF, +6.5 ps at TT, +8.8 ps at SS (P29's layout); on the partitions' views, estimate | 8e42f93, P32; 7529644, R2 (runs/release.rst) |
| Flat timing, whole hierarchy | 0 ps | mended RTL: **FLAT TIMING PASS**, setup +5.7 ps at SS, hold +20.1 ps at SS and +5.0 ps at FF, every partition edge within 73.8 ps (P32 with S27 and T20, runs/own_checks.rst), and FLAT TIMING PASS on the ECO hierarchy (E7T, edges within 74.7 ps); before the mend **FLAT TIMING PASS**: setup +6.9 ps, hold +8.9 ps at SS and +5.1 ps at FF (func and shift); port registers across every partition edge within 89.8 ps (SS 58.0 to 89.8 ps, FF 47.8 to 65.3 ps), estimate; on the ECO hierarchy FLAT TIMING PASS (edges within 90.2 ps) | 8e42f93, P32; 7529644, R2 (runs/release.rst) |
| Views against flat timing | within 10 ps a boundary pin | **BOUNDARY COMPARE FAIL**: mended RTL median +3.6 ps setup, +29.8 ps hold at SS (views minus flat), 1,950 and 2,483 of 2,793 pins over 10 ps (P32); before the mend median +29.4 ps and +24.6 ps, 2,142 and 2,544 pins (R2); cause: the views carry no OCV, no pin slew and one late output arc | 8e42f93, P32; 7529644, R2 (runs/release.rst); cause in runs/own_checks.rst |
| Partition insertion delay | within 6% of the budget | mended RTL: slice 382.7 / 280.3 / 222.7 ps (S27) against its budget of 365 / 272 / 221 at SS / TT / FF (set from S24's 366.0 / 273.2 / 221.5 ps), table as below, CLOCK BUDGET PASS (`make check-clock-budget` on S27 and T20); before the mend slice 402.4 / 297.5 / 238.8 ps against 402 / 297 / 239; table 540.3 / 404.3 / 329.0 ps against 540 / 404 / 329 (CLOCK BUDGET PASS) | 8e42f93, S27; 8511785, S24; 7529644, R2 (runs/release.rst) |
| IR drop | 1% a partition, 2% the top, 3% summed | slice 0.27%, table 0.27%; top at sign-off **5.18% (VDD)** and **3.42% (VSS)**, both at partition pin centres where the check draws each partition's whole current (the tool item), the top's own cells at most 1.55% (P27 to P29); the project's own check IR TOP PASS (VDD 1.23%, VSS 1.09%), summed 1.50% and 1.35% (IR TOTAL PASS), the same on the ECO hierarchy; mended RTL: top 5.18% and 3.40% at sign-off (the tool item), IR TOP PASS (1.23%, 1.08%), IR TOTAL PASS (1.50%, 1.34%) | 7529644, R2 (runs/release.rst); 8e42f93, P32 |
| SLVT share | at most 35% | mended RTL: slice 13.9%, table 19.2%, top 4.3% (check-slvt); before the mend slice 12.6%, top 4.1% | 8e42f93, S27, P32; 7529644, R2 (runs/release.rst) |
| Top channels | at most 12 um | 11.86 um rows, 11.83 to 11.93 um corridors, keep-out channel and east strips (floorplan check) | 7529644, R2 (runs/release.rst) |
| Keep-out | 40 x 30 um at 40% / 60%, empty on M1 to M7 | empty, blocked on M1 to M7 (floorplan check) | 7529644, R2 (runs/release.rst) |
| Aspect ratio | about 1.5:1 | 1.496:1 (457.92 x 306.18 um) | 7529644, R2 (runs/release.rst) |
| Spare cells | about 1% of the slice, at both rights checks | mended RTL: 360 (1.01% of 35,787 placed cells), 101 and 101 within 20 um of the two checks (floorplan check); before the mend 360 (1.03% of 35,036), 103 and 101 | 8e42f93, S27; 7529644, R2 (runs/release.rst) |
| Scan chains | 4 a partition, 24 at the top | SCAN FLUSH PASS on the slice (4 chains), the table (4) and the top with both inside (24), before and after the mend | 8e42f93, S27, P32; 7529644, R2 (runs/release.rst) |
| Mutants caught | 85% of 30, 70% of 20 in control | mended RTL: slice 93.3% and 100% (S27, as on S24; the two survivors are an inverted header-gate clock and a slot's reset value that is never read, which no bench can see); before the mend slice 90% and 95%, table 100% and 95%, top 96.7% and 80% | 8e42f93, S27; 7529644, R2 (runs/release.rst) |
| Slice sign-off | SIGNOFF PASS | mended RTL: **SIGNOFF PASS**, 28 checks pass (slack, clocks, electrical, DRC, LVS, equivalence, IR, gate simulation, bench, coverage, mutants at 93.3% and 100% among them; port skew 36.4 ps); before the mend SIGNOFF PASS (27 checks) | 8e42f93, S27 (runs/atc_slice_routed.rst); 7529644, R2 |
| Table sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass (slack, clocks, electrical, DRC, LVS, equivalence, routing, IR, gate simulation among them) | 06abb14, T20; R2 the same with 27 |
| Top sign-off | SIGNOFF PASS | mended RTL: **SIGNOFF OPEN**, 28 checks pass (slack, clocks, electrical, DRC, LVS, equivalence, routing, crossings, bench, gate simulation, mutants, levels on S27's and T20's PASS among them); open: IR drop (the tool item, VDD 5.18%, VSS 3.40%); before the mend the same with 27 | 8e42f93, P32 (runs/atc_top_route.rst); 7529644, R2 (runs/release.rst) |
| Write-disable ECO | SIGNOFF PASS, at least 98% unmoved | mended RTL: 100.00% of 85,208 placed instances unmoved (ECO MOVES PASS); slice ECO on S27 (E7) **SIGNOFF PASS**, 29 checks (frozen, equivalence, bench, gate simulation, mutants, DRC, LVS, IR among them; setup +3.8 ps, hold +5.8 ps); ECO top on it (E7T) **SIGNOFF OPEN**, 28 checks pass, open IR (the tool item); before the mend 100.00% of 84,547 placed instances unmoved (ECO MOVES PASS); slice ECO **SIGNOFF PASS**, 28 checks (frozen with 0 changes, equivalence, bench, gate simulation, mutants, DRC, LVS, IR among them; setup +3.0 ps, hold +7.2 ps); ECO top **SIGNOFF OPEN**, 27 checks pass as the base top's, open IR (the tool item) | 8e42f93, E7 (runs/atc_slice_routed.rst); 7529644, R2 (runs/release.rst) |

Slack and power figures rest on the typical-only fakeram timing views, so they are estimates. MISS_ENTRIES is 8, the lowest allowed, because trial synthesis gave 32,318 slice cells at 8 entries, 40,667 at 16 and 55,160 at 32 against the planned 23,000.

## Release 1.0

Release 1.0 is commit 7529644. Its release run (R2, runs/release.rst) is one `make signoff` in a fresh clone of that commit with an empty build folder, started 2026-12-25T08:24:57Z and ended 2026-12-25T13:31:10Z (5 h 6 min on 15 cores). Signed off (SIGNOFF PASS) in that run: atc_slice, atc_table and the write-disable ECO slice. **Not signed off**: atc_top and the ECO top, SIGNOFF OPEN on the sign-off command's IR drop alone, a tool item (signoff/pending), for which the project's `make ir-top` and `make ir-total` stand in and pass. Of the project's own checks, flat timing, the summed IR drop, scan flush, four-state, floorplan, channels, SLVT and clock budget pass on the base hierarchy and on the ECO hierarchy; the boundary compare fails for its recorded cause, and the hand-off step failed on the order in which make signoff ran it (`make handoff` by itself on the same build folder afterwards gave HANDOFF PASS; the fix is in the commit after the release, and no release run has run it). The release's databases are those of that run, as routed; its build folder is not part of the repository, and `make signoff` rebuilds it from the commit.

The first release run, on commit 3f8ac83, signed off no level; it is kept in runs/release.rst as run R1.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI checks (about 17 minutes): sign-off function checks (lock, design, bench, mutants) of every level, the slice through global placement with the floorplan check, its scan flush and its early sign-off run, early runs on the table's and the top's netlists, the model's self-test and the four-state reset check |
| `make bench-top`, `make bench-slice`, `make bench-table` | every bench run, and the workload, miss storm, stale-answer and starvation runs at other MISS_ENTRIES settings |
| `make model` | the Murphi protocol models with rumur (outside CI; installs the Debian package rumur if missing) |
| `make atc_slice-place`, `make atc_table-place` | a partition through detailed placement; `make atc_slice-views` writes its views for the top |
| `make atc_top-place`, `make atc_top-route` | the top through detailed placement or to GDS, from the partitions' views |
| `make check-floorplan`, `make scan-flush`, `make four-state`, `make flat-timing`, `make boundary-compare`, `make check-clock-budget`, `make ir-top`, `make ir-total` | the project's own checks, each with a planted fault that it must catch |
| `make signoff` | every level from the checkout to GDS, the sign-off command on each (with `--record`, so runs/signoff.csv takes the run's figures), the write-disable ECO, the project's own checks and the hand-off views of the base and the ECO (`make handoff`, `make handoff-eco`), steps side by side (`SIGNOFF_JOBS`, default 3); the release run of Release 1.0 took 5 h 6 min from an empty build folder on 15 cores (runs/release.rst); failed steps are listed in build/signoff/failed.txt |
| `make eco-src`, `make eco-bench`, `make eco-bench-base` | the write-disable ECO's patched copy, its benches, and its new tests on the base RTL, which must fail |
| `make handoff`, `make handoff-eco` | each level's GDS, LEF, netlist, SPEF, Liberty of both modes at SS, TT and FF (LEVEL_func_slow.lib, LEVEL_shift_slow.lib and so on) and each mode's SDC as written on the routed database, in build/handoff |
| `make atc_top-hold-eco` | a hold ECO on the top's routed database (flow/atc_top/hold_eco.tcl), outside the flow and CI; it was written for run P27 at commit 12e145d and is not needed by later layouts |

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
