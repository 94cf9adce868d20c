# FULL BUILD AND SIGN-OFF
# make signoff takes every level from the checkout to GDS and runs the sign-off
# command on each, then the project's own checks. It runs for hours, outside CI.
SIGNOFF_OUT = $(BUILD)/signoff
final_odb = $(call orfs_results,$(1))/6_final.odb

.PHONY: signoff signoff-partitions signoff-top signoff-runs signoff-own signoff-eco

# Each level runs at its own fixed thread count (its level.mk).
signoff-partitions:
	$(MAKE) atc_slice-route atc_table-route
	$(MAKE) atc_slice-views atc_table-views

signoff-top: signoff-partitions
	$(MAKE) atc_top-route

# Every level is judged even when an earlier one fails, and the target fails if any did.
signoff-runs: signoff-top
	@failed=0; \
	for level in atc_slice atc_table atc_top; do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || failed=1; \
	done; \
	exit $$failed

signoff-own: signoff-runs
	@failed=0; \
	$(MAKE) four-state four-state-fault || failed=1; \
	for level in atc_slice atc_table; do \
	  $(MAKE) scan-flush LEVEL=$$level DB=$(call final_odb,$$level) || failed=1; \
	  $(MAKE) check-slvt DB=$(call final_odb,$$level) || failed=1; \
	done; \
	$(MAKE) check-floorplan CHECK_LEVEL=atc_slice CHECK_DB=$(call final_odb,atc_slice) || failed=1; \
	$(MAKE) scan-flush LEVEL=atc_top DB=$(call final_odb,atc_top) \
	  SCAN_SLICE_DB=$(call final_odb,atc_slice) SCAN_TABLE_DB=$(call final_odb,atc_table) || failed=1; \
	$(MAKE) check-slvt check-channels DB=$(call final_odb,atc_top) || failed=1; \
	$(MAKE) check-floorplan CHECK_LEVEL=atc_top CHECK_DB=$(call final_odb,atc_top) || failed=1; \
	$(MAKE) check-clock-budget || failed=1; \
	$(MAKE) flat-timing || failed=1; \
	$(MAKE) boundary-compare || failed=1; \
	$(MAKE) ir-total || failed=1; \
	$(MAKE) atc_top-views handoff || failed=1; \
	exit $$failed

# WRITE-DISABLE ECO
# After the base: the patched benches, the ECO on the base's routed slice,
# its moved-instance count, sign-off of the ECO slice and of the top that
# holds it, and flat timing and the summed IR drop on that hierarchy.
signoff-eco: signoff-runs
	@failed=0; \
	$(MAKE) eco-bench eco-bench-base || failed=1; \
	$(MAKE) eco-layout eco-moves eco-top-gds || failed=1; \
	for level in atc_slice_eco atc_top_eco; do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || failed=1; \
	done; \
	$(MAKE) flat-timing FLAT_WORK=$(BUILD)/flat_eco \
	  FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/atc_top_eco/layout/final.v \
	  FLAT_TOP_SPEF='$(SIGNOFF_OUT)/atc_top_eco/parasitics/{corner}.spef' \
	  FLAT_SLICE_NETLIST=$(SIGNOFF_OUT)/atc_slice_eco/layout/final.v \
	  FLAT_SLICE_SPEF='$(SIGNOFF_OUT)/atc_slice_eco/parasitics/{corner}.spef' || failed=1; \
	$(MAKE) ir-total IR_TOP_REPORT=$(SIGNOFF_OUT)/atc_top_eco/report.json \
	  IR_SLICE_REPORT=$(SIGNOFF_OUT)/atc_slice_eco/report.json || failed=1; \
	exit $$failed

signoff: signoff-runs signoff-own signoff-eco
