# FULL BUILD AND SIGN-OFF
# make signoff takes every level from the checkout to GDS and runs the sign-off
# command on each, then the project's own checks. It runs for hours, outside CI.
SIGNOFF_OUT = $(BUILD)/signoff
final_odb = $(call orfs_results,$(1))/6_final.odb

.PHONY: signoff signoff-partitions signoff-top signoff-runs signoff-own

signoff-partitions: $(BUILD)/atc_slice/floorplan/plan.tcl $(BUILD)/atc_table/floorplan/plan.tcl
	$(call orfs,atc_slice,finish)
	$(call orfs,atc_table,finish)
	$(MAKE) atc_slice-views atc_table-views STAGE=6_final

signoff-top: signoff-partitions
	$(MAKE) atc_top-plan
	$(MAKE) atc_top-place
	$(call orfs,atc_top,finish)

# Every level is judged even when an earlier one fails, and the target fails if any did.
signoff-runs: signoff-top
	@failed=0; \
	for level in atc_slice atc_table atc_top; do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || failed=1; \
	done; \
	exit $$failed

signoff-own: signoff-top
	@failed=0; \
	$(MAKE) four-state four-state-fault || failed=1; \
	for level in atc_slice atc_table; do \
	  $(MAKE) scan-flush LEVEL=$$level DB=$(call final_odb,$$level) || failed=1; \
	  $(MAKE) check-slvt DB=$(call final_odb,$$level) || failed=1; \
	done; \
	$(MAKE) scan-flush LEVEL=atc_top DB=$(call final_odb,atc_top) \
	  SCAN_SLICE_DB=$(call final_odb,atc_slice) SCAN_TABLE_DB=$(call final_odb,atc_table) || failed=1; \
	$(MAKE) check-slvt check-channels DB=$(call final_odb,atc_top) || failed=1; \
	$(MAKE) check-floorplan CHECK_LEVEL=atc_top CHECK_DB=$(call final_odb,atc_top) || failed=1; \
	$(MAKE) flat-timing || failed=1; \
	$(MAKE) ir-total || failed=1; \
	exit $$failed

signoff: signoff-runs signoff-own
