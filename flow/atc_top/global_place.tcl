source $::env(ATC_TOP_FLOW)/regions.tcl
source $::env(ATC_TOP_FLOW)/reset_copies.tcl
source $::env(ATC_COMMON)/scan_stitch.tcl

# SCAN ENABLE TREE
# func.sdc holds scan_en at 0, so port buffering skips it and the resizer leaves its
# net alone, which left 3,669 scan enable pins on one net with an 83 ns slew. The port
# gets a buffer, and the case analysis is lifted for one repair so that its tree is built.
set scan_en [[ord::get_db_block] findBTerm scan_en]
set box [[lindex [$scan_en getBPins] 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {[$box xMax] / double($dbu) + 1.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$scan_en getNet] getName] -location $location \
  -buffer_name scan_en_port_buffer -net_name scan_en_tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

source $::env(ATC_COMMON)/supply_connect.tcl
source $::env(ATC_TOP_FLOW)/reset_cleanup.tcl
