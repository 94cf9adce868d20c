# HAND-OFF VIEWS
# make handoff collects, for each level, what chip integration reads: GDS,
# abstract LEF, Liberty of each mode at SS, TT and FF, the final netlist,
# SPEF and the SDC of each mode as read on the routed database. It needs
# every level routed and its views written.
# make handoff-eco does the same for the write-disable ECO: the ECO slice
# from its own results and views, and the top with the ECO slice, whose
# netlist, SPEF, LEF and Liberty are the base top's (the slice kept its
# abstract, so only the top's GDS was merged again).
# Each level's list is checked whole, so a failure names every missing or
# empty file, and the step fails if any level misses one.
HANDOFF     = $(BUILD)/handoff
HANDOFF_ECO = $(BUILD)/handoff_eco

.PHONY: handoff handoff-eco atc_top-views

# The top's own views, one corner a session, like the partitions'. handoff
# and handoff-eco read them but do not make them: run atc_top-views first,
# in a make of its own when -j is given.
atc_top-views: $(call orfs_results,atc_top)/6_final.gds $(shift_libraries)
	$(call views,atc_top,$(BUILD)/atc_top/handoff_views)

# $(call handoff_files,LEVEL,RESULTS,VIEWS,GDS): the files of one level, each
# as PATH, or as PATH=NAME where the copy takes another name. The views
# folder names the functional Liberty LEVEL_slow.lib for the top's flow, and
# the hand-off names it by mode. The SDC of each mode is the one written on
# the routed database, with plain numbers and reference pins, because the
# checkout's constraint files source a script of the sign-off tool.
handoff_files = $(4) $(2)/6_final.v $(2)/6_final.spef $(3)/$(1).lef \
  $(foreach corner,slow typical fast,$(3)/$(1)_$(corner).lib=$(1)_func_$(corner).lib $(3)/$(1)_shift_$(corner).lib) \
  $(3)/$(1)_func.sdc $(3)/$(1)_shift.sdc

# $(call handoff_level,OUT,LEVEL,FILES): copy one level's files into OUT/LEVEL
define handoff_level
	out=$(1)/$(2); rm -rf $$out; mkdir -p $$out; missing=0; \
	for entry in $(3); do \
	  file=$${entry%%=*}; name=$$(basename $${entry#*=}); \
	  if [ -s $$file ]; then cp $$file $$out/$$name; else echo "handoff: $(2): $$file is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing = 0 ]; then echo "handoff: $(2) in $$out"; else failed=1; fi;
endef

handoff:
	@failed=0; \
	$(call handoff_level,$(HANDOFF),atc_slice,$(call handoff_files,atc_slice,$(call orfs_results,atc_slice),$(BUILD)/atc_slice/views,$(call orfs_results,atc_slice)/6_final.gds)) \
	$(call handoff_level,$(HANDOFF),atc_table,$(call handoff_files,atc_table,$(call orfs_results,atc_table),$(BUILD)/atc_table/views,$(call orfs_results,atc_table)/6_final.gds)) \
	$(call handoff_level,$(HANDOFF),atc_top,$(call handoff_files,atc_top,$(call orfs_results,atc_top),$(BUILD)/atc_top/handoff_views,$(call orfs_results,atc_top)/6_final.gds)) \
	[ $$failed = 0 ] && echo "HANDOFF PASS" || { echo "HANDOFF FAIL"; exit 1; }

handoff-eco:
	@failed=0; \
	$(call handoff_level,$(HANDOFF_ECO),atc_slice,$(call handoff_files,atc_slice,$(ECO_RESULTS),$(ECO_VIEWS),$(ECO_RESULTS)/6_final.gds)) \
	$(call handoff_level,$(HANDOFF_ECO),atc_top,$(call handoff_files,atc_top,$(call orfs_results,atc_top),$(BUILD)/atc_top/handoff_views,$(ECO_TOP_GDS))) \
	[ $$failed = 0 ] && echo "HANDOFF ECO PASS" || { echo "HANDOFF ECO FAIL"; exit 1; }
