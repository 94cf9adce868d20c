# HAND-OFF VIEWS
# make handoff collects, for each level, what chip integration reads: GDS,
# abstract LEF, Liberty at SS, TT and FF, the final netlist, SPEF and the
# SDC of each mode. It needs every level routed and its views written.
HANDOFF = $(BUILD)/handoff

.PHONY: handoff atc_top-views

# The top's own views, one corner a session, like the partitions'
atc_top-views: $(call orfs_results,atc_top)/6_final.gds
	$(call orfs,atc_top,run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow VIEWS_DIR=$(BUILD)/atc_top/handoff_views)
	$(call orfs,atc_top,run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS=typical VIEWS_DIR=$(BUILD)/atc_top/handoff_views)
	$(call orfs,atc_top,run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast VIEWS_DIR=$(BUILD)/atc_top/handoff_views)

handoff:
	@set -e; for level in atc_slice atc_table atc_top; do \
	  results=$(BUILD)/$$level/results/asap7/$$level/base; \
	  views=$$(if [ $$level = atc_top ]; then echo $(BUILD)/atc_top/handoff_views; else echo $(BUILD)/$$level/views; fi); \
	  out=$(HANDOFF)/$$level; \
	  rm -rf $$out; mkdir -p $$out; \
	  for file in $$results/6_final.gds $$results/6_final.v $$results/6_final.spef \
	    $$views/$$level.lef $$views/$${level}_slow.lib $$views/$${level}_typical.lib $$views/$${level}_fast.lib \
	    constraints/$$level/func.sdc constraints/$$level/shift.sdc; do \
	    test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	    cp $$file $$out/; \
	  done; \
	  echo "handoff: $$level in $$out"; \
	done
