ATC_SLICE_VIEWS ?= $(BUILD)/atc_slice/views
ATC_TABLE_VIEWS ?= $(BUILD)/atc_table/views
export ATC_SLICE_VIEWS ATC_TABLE_VIEWS

TOP_WORK    := $(BUILD)/atc_top
TOP_RESULTS := $(call orfs_results,atc_top)
TOP_PLAN    := $(TOP_WORK)/floorplan/floorplan.mk
TOP_VIEWS   := $(TOP_WORK)/views/atc_slice_slow.lib

.PHONY: atc_top-hold-eco atc_top-plan atc_top-synth atc_top-floorplan atc_top-place atc_top-route atc_top-early atc_top-check atc_top-picture atc_top-report \
  atc_top-congestion

# Threads are fixed for each level, so that a run repeats exactly.
atc_top-%: ORFS_THREADS = 12

atc_top-plan: $(TOP_PLAN)

$(TOP_PLAN): flow/atc_top/floorplan.py $(ATC_SLICE_VIEWS)/atc_slice.lef $(ATC_TABLE_VIEWS)/atc_table.lef
	$(PYTHON) flow/atc_top/floorplan.py --slice-lef $(ATC_SLICE_VIEWS)/atc_slice.lef \
	  --table-lef $(ATC_TABLE_VIEWS)/atc_table.lef --out $(dir $@)
	rm -f $(TOP_RESULTS)/2_1_floorplan.odb

# The top's flow reads a copy, so that a partition run can write new views
# while the top is in progress. The copies' LEFs lose their M6 obstruction,
# which floorplan.tcl puts back as a routing obstruction of the top. Only
# the functional Liberty is copied, since the top times its partitions by
# it in both modes.
TOP_PARTITION_VIEWS = $(wildcard $(ATC_SLICE_VIEWS)/atc_slice.* $(ATC_TABLE_VIEWS)/atc_table.* \
  $(foreach corner,slow typical fast,$(ATC_SLICE_VIEWS)/atc_slice_$(corner).lib $(ATC_TABLE_VIEWS)/atc_table_$(corner).lib))

$(TOP_VIEWS): flow/atc_top/route_views.py $(TOP_PARTITION_VIEWS)
	mkdir -p $(dir $@)
	rm -f $(dir $@)*.gds
	cp $(TOP_PARTITION_VIEWS) $(dir $@)
	$(PYTHON) flow/atc_top/route_views.py --libs $(dir $@)*.lib -- $(dir $@)atc_slice.lef $(dir $@)atc_table.lef

atc_top-synth: $(TOP_PLAN) $(TOP_VIEWS)
	$(call orfs,atc_top,synth)

atc_top-floorplan: $(TOP_PLAN) $(TOP_VIEWS)
	$(call orfs,atc_top,floorplan)

atc_top-place: $(TOP_PLAN) $(TOP_VIEWS)
	$(call orfs,atc_top,place)

# HOLD AT EACH CORNER ON THE GLOBAL ROUTE (hold_corner.tcl)
# One session a corner, FF, TT and SS in turn, between ORFS's global route
# (kept as 5_1_grt_orfs.odb) and its detailed route.
TOP_HOLD := $(ROOT)/flow/atc_top/hold_corner.tcl
top_hold = run RUN_SCRIPT=$(TOP_HOLD) RUN_LOG_NAME_STEM=5_1_hold_$(1) CORNERS=$(1) HOLD_IN=$(2) HOLD_OUT=$(3)
define top_hold_stage
	$(call own_stage,$(1),5_1_grt.odb,5_1_grt_orfs.odb,$(TOP_HOLD),$(call orfs,$(1),$(call top_hold,fast,5_1_grt_orfs.odb,5_1_hold_fast.odb)) && \
	  $(call orfs,$(1),$(call top_hold,typical,5_1_hold_fast.odb,5_1_hold_typical.odb)) && \
	  $(call orfs,$(1),$(call top_hold,slow,5_1_hold_typical.odb,5_1_grt.odb)))
endef
LEVEL_GRT_STAGE_atc_top = top_hold_stage

# One-corner sessions of the repair on the routed database, every clock
# pair timed (route_repair.tcl): FF, then SS.
ROUTE_REPAIR_CORNERS_atc_top = fast slow

# Delay buffers for the endpoints still under the hold margin at FF on the
# routed database (hold_eco.tcl), then fill and GDS again
atc_top-hold-eco:
	$(call orfs,atc_top,run RUN_SCRIPT=$(ROOT)/flow/atc_top/hold_eco.tcl RUN_LOG_NAME_STEM=5_2_hold_eco CORNERS=fast)
	$(call orfs,atc_top,finish)

# Clock tree, routing, fill and GDS from the placed database
atc_top-route: $(TOP_PLAN) $(TOP_VIEWS)
	$(call routed,atc_top)

atc_top-check:
	$(MAKE) check-floorplan CHECK_LEVEL=atc_top CHECK_DB=$(TOP_RESULTS)/3_place.odb

atc_top-early:
	signoff run signoff/atc_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early \
	  -D slice_views=$(ATC_SLICE_VIEWS) -D table_views=$(ATC_TABLE_VIEWS)

atc_top-picture:
	DUMP_ODB=$(TOP_RESULTS)/3_place.odb DUMP_FILE=$(TOP_WORK)/layout_dump.txt \
	  openroad -no_init -exit flow/common/layout_dump.tcl
	klayout -zz -r flow/common/layout_image.py -rd dump=$(TOP_WORK)/layout_dump.txt -rd png=runs/atc_top_placed.png

atc_top-report:
	$(call orfs,atc_top,run RUN_SCRIPT=$(ROOT)/flow/atc_top/report_place.tcl RUN_LOG_NAME_STEM=report_place)

atc_top-congestion:
	$(call orfs,atc_top,run RUN_SCRIPT=$(ROOT)/flow/common/congestion.tcl RUN_LOG_NAME_STEM=congestion_place \
	  REPORT_ODB=$(TOP_RESULTS)/3_place.odb REPORT_FILE=$(TOP_WORK)/reports/3_place_congestion.txt)
