include = "signoff/atc_table.limits.toml"
design = "designs/atc_table.json"

[files]
synth = "build/atc_table/results/asap7/atc_table/base/1_2_yosys.v"
odb = "build/atc_table/results/asap7/atc_table/base/6_final.odb"
gds = "build/atc_table/results/asap7/atc_table/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atc_table/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_table/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# PORT BUDGETS
# Every table port meets a top station within 150 um, so each side gets
# 300 ps of the 909 ps cycle.
# rst_n is driven by a copy of the top's last reset stage placed beside the
# pin, so its outside path has no wire or repeater to speak of and gets
# 200 ps (Partition port budgets).
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "nothing in the partition depends on test mode, since its clock gates take scan_en and its reset arrives synchronous from the top"

[[allow]]
what = "constant_output"
names = ["s0_dn_data[120]", "s0_dn_data[121]", "s0_dn_data[122]", "s0_dn_data[123]", "s0_dn_data[124]", "s0_dn_data[125]", "s0_dn_data[126]", "s0_dn_data[127]", "s1_dn_data[120]", "s1_dn_data[121]", "s1_dn_data[122]", "s1_dn_data[123]", "s1_dn_data[124]", "s1_dn_data[125]", "s1_dn_data[126]", "s1_dn_data[127]", "s2_dn_data[120]", "s2_dn_data[121]", "s2_dn_data[122]", "s2_dn_data[123]", "s2_dn_data[124]", "s2_dn_data[125]", "s2_dn_data[126]", "s2_dn_data[127]", "s3_dn_data[120]", "s3_dn_data[121]", "s3_dn_data[122]", "s3_dn_data[123]", "s3_dn_data[124]", "s3_dn_data[125]", "s3_dn_data[126]", "s3_dn_data[127]"]
reason = "a fill carries a 112-bit entry and its 8 check bits, and a release its interval in bits 49:0, so bits 127:120 of the down channel are zero by the message format"

[[allow]]
what = "unread_input"
names = ["fw_data[112]", "fw_data[113]", "fw_data[114]", "fw_data[115]", "fw_data[116]", "fw_data[117]", "fw_data[118]", "fw_data[119]", "fw_data[120]", "fw_data[121]", "fw_data[122]", "fw_data[123]", "fw_data[124]", "fw_data[125]", "fw_data[126]", "fw_data[127]"]
reason = "no firmware command uses data above the 112-bit entry, so the table reads only fw_data[111:0] (STAGE3 bits 127:112 are kept but unused)"

# COVERAGE
# The loops inside ecc_masks stay counted, because an exclusion by text would
# also take out the identical loops of ecc_encode and ecc_correct, which run.
[[coverage.exclude]]
module = "atc_pkg"
text = ["ecc_positions()", "int position = 3", "(position & (position - 1))", "ecc_masks()"]
reason = "ecc_positions and ecc_masks are called only to set the localparams ECC_POSITIONS and ECC_MASKS, so they run at elaboration and never in a simulated cycle"
