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
from = ["u_slice*.up_entry"]
to = ["g_head[*].u_walk.u_up.out_data"]
reason = "the slice ties up_entry[4:3] to zero (five bits for up to 32 miss entries, MISS_ENTRIES is 8), so its timing view has no arc for them and they never change"

[[crossing]]
scheme = "static"
from = ["u_table.s*_dn_data"]
to = ["g_head[*].u_walk.u_down.out_data"]
reason = "the table ties bits 127:120 of each down channel to zero (a fill carries 112 entry bits and 8 check bits, a release its interval in bits 49:0), so its timing view has no arc for them and they never change"

# POWER
# Bumps on the M9 straps, each rail's 50 um apart. The points are printed by
# flow/atc_top/floorplan.py --sources from the same partition LEFs as the floorplan.
[power]
sources.VDD = [["M9", 36.7, 25.0], ["M9", 36.7, 75.0], ["M9", 36.7, 125.0], ["M9", 36.7, 175.0], ["M9", 36.7, 225.0], ["M9", 36.7, 275.0], ["M9", 86.7, 25.0], ["M9", 86.7, 75.0], ["M9", 86.7, 125.0], ["M9", 86.7, 175.0], ["M9", 86.7, 225.0], ["M9", 86.7, 275.0], ["M9", 136.7, 25.0], ["M9", 136.7, 75.0], ["M9", 136.7, 125.0], ["M9", 136.7, 175.0], ["M9", 136.7, 225.0], ["M9", 136.7, 275.0], ["M9", 186.7, 25.0], ["M9", 186.7, 75.0], ["M9", 186.7, 125.0], ["M9", 186.7, 175.0], ["M9", 186.7, 225.0], ["M9", 186.7, 275.0], ["M9", 236.7, 25.0], ["M9", 236.7, 75.0], ["M9", 236.7, 125.0], ["M9", 236.7, 175.0], ["M9", 236.7, 225.0], ["M9", 236.7, 275.0], ["M9", 286.7, 25.0], ["M9", 286.7, 75.0], ["M9", 286.7, 125.0], ["M9", 286.7, 175.0], ["M9", 286.7, 225.0], ["M9", 286.7, 275.0], ["M9", 336.7, 25.0], ["M9", 336.7, 75.0], ["M9", 336.7, 125.0], ["M9", 336.7, 175.0], ["M9", 336.7, 225.0], ["M9", 336.7, 275.0], ["M9", 386.7, 25.0], ["M9", 386.7, 75.0], ["M9", 386.7, 125.0], ["M9", 386.7, 175.0], ["M9", 386.7, 225.0], ["M9", 386.7, 275.0], ["M9", 436.7, 25.0], ["M9", 436.7, 75.0], ["M9", 436.7, 125.0], ["M9", 436.7, 175.0], ["M9", 436.7, 225.0], ["M9", 436.7, 275.0]]
sources.VSS = [["M9", 11.7, 50.0], ["M9", 11.7, 100.0], ["M9", 11.7, 150.0], ["M9", 11.7, 200.0], ["M9", 11.7, 250.0], ["M9", 61.7, 50.0], ["M9", 61.7, 100.0], ["M9", 61.7, 150.0], ["M9", 61.7, 200.0], ["M9", 61.7, 250.0], ["M9", 111.7, 50.0], ["M9", 111.7, 100.0], ["M9", 111.7, 150.0], ["M9", 111.7, 200.0], ["M9", 111.7, 250.0], ["M9", 161.7, 50.0], ["M9", 161.7, 100.0], ["M9", 161.7, 150.0], ["M9", 161.7, 200.0], ["M9", 161.7, 250.0], ["M9", 211.7, 50.0], ["M9", 211.7, 100.0], ["M9", 211.7, 150.0], ["M9", 211.7, 200.0], ["M9", 211.7, 250.0], ["M9", 261.7, 50.0], ["M9", 261.7, 100.0], ["M9", 261.7, 150.0], ["M9", 261.7, 200.0], ["M9", 261.7, 250.0], ["M9", 311.7, 50.0], ["M9", 311.7, 100.0], ["M9", 311.7, 150.0], ["M9", 311.7, 200.0], ["M9", 311.7, 250.0], ["M9", 361.7, 50.0], ["M9", 361.7, 100.0], ["M9", 361.7, 150.0], ["M9", 361.7, 200.0], ["M9", 361.7, 250.0], ["M9", 411.7, 50.0], ["M9", 411.7, 100.0], ["M9", 411.7, 150.0], ["M9", 411.7, 200.0], ["M9", 411.7, 250.0], ["M9", 461.7, 50.0], ["M9", 461.7, 100.0], ["M9", 461.7, 150.0], ["M9", 461.7, 200.0], ["M9", 461.7, 250.0]]

# COVERAGE
# The loops inside ecc_masks stay counted, because an exclusion by text would
# also take out the identical loops of ecc_encode and ecc_correct, which run.
[[coverage.exclude]]
module = "atc_pkg"
text = ["ecc_positions()", "int position = 3", "(position & (position - 1))", "ecc_masks()"]
reason = "ecc_positions and ecc_masks are called only to set the localparams ECC_POSITIONS and ECC_MASKS, so they run at elaboration and never in a simulated cycle"
