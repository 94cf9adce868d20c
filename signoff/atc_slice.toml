include = "signoff/atc_slice.limits.toml"
design = "designs/atc_slice.json"

[files]
synth = "build/atc_slice/results/asap7/atc_slice/base/1_2_yosys.v"
odb = "build/atc_slice/results/asap7/atc_slice/base/6_final.odb"
gds = "build/atc_slice/results/asap7/atc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atc_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_slice/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# PORT BUDGETS
# Every slice port meets a top register within 150 um in all four
# placements, so each side gets 300 ps of the 909 ps cycle.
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
names = ["up_entry[3]", "up_entry[4]"]
reason = "up_entry is five bits wide for up to 32 miss entries, and with MISS_ENTRIES at 8 its top two bits are always zero"

[[allow]]
what = "unread_input"
names = ["dn_data[120]", "dn_data[121]", "dn_data[122]", "dn_data[123]", "dn_data[124]", "dn_data[125]", "dn_data[126]", "dn_data[127]"]
reason = "a fill carries a 112-bit entry and its 8 check bits, and a release its interval in bits 49:0, so bits 127:120 of the down channel carry nothing"
