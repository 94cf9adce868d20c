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
sources.VDD = [["M9", 12.5, 25.0], ["M9", 12.5, 75.0], ["M9", 12.5, 125.0], ["M9", 12.5, 175.0], ["M9", 12.5, 225.0], ["M9", 12.5, 275.0], ["M9", 62.5, 25.0], ["M9", 62.5, 75.0], ["M9", 62.5, 125.0], ["M9", 62.5, 175.0], ["M9", 62.5, 225.0], ["M9", 62.5, 275.0], ["M9", 112.5, 25.0], ["M9", 112.5, 75.0], ["M9", 112.5, 125.0], ["M9", 112.5, 175.0], ["M9", 112.5, 225.0], ["M9", 112.5, 275.0], ["M9", 162.5, 25.0], ["M9", 162.5, 75.0], ["M9", 162.5, 125.0], ["M9", 162.5, 175.0], ["M9", 162.5, 225.0], ["M9", 162.5, 275.0], ["M9", 212.5, 25.0], ["M9", 212.5, 75.0], ["M9", 212.5, 125.0], ["M9", 212.5, 175.0], ["M9", 212.5, 225.0], ["M9", 212.5, 275.0], ["M9", 262.5, 25.0], ["M9", 262.5, 75.0], ["M9", 262.5, 125.0], ["M9", 262.5, 175.0], ["M9", 262.5, 225.0], ["M9", 262.5, 275.0], ["M9", 312.5, 25.0], ["M9", 312.5, 75.0], ["M9", 312.5, 125.0], ["M9", 312.5, 175.0], ["M9", 312.5, 225.0], ["M9", 312.5, 275.0], ["M9", 362.5, 25.0], ["M9", 362.5, 75.0], ["M9", 362.5, 125.0], ["M9", 362.5, 175.0], ["M9", 362.5, 225.0], ["M9", 362.5, 275.0], ["M9", 412.5, 25.0], ["M9", 412.5, 75.0], ["M9", 412.5, 125.0], ["M9", 412.5, 175.0], ["M9", 412.5, 225.0], ["M9", 412.5, 275.0], ["M9", 462.5, 25.0], ["M9", 462.5, 75.0], ["M9", 462.5, 125.0], ["M9", 462.5, 175.0], ["M9", 462.5, 225.0], ["M9", 462.5, 275.0]]
sources.VSS = [["M9", 37.5, 50.0], ["M9", 37.5, 100.0], ["M9", 37.5, 150.0], ["M9", 37.5, 200.0], ["M9", 37.5, 250.0], ["M9", 87.5, 50.0], ["M9", 87.5, 100.0], ["M9", 87.5, 150.0], ["M9", 87.5, 200.0], ["M9", 87.5, 250.0], ["M9", 137.5, 50.0], ["M9", 137.5, 100.0], ["M9", 137.5, 150.0], ["M9", 137.5, 200.0], ["M9", 137.5, 250.0], ["M9", 187.5, 50.0], ["M9", 187.5, 100.0], ["M9", 187.5, 150.0], ["M9", 187.5, 200.0], ["M9", 187.5, 250.0], ["M9", 237.5, 50.0], ["M9", 237.5, 100.0], ["M9", 237.5, 150.0], ["M9", 237.5, 200.0], ["M9", 237.5, 250.0], ["M9", 287.5, 50.0], ["M9", 287.5, 100.0], ["M9", 287.5, 150.0], ["M9", 287.5, 200.0], ["M9", 287.5, 250.0], ["M9", 337.5, 50.0], ["M9", 337.5, 100.0], ["M9", 337.5, 150.0], ["M9", 337.5, 200.0], ["M9", 337.5, 250.0], ["M9", 387.5, 50.0], ["M9", 387.5, 100.0], ["M9", 387.5, 150.0], ["M9", 387.5, 200.0], ["M9", 387.5, 250.0], ["M9", 437.5, 50.0], ["M9", 437.5, 100.0], ["M9", 437.5, 150.0], ["M9", 437.5, 200.0], ["M9", 437.5, 250.0]]

# COVERAGE
# The loops inside ecc_masks stay counted, because an exclusion by text would
# also take out the identical loops of ecc_encode and ecc_correct, which run.
[[coverage.exclude]]
module = "atc_pkg"
text = ["ecc_positions()", "int position = 3", "(position & (position - 1))", "ecc_masks()"]
reason = "ecc_positions and ecc_masks are called only to set the localparams ECC_POSITIONS and ECC_MASKS, so they run at elaboration and never in a simulated cycle"
