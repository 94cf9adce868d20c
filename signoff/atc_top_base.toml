design = "design.json"

[files]
synth = "build/atc_top/results/asap7/atc_top/base/1_2_yosys.v"
odb = "build/atc_top/results/asap7/atc_top/base/6_final.odb"
gds = "build/atc_top/results/asap7/atc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_top/shift.sdc"]

# SRAMS INSIDE THE PARTITIONS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# BOUNDARY BITS THAT THE INTERFACE FIXES
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register block answers only OKAY (0) or SLVERR (2), so bit 0 of both responses is always zero"

[[allow]]
what = "unread_input"
names = ["axil_wstrb[0]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "every register write is a full word, so the byte strobes are ignored, as the interface's AXI4-Lite port table states"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops after floorplan and stitched into scan_in[23:20] after global placement"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs from outside the block, each into a two-flop synchronizer on core_clk"

# PARTITION BITS WITHOUT A TIMING ARC
[[crossing]]
scheme = "static"
from = ["u_slice*.up_entry[3]", "u_slice*.up_entry[4]"]
to = ["g_head[*].u_walk.u_up.out_data[3]", "g_head[*].u_walk.u_up.out_data[4]"]
reason = "the slice ties up_entry[4:3] to zero (five bits for up to 32 miss entries, MISS_ENTRIES is 8), so its timing view has no arc for them and they never change; they are bits 4:3 of the up station, below the 31-bit key"

[[crossing]]
scheme = "static"
from = ["u_table.s*_dn_data[120]", "u_table.s*_dn_data[121]", "u_table.s*_dn_data[122]", "u_table.s*_dn_data[123]", "u_table.s*_dn_data[124]", "u_table.s*_dn_data[125]", "u_table.s*_dn_data[126]", "u_table.s*_dn_data[127]"]
to = ["g_head[*].u_walk.u_down.out_data[122]", "g_head[*].u_walk.u_down.out_data[123]", "g_head[*].u_walk.u_down.out_data[124]", "g_head[*].u_walk.u_down.out_data[125]", "g_head[*].u_walk.u_down.out_data[126]", "g_head[*].u_walk.u_down.out_data[127]", "g_head[*].u_walk.u_down.out_data[128]", "g_head[*].u_walk.u_down.out_data[129]"]
reason = "the table ties bits 127:120 of each down channel to zero (a fill carries 112 entry bits and 8 check bits, a release its interval in bits 49:0), so its timing view has no arc for them and they never change; they are bits 129:122 of the down station, above the 2-bit status"

# SCAN INPUTS IN FUNCTION MODE
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in", "u_table.scan_in"]
modes = ["func"]
reason = "scan_in carries the chains in shift mode only; in func scan_en holds every flop off its SI pin, the functional SDC has a false path from scan_in, and the top bench drives scan_in at random in every run"

# POWER
# Bumps on the M9 straps, each rail's 50 um apart. The points are printed by
# flow/atc_top/floorplan.py --sources from the same partition LEFs as the floorplan.
[power]
sources.VDD = [["M9", 7.1, 25.0], ["M9", 10.7, 25.0], ["M9", 14.3, 25.0], ["M9", 17.9, 25.0], ["M9", 7.1, 75.0], ["M9", 10.7, 75.0], ["M9", 14.3, 75.0], ["M9", 17.9, 75.0], ["M9", 7.1, 125.0], ["M9", 10.7, 125.0], ["M9", 14.3, 125.0], ["M9", 17.9, 125.0], ["M9", 7.1, 175.0], ["M9", 10.7, 175.0], ["M9", 14.3, 175.0], ["M9", 17.9, 175.0], ["M9", 7.1, 225.0], ["M9", 10.7, 225.0], ["M9", 14.3, 225.0], ["M9", 17.9, 225.0], ["M9", 7.1, 275.0], ["M9", 10.7, 275.0], ["M9", 14.3, 275.0], ["M9", 17.9, 275.0], ["M9", 57.1, 25.0], ["M9", 60.7, 25.0], ["M9", 64.3, 25.0], ["M9", 67.9, 25.0], ["M9", 57.1, 75.0], ["M9", 60.7, 75.0], ["M9", 64.3, 75.0], ["M9", 67.9, 75.0], ["M9", 57.1, 125.0], ["M9", 60.7, 125.0], ["M9", 64.3, 125.0], ["M9", 67.9, 125.0], ["M9", 57.1, 175.0], ["M9", 60.7, 175.0], ["M9", 64.3, 175.0], ["M9", 67.9, 175.0], ["M9", 57.1, 225.0], ["M9", 60.7, 225.0], ["M9", 64.3, 225.0], ["M9", 67.9, 225.0], ["M9", 57.1, 275.0], ["M9", 60.7, 275.0], ["M9", 64.3, 275.0], ["M9", 67.9, 275.0], ["M9", 107.1, 25.0], ["M9", 110.7, 25.0], ["M9", 114.3, 25.0], ["M9", 117.9, 25.0], ["M9", 107.1, 75.0], ["M9", 110.7, 75.0], ["M9", 114.3, 75.0], ["M9", 117.9, 75.0], ["M9", 107.1, 125.0], ["M9", 110.7, 125.0], ["M9", 114.3, 125.0], ["M9", 117.9, 125.0], ["M9", 107.1, 175.0], ["M9", 110.7, 175.0], ["M9", 114.3, 175.0], ["M9", 117.9, 175.0], ["M9", 107.1, 225.0], ["M9", 110.7, 225.0], ["M9", 114.3, 225.0], ["M9", 117.9, 225.0], ["M9", 107.1, 275.0], ["M9", 110.7, 275.0], ["M9", 114.3, 275.0], ["M9", 117.9, 275.0], ["M9", 157.1, 25.0], ["M9", 160.7, 25.0], ["M9", 164.3, 25.0], ["M9", 167.9, 25.0], ["M9", 157.1, 75.0], ["M9", 160.7, 75.0], ["M9", 164.3, 75.0], ["M9", 167.9, 75.0], ["M9", 157.1, 125.0], ["M9", 160.7, 125.0], ["M9", 164.3, 125.0], ["M9", 167.9, 125.0], ["M9", 157.1, 175.0], ["M9", 160.7, 175.0], ["M9", 164.3, 175.0], ["M9", 167.9, 175.0], ["M9", 157.1, 225.0], ["M9", 160.7, 225.0], ["M9", 164.3, 225.0], ["M9", 167.9, 225.0], ["M9", 157.1, 275.0], ["M9", 160.7, 275.0], ["M9", 164.3, 275.0], ["M9", 167.9, 275.0], ["M9", 207.1, 25.0], ["M9", 210.7, 25.0], ["M9", 214.3, 25.0], ["M9", 217.9, 25.0], ["M9", 207.1, 75.0], ["M9", 210.7, 75.0], ["M9", 214.3, 75.0], ["M9", 217.9, 75.0], ["M9", 207.1, 125.0], ["M9", 210.7, 125.0], ["M9", 214.3, 125.0], ["M9", 217.9, 125.0], ["M9", 207.1, 175.0], ["M9", 210.7, 175.0], ["M9", 214.3, 175.0], ["M9", 217.9, 175.0], ["M9", 207.1, 225.0], ["M9", 210.7, 225.0], ["M9", 214.3, 225.0], ["M9", 217.9, 225.0], ["M9", 207.1, 275.0], ["M9", 210.7, 275.0], ["M9", 214.3, 275.0], ["M9", 217.9, 275.0], ["M9", 257.1, 25.0], ["M9", 260.7, 25.0], ["M9", 264.3, 25.0], ["M9", 267.9, 25.0], ["M9", 257.1, 75.0], ["M9", 260.7, 75.0], ["M9", 264.3, 75.0], ["M9", 267.9, 75.0], ["M9", 257.1, 125.0], ["M9", 260.7, 125.0], ["M9", 264.3, 125.0], ["M9", 267.9, 125.0], ["M9", 257.1, 175.0], ["M9", 260.7, 175.0], ["M9", 264.3, 175.0], ["M9", 267.9, 175.0], ["M9", 257.1, 225.0], ["M9", 260.7, 225.0], ["M9", 264.3, 225.0], ["M9", 267.9, 225.0], ["M9", 257.1, 275.0], ["M9", 260.7, 275.0], ["M9", 264.3, 275.0], ["M9", 267.9, 275.0], ["M9", 307.1, 25.0], ["M9", 310.7, 25.0], ["M9", 314.3, 25.0], ["M9", 317.9, 25.0], ["M9", 307.1, 75.0], ["M9", 310.7, 75.0], ["M9", 314.3, 75.0], ["M9", 317.9, 75.0], ["M9", 307.1, 125.0], ["M9", 310.7, 125.0], ["M9", 314.3, 125.0], ["M9", 317.9, 125.0], ["M9", 307.1, 175.0], ["M9", 310.7, 175.0], ["M9", 314.3, 175.0], ["M9", 317.9, 175.0], ["M9", 307.1, 225.0], ["M9", 310.7, 225.0], ["M9", 314.3, 225.0], ["M9", 317.9, 225.0], ["M9", 307.1, 275.0], ["M9", 310.7, 275.0], ["M9", 314.3, 275.0], ["M9", 317.9, 275.0], ["M9", 357.1, 25.0], ["M9", 360.7, 25.0], ["M9", 364.3, 25.0], ["M9", 367.9, 25.0], ["M9", 357.1, 75.0], ["M9", 360.7, 75.0], ["M9", 364.3, 75.0], ["M9", 367.9, 75.0], ["M9", 357.1, 125.0], ["M9", 360.7, 125.0], ["M9", 364.3, 125.0], ["M9", 367.9, 125.0], ["M9", 357.1, 175.0], ["M9", 360.7, 175.0], ["M9", 364.3, 175.0], ["M9", 367.9, 175.0], ["M9", 357.1, 225.0], ["M9", 360.7, 225.0], ["M9", 364.3, 225.0], ["M9", 367.9, 225.0], ["M9", 357.1, 275.0], ["M9", 360.7, 275.0], ["M9", 364.3, 275.0], ["M9", 367.9, 275.0], ["M9", 407.1, 25.0], ["M9", 410.7, 25.0], ["M9", 414.3, 25.0], ["M9", 417.9, 25.0], ["M9", 407.1, 75.0], ["M9", 410.7, 75.0], ["M9", 414.3, 75.0], ["M9", 417.9, 75.0], ["M9", 407.1, 125.0], ["M9", 410.7, 125.0], ["M9", 414.3, 125.0], ["M9", 417.9, 125.0], ["M9", 407.1, 175.0], ["M9", 410.7, 175.0], ["M9", 414.3, 175.0], ["M9", 417.9, 175.0], ["M9", 407.1, 225.0], ["M9", 410.7, 225.0], ["M9", 414.3, 225.0], ["M9", 417.9, 225.0], ["M9", 407.1, 275.0], ["M9", 410.7, 275.0], ["M9", 414.3, 275.0], ["M9", 417.9, 275.0]]
sources.VSS = [["M9", 32.1, 50.0], ["M9", 35.7, 50.0], ["M9", 39.3, 50.0], ["M9", 42.9, 50.0], ["M9", 32.1, 100.0], ["M9", 35.7, 100.0], ["M9", 39.3, 100.0], ["M9", 42.9, 100.0], ["M9", 32.1, 150.0], ["M9", 35.7, 150.0], ["M9", 39.3, 150.0], ["M9", 42.9, 150.0], ["M9", 32.1, 200.0], ["M9", 35.7, 200.0], ["M9", 39.3, 200.0], ["M9", 42.9, 200.0], ["M9", 32.1, 250.0], ["M9", 35.7, 250.0], ["M9", 39.3, 250.0], ["M9", 42.9, 250.0], ["M9", 32.1, 300.0], ["M9", 35.7, 300.0], ["M9", 39.3, 300.0], ["M9", 42.9, 300.0], ["M9", 82.1, 50.0], ["M9", 85.7, 50.0], ["M9", 89.3, 50.0], ["M9", 92.9, 50.0], ["M9", 82.1, 100.0], ["M9", 85.7, 100.0], ["M9", 89.3, 100.0], ["M9", 92.9, 100.0], ["M9", 82.1, 150.0], ["M9", 85.7, 150.0], ["M9", 89.3, 150.0], ["M9", 92.9, 150.0], ["M9", 82.1, 200.0], ["M9", 85.7, 200.0], ["M9", 89.3, 200.0], ["M9", 92.9, 200.0], ["M9", 82.1, 250.0], ["M9", 85.7, 250.0], ["M9", 89.3, 250.0], ["M9", 92.9, 250.0], ["M9", 82.1, 300.0], ["M9", 85.7, 300.0], ["M9", 89.3, 300.0], ["M9", 92.9, 300.0], ["M9", 132.1, 50.0], ["M9", 135.7, 50.0], ["M9", 139.3, 50.0], ["M9", 142.9, 50.0], ["M9", 132.1, 100.0], ["M9", 135.7, 100.0], ["M9", 139.3, 100.0], ["M9", 142.9, 100.0], ["M9", 132.1, 150.0], ["M9", 135.7, 150.0], ["M9", 139.3, 150.0], ["M9", 142.9, 150.0], ["M9", 132.1, 200.0], ["M9", 135.7, 200.0], ["M9", 139.3, 200.0], ["M9", 142.9, 200.0], ["M9", 132.1, 250.0], ["M9", 135.7, 250.0], ["M9", 139.3, 250.0], ["M9", 142.9, 250.0], ["M9", 132.1, 300.0], ["M9", 135.7, 300.0], ["M9", 139.3, 300.0], ["M9", 142.9, 300.0], ["M9", 182.1, 50.0], ["M9", 185.7, 50.0], ["M9", 189.3, 50.0], ["M9", 192.9, 50.0], ["M9", 182.1, 100.0], ["M9", 185.7, 100.0], ["M9", 189.3, 100.0], ["M9", 192.9, 100.0], ["M9", 182.1, 150.0], ["M9", 185.7, 150.0], ["M9", 189.3, 150.0], ["M9", 192.9, 150.0], ["M9", 182.1, 200.0], ["M9", 185.7, 200.0], ["M9", 189.3, 200.0], ["M9", 192.9, 200.0], ["M9", 182.1, 250.0], ["M9", 185.7, 250.0], ["M9", 189.3, 250.0], ["M9", 192.9, 250.0], ["M9", 182.1, 300.0], ["M9", 185.7, 300.0], ["M9", 189.3, 300.0], ["M9", 192.9, 300.0], ["M9", 232.1, 50.0], ["M9", 235.7, 50.0], ["M9", 239.3, 50.0], ["M9", 242.9, 50.0], ["M9", 232.1, 100.0], ["M9", 235.7, 100.0], ["M9", 239.3, 100.0], ["M9", 242.9, 100.0], ["M9", 232.1, 150.0], ["M9", 235.7, 150.0], ["M9", 239.3, 150.0], ["M9", 242.9, 150.0], ["M9", 232.1, 200.0], ["M9", 235.7, 200.0], ["M9", 239.3, 200.0], ["M9", 242.9, 200.0], ["M9", 232.1, 250.0], ["M9", 235.7, 250.0], ["M9", 239.3, 250.0], ["M9", 242.9, 250.0], ["M9", 232.1, 300.0], ["M9", 235.7, 300.0], ["M9", 239.3, 300.0], ["M9", 242.9, 300.0], ["M9", 282.1, 50.0], ["M9", 285.7, 50.0], ["M9", 289.3, 50.0], ["M9", 292.9, 50.0], ["M9", 282.1, 100.0], ["M9", 285.7, 100.0], ["M9", 289.3, 100.0], ["M9", 292.9, 100.0], ["M9", 282.1, 150.0], ["M9", 285.7, 150.0], ["M9", 289.3, 150.0], ["M9", 292.9, 150.0], ["M9", 282.1, 200.0], ["M9", 285.7, 200.0], ["M9", 289.3, 200.0], ["M9", 292.9, 200.0], ["M9", 282.1, 250.0], ["M9", 285.7, 250.0], ["M9", 289.3, 250.0], ["M9", 292.9, 250.0], ["M9", 282.1, 300.0], ["M9", 285.7, 300.0], ["M9", 289.3, 300.0], ["M9", 292.9, 300.0], ["M9", 332.1, 50.0], ["M9", 335.7, 50.0], ["M9", 339.3, 50.0], ["M9", 342.9, 50.0], ["M9", 332.1, 100.0], ["M9", 335.7, 100.0], ["M9", 339.3, 100.0], ["M9", 342.9, 100.0], ["M9", 332.1, 150.0], ["M9", 335.7, 150.0], ["M9", 339.3, 150.0], ["M9", 342.9, 150.0], ["M9", 332.1, 200.0], ["M9", 335.7, 200.0], ["M9", 339.3, 200.0], ["M9", 342.9, 200.0], ["M9", 332.1, 250.0], ["M9", 335.7, 250.0], ["M9", 339.3, 250.0], ["M9", 342.9, 250.0], ["M9", 332.1, 300.0], ["M9", 335.7, 300.0], ["M9", 339.3, 300.0], ["M9", 342.9, 300.0], ["M9", 382.1, 50.0], ["M9", 385.7, 50.0], ["M9", 389.3, 50.0], ["M9", 392.9, 50.0], ["M9", 382.1, 100.0], ["M9", 385.7, 100.0], ["M9", 389.3, 100.0], ["M9", 392.9, 100.0], ["M9", 382.1, 150.0], ["M9", 385.7, 150.0], ["M9", 389.3, 150.0], ["M9", 392.9, 150.0], ["M9", 382.1, 200.0], ["M9", 385.7, 200.0], ["M9", 389.3, 200.0], ["M9", 392.9, 200.0], ["M9", 382.1, 250.0], ["M9", 385.7, 250.0], ["M9", 389.3, 250.0], ["M9", 392.9, 250.0], ["M9", 382.1, 300.0], ["M9", 385.7, 300.0], ["M9", 389.3, 300.0], ["M9", 392.9, 300.0], ["M9", 432.1, 50.0], ["M9", 435.7, 50.0], ["M9", 439.3, 50.0], ["M9", 442.9, 50.0], ["M9", 432.1, 100.0], ["M9", 435.7, 100.0], ["M9", 439.3, 100.0], ["M9", 442.9, 100.0], ["M9", 432.1, 150.0], ["M9", 435.7, 150.0], ["M9", 439.3, 150.0], ["M9", 442.9, 150.0], ["M9", 432.1, 200.0], ["M9", 435.7, 200.0], ["M9", 439.3, 200.0], ["M9", 442.9, 200.0], ["M9", 432.1, 250.0], ["M9", 435.7, 250.0], ["M9", 439.3, 250.0], ["M9", 442.9, 250.0], ["M9", 432.1, 300.0], ["M9", 435.7, 300.0], ["M9", 439.3, 300.0], ["M9", 442.9, 300.0]]

# COVERAGE
# The loops inside ecc_masks stay counted, because an exclusion by text would
# also take out the identical loops of ecc_encode and ecc_correct, which run.
[[coverage.exclude]]
module = "atc_pkg"
text = ["ecc_positions()", "int position = 3", "(position & (position - 1))", "ecc_masks()"]
reason = "ecc_positions and ecc_masks are called only to set the localparams ECC_POSITIONS and ECC_MASKS, so they run at elaboration and never in a simulated cycle"
