# ATC_SLICE
$(eval $(call partition,atc_slice))

# Threads are fixed for each level, so that a run repeats exactly. The
# slice's detailed route took two hours at 6 threads (S23), and nothing else
# of size runs beside it, since the top waits for its views.
atc_slice-%: ORFS_THREADS = 12

# S24's detailed route read setup -46.7 ps at SS on its extracted wires, more
# than threshold-voltage swaps alone recover, so the slice's repair on the
# routed database ends with the timing ECO (route_eco.tcl).
ROUTE_ECO_atc_slice = 1

# CI stops after global placement, skips the metric reports and fails on
# the checks in flow/common/ci_checks.tcl.
.PHONY: ci-slice
ci-slice: $(BUILD)/atc_slice/floorplan/plan.tcl
	$(call orfs,atc_slice,synth floorplan 3_3_place_gp SKIP_REPORT_METRICS=1)
	$(call orfs,atc_slice,run RUN_SCRIPT=$(ROOT)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_ODB=$(call orfs_results,atc_slice)/3_3_place_gp.odb)
	tail -n 1 $(BUILD)/atc_slice/logs/asap7/atc_slice/base/ci_checks.log | grep -qx "CHECKS PASS"
	$(call orfs,atc_slice,run RUN_SCRIPT=$(ROOT)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_shift \
	  CHECK_ODB=$(call orfs_results,atc_slice)/3_3_place_gp.odb CHECK_SDC=$(ROOT)/constraints/atc_slice/shift.sdc)
	tail -n 1 $(BUILD)/atc_slice/logs/asap7/atc_slice/base/ci_checks_shift.log | grep -qx "CHECKS PASS"
