# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(ATC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# GLOBAL ROUTE
sta::redirect_file_begin $::env(REPORT_FILE)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file [file rootname $::env(REPORT_FILE)]_tiles.rpt

# SLACK ON ROUTED WIRES
# Placement estimates every wire with one average layer, and long nets that
# the router puts on M5 and M6 have less resistance than that.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -fields {fanout cap} -digits 1
sta::redirect_file_end
