source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SUMMARY
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_design_area

# LIMITING PATHS
report_checks -scenes slow -path_delay max -group_path_count 8 -format end
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1
report_checks -scenes slow -path_delay max -to [all_outputs] -digits 1
report_checks -scenes slow -path_delay max -from [all_inputs] -digits 1
report_checks -scenes fast -path_delay min -format end -group_path_count 8

# MEDIA STATION WIRES
foreach head {0 1 2 3} {
  report_checks -scenes slow -path_delay max -through [get_pins u_slice$head/mc_req_addr\[45\]] -digits 1 -format end
}
