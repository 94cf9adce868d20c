source $::env(ATC_COMMON)/scan_stitch.tcl
if {[info exists ::env(SPARE_CELLS_TCL)]} {
  source $::env(SPARE_CELLS_TCL)
}
source $::env(ATC_COMMON)/supply_connect.tcl
