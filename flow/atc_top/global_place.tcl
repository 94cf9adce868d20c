source $::env(ATC_TOP_FLOW)/regions.tcl

# The shared stitch walks scan_in[0] up to scan_in[SCAN_CHAINS - 1], which at the top
# belong to the partitions. The top's own chains start at bit 20.
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  source $::env(ATC_COMMON)/scan_stitch.tcl
} else {
  utl::warn FLW 940 "scan stitch skipped: flow/common/scan_stitch.tcl has no SCAN_FIRST_CHAIN yet"
}
