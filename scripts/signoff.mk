# FULL BUILD AND SIGN-OFF
# make signoff takes every level from the checkout to GDS and runs the sign-off
# command on each, then the project's own checks and the ECO. It runs for hours,
# outside CI. The steps below run side by side as their inputs allow, each at its
# level's fixed thread count, and a failed check never stops the others: each
# step that fails adds its name to $(SIGNOFF_FAILED), and make signoff fails at
# the end if that file is not empty.
SIGNOFF_OUT    = $(BUILD)/signoff
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed.txt
SIGNOFF_JOBS  ?= 3
final_odb = $(call orfs_results,$(1))/6_final.odb

# Every sign-off run records its figures in runs/signoff.csv (--record), so
# that the record check compares with this build and the checkout's file
# carries the run's figures. Two runs must not write that file at once, so
# the sign-off runs take a lock and run one at a time. The ECO top's run is
# the exception: it starts only after the ECO slice's sign-off, so it
# overlaps the base top's alone, which it would otherwise wait for (about
# 50 minutes), and each of the two writes the file once, at its end.
SIGNOFF_RUN = flock $(SIGNOFF_OUT)/record.lock signoff run --record
SIGNOFF_RUN_ECO_TOP = signoff run --record

# A step's commands run in one shell, and a failure is noted instead of raised.
define signoff_step
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff step $@ started $$(date -u +%FT%TZ)"
	@( set -e; $(1) ) || echo $@ >> $(SIGNOFF_FAILED)
	@echo "signoff step $@ ended $$(date -u +%FT%TZ)"
endef

.PHONY: signoff signoff-steps signoff-slice-route signoff-table-route signoff-top-route \
  signoff-slice signoff-table signoff-top signoff-own signoff-eco-layout signoff-eco-bench \
  signoff-eco-slice signoff-eco-top signoff-eco-own

# LAYOUT
signoff-slice-route:
	$(call signoff_step,$(MAKE) atc_slice-route && $(MAKE) atc_slice-views)

signoff-table-route:
	$(call signoff_step,$(MAKE) atc_table-route && $(MAKE) atc_table-views)

signoff-top-route: signoff-slice-route signoff-table-route
	$(call signoff_step,$(MAKE) atc_top-route)

# SIGN-OFF RUNS
signoff-slice: signoff-slice-route
	$(call signoff_step,$(SIGNOFF_RUN) signoff/atc_slice.toml -j 2 --out $(SIGNOFF_OUT)/atc_slice)

signoff-table: signoff-table-route
	$(call signoff_step,$(SIGNOFF_RUN) signoff/atc_table.toml -j 2 --out $(SIGNOFF_OUT)/atc_table)

# The top's check 'levels' reads the partitions' verdicts. The top's runs
# take 7 checks at a time (-j), which sets only how many run side by side:
# about 50 minutes each on P28 beside each other; the release run's top
# step took 2 h 24 min at 4 beside other steps.
signoff-top: signoff-top-route signoff-slice signoff-table
	$(call signoff_step,$(SIGNOFF_RUN) signoff/atc_top.toml -j 7 --out $(SIGNOFF_OUT)/atc_top)

# PROJECT CHECKS
# The hand-off reads the top's views, so it runs in a make of its own after
# atc_top-views: under make signoff's -j the two targets of one make ran side
# by side, and the release run's hand-off found the views not yet written.
# The slice's floorplan check judges the plan: its utilization target and
# its spare share count the placed cells, before the tree and the repairs
# add theirs, so it reads the placed database. On S22's final database it
# read 61.1% against the plan's 54% +/- 3 and 360 spares for 40,497 cells
# (0.89%, under its 0.9%), against 54.1% and 1.03% of 35,010 placed.
signoff-own: signoff-top
	$(call signoff_step,failed=0; \
	$(MAKE) four-state four-state-fault || failed=1; \
	for level in atc_slice atc_table; do \
	  $(MAKE) scan-flush LEVEL=$$level DB=$(call final_odb,$$level) || failed=1; \
	  $(MAKE) check-slvt DB=$(call final_odb,$$level) || failed=1; \
	done; \
	$(MAKE) check-floorplan CHECK_LEVEL=atc_slice CHECK_DB=$(call orfs_results,atc_slice)/3_place.odb || failed=1; \
	$(MAKE) scan-flush LEVEL=atc_top DB=$(call final_odb,atc_top) \
	  SCAN_SLICE_DB=$(call final_odb,atc_slice) SCAN_TABLE_DB=$(call final_odb,atc_table) || failed=1; \
	$(MAKE) check-slvt check-channels DB=$(call final_odb,atc_top) || failed=1; \
	$(MAKE) check-floorplan CHECK_LEVEL=atc_top CHECK_DB=$(call final_odb,atc_top) || failed=1; \
	$(MAKE) check-clock-budget || failed=1; \
	$(MAKE) flat-timing || failed=1; \
	$(MAKE) boundary-compare || failed=1; \
	$(MAKE) ir-top ir-top-fault || failed=1; \
	$(MAKE) ir-total IR_TOTAL_TOP=ir-top || failed=1; \
	$(MAKE) atc_top-views && $(MAKE) handoff || failed=1; \
	exit $$failed)

# WRITE-DISABLE ECO
# The patched benches, the ECO on the base's routed slice and its
# moved-instance count, sign-off of the ECO slice and of the top that holds
# it, and flat timing and the summed IR drop on that hierarchy.
signoff-eco-bench:
	$(call signoff_step,$(MAKE) eco-bench eco-bench-base)

# The ECO slice's sign-off compares its layout with the patched RTL's own
# synthesis (eco-synth), which nothing else builds.
signoff-eco-layout: signoff-slice-route
	$(call signoff_step,$(MAKE) eco-synth && $(MAKE) eco-layout && $(MAKE) eco-moves)

signoff-eco-slice: signoff-eco-layout
	$(call signoff_step,$(SIGNOFF_RUN) signoff/atc_slice_eco.toml -j 4 --out $(SIGNOFF_OUT)/atc_slice_eco)

signoff-eco-top: signoff-eco-layout signoff-top-route signoff-eco-slice signoff-table
	$(call signoff_step,$(MAKE) eco-top-gds && $(SIGNOFF_RUN_ECO_TOP) signoff/atc_top_eco.toml -j 7 --out $(SIGNOFF_OUT)/atc_top_eco)

signoff-eco-own: signoff-eco-top signoff-own
	$(call signoff_step,failed=0; \
	$(MAKE) flat-timing FLAT_WORK=$(BUILD)/flat_eco \
	  FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/atc_top_eco/layout/final.v \
	  FLAT_TOP_SPEF='$(SIGNOFF_OUT)/atc_top_eco/parasitics/{corner}.spef' \
	  FLAT_SLICE_NETLIST=$(SIGNOFF_OUT)/atc_slice_eco/layout/final.v \
	  FLAT_SLICE_SPEF='$(SIGNOFF_OUT)/atc_slice_eco/parasitics/{corner}.spef' || failed=1; \
	$(MAKE) ir-top IR_TOP_SIGNOFF=$(SIGNOFF_OUT)/atc_top_eco IR_TOP_WORK=$(BUILD)/ir_top_eco || failed=1; \
	$(MAKE) ir-total IR_TOTAL_TOP=ir-top IR_TOP_WORK=$(BUILD)/ir_top_eco IR_TOP_NAME=atc_top_eco \
	  IR_SLICE_NAME=atc_slice_eco IR_SLICE_REPORT=$(SIGNOFF_OUT)/atc_slice_eco/report.json || failed=1; \
	$(MAKE) handoff-eco || failed=1; \
	exit $$failed)

signoff-steps: signoff-own signoff-eco-bench signoff-eco-own

signoff:
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) -j $(SIGNOFF_JOBS) signoff-steps
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed steps: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "make signoff: every step passed"
