source $::env(ATC_COMMON)/scan_stitch.tcl
source $::env(ATC_COMMON)/supply_connect.tcl
