# Make glue between the checkout and ORFS, shared by every level.
#
#   $(call orfs,LEVEL,TARGETS)   runs ORFS for flow/LEVEL/config.mk with its
#                                results in build/LEVEL/results/asap7/LEVEL/base
#   $(eval $(call partition,LEVEL))
#                                LEVEL-synth, LEVEL-place, LEVEL-route,
#                                LEVEL-report, LEVEL-congestion, LEVEL-views
#                                and LEVEL-early
#                                for a level with a floorplan.py
#   ORFS_THREADS                 threads for one ORFS run (default 6)
#   ORFS_DONT_USE                cells kept out of synthesis and repair; it must
#                                go on ORFS's command line, since the platform's
#                                config.mk assigns DONT_USE_CELLS outright
#   STAGE                        database that LEVEL-report, -congestion
#                                and -early read (default 3_place)

FLOW_HOME     ?= /opt/orfs/flow
ORFS_THREADS  ?= 6
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
STAGE         ?= 3_place
PYTHON        ?= python3

orfs_results = $(BUILD)/$(1)/results/asap7/$(1)/base

# ORFS's own makefile is not safe in parallel (its floorplan step's SDC has no
# rule of its own), so it runs with -j 1 even under make -j, which runs whole
# levels side by side; each run's threads are NUM_CORES.
define orfs
	$(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(BUILD)/$(1) \
	  NUM_CORES=$(ORFS_THREADS) \
	  DONT_USE_CELLS='$(ORFS_DONT_USE)' \
	  $(2)
endef

# A stage of the project's own that rewrites an ORFS database in place:
# $(call own_stage,LEVEL,FILE,KEPT,SCRIPTS,COMMAND). ORFS makes FILE,
# stage_stamp.py keeps ORFS's copy as KEPT and decides by the content of
# KEPT and SCRIPTS whether the stage runs, and COMMAND (ORFS runs of the
# scripts) reads KEPT and writes FILE again, from which ORFS goes on.
define own_stage
	$(call orfs,$(1),$(call orfs_results,$(1))/$(2))
	if $(PYTHON) $(ROOT)/flow/common/stage_stamp.py needs $(call orfs_results,$(1)) $(2) $(3) $(4); then \
	  $(5) && \
	  $(PYTHON) $(ROOT)/flow/common/stage_stamp.py done $(call orfs_results,$(1)) $(2) $(3) $(4); \
	fi
endef

# Routing, the repair on the routed database, fill and GDS. A level may
# run its own stage on the global route first (LEVEL_GRT_STAGE, a make
# macro name). route_repair.tcl repairs the detailed router's database by
# swaps that keep every cell and wire, and ORFS fills and finishes from it.
# ROUTE_REPAIR_CORNERS_<level> lists one-corner sessions after it, and a
# level that sets ROUTE_ECO_<level> repairs once more by sizing and hold
# buffers, routed incrementally (route_eco.tcl).
ROUTE_REPAIR := $(ROOT)/flow/common/route_repair.tcl
ROUTE_ECO    := $(ROOT)/flow/common/route_eco.tcl
define routed
	$(if $(LEVEL_GRT_STAGE_$(1)),$(call $(LEVEL_GRT_STAGE_$(1)),$(1)))
	$(call own_stage,$(1),5_2_route.odb,5_2_drt.odb,$(ROUTE_REPAIR) $(if $(ROUTE_ECO_$(1)),$(ROUTE_ECO)),$(call orfs,$(1),run RUN_SCRIPT=$(ROUTE_REPAIR) RUN_LOG_NAME_STEM=5_2_extract ROUTE_REPAIR_STEP=extract) && \
	  $(call orfs,$(1),run RUN_SCRIPT=$(ROUTE_REPAIR) RUN_LOG_NAME_STEM=5_2_repair ROUTE_REPAIR_STEP=repair) \
	  $(foreach corner,$(ROUTE_REPAIR_CORNERS_$(1)),&& $(call orfs,$(1),run RUN_SCRIPT=$(ROUTE_REPAIR) \
	    RUN_LOG_NAME_STEM=5_2_repair_$(corner) ROUTE_REPAIR_STEP=corner CORNERS=$(corner))) \
	  $(if $(ROUTE_ECO_$(1)),&& $(call orfs,$(1),run RUN_SCRIPT=$(ROUTE_ECO) RUN_LOG_NAME_STEM=5_2_route_eco)))
	$(call orfs,$(1),finish)
endef

# SEQ VIEWS FOR SHIFT
# OpenSTA passes no rising edge through an ICG whose SE is held high, which leaves every gated
# register untimed in shift. The run-time copies of the SEQ views drop the condition on that arc,
# for the shift-mode Liberty views and flat timing. Every SEQ view holds ten ICG cells, so any
# other count of edits stops the rule.
NLDM_DIR        = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SHIFT_LIBERTY   = $(BUILD)/liberty
shift_seq       = $(foreach vt,RVT LVT SLVT,$(SHIFT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
shift_libraries = $(foreach corner,SS TT FF,$(call shift_seq,$(corner)))

$(SHIFT_LIBERTY)/%.lib: $(NLDM_DIR)/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational/ { arc = NR } \
	  /when : "\(ENA\) \+ \(!ENA \* SE\)";/ && NR == arc + 1 { next } { print }' $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^<') -eq 10
	mv $@.tmp $@

# LIBERTY VIEWS
# $(call views,LEVEL,DIR,ORFS ARGUMENTS) writes the Liberty of both modes at
# SS, TT and FF into DIR, one corner a session, since with several loaded
# every view takes the slow corner's clock to output. The functional views
# keep the names that the top reads (LEVEL_slow.lib), and the shift views
# are LEVEL_shift_slow.lib and so on. Each mode's slow session also writes
# that mode's SDC as read on the database (LEVEL_func.sdc, LEVEL_shift.sdc),
# and the functional one the LEF and GDS.
define views_session
	$(call orfs,$(1),$(5) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(2)_$(3) \
	  VIEWS_MODE=$(2) CORNERS=$(3) VIEWS_DIR=$(4) SHIFT_LIBERTY=$(SHIFT_LIBERTY))

endef
views = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(call views_session,$(1),$(mode),$(corner),$(2),$(3))))

define partition
.PHONY: $(1)-synth $(1)-place $(1)-route $(1)-report $(1)-congestion $(1)-views $(1)-views-cts $(1)-early

# A new plan drops the floorplan and everything after it.
$(BUILD)/$(1)/floorplan/plan.tcl: $(ROOT)/flow/$(1)/floorplan.py $(ROOT)/flow/common/plan.py
	$(PYTHON) $(ROOT)/flow/$(1)/floorplan.py --out $(BUILD)/$(1)/floorplan
	rm -f $(call orfs_results,$(1))/2_1_floorplan.odb

$(1)-synth: $(BUILD)/$(1)/floorplan/plan.tcl
	$$(call orfs,$(1),synth)
	$(PYTHON) $(ROOT)/flow/common/plan.py $(BUILD)/$(1)/reports/asap7/$(1)/base/synth_stat.txt

$(1)-place: $(BUILD)/$(1)/floorplan/plan.tcl
	$$(call orfs,$(1),place)

# Figures, failing endpoints and pictures of one stage's database
$(1)-report:
	$$(call orfs,$(1),run RUN_SCRIPT=$(ROOT)/flow/common/report_paths.tcl RUN_LOG_NAME_STEM=report_$(STAGE) \
	  REPORT_ODB=$(call orfs_results,$(1))/$(STAGE).odb \
	  REPORT_FILE=$(BUILD)/$(1)/reports/asap7/$(1)/base/$(STAGE)_paths.txt)
	DUMP_ODB=$(call orfs_results,$(1))/$(STAGE).odb DUMP_FILE=$(BUILD)/$(1)/reports/$(STAGE)_shapes.txt \
	  openroad -exit -no_splash $(ROOT)/flow/common/layout_dump.tcl > /dev/null
	klayout -zz -r $(ROOT)/flow/common/layout_image.py -rd dump=$(BUILD)/$(1)/reports/$(STAGE)_shapes.txt \
	  -rd png=$(BUILD)/$(1)/reports/asap7/$(1)/base/$(STAGE).png

# Global route of one stage's database, for its overflow
$(1)-congestion:
	$$(call orfs,$(1),run RUN_SCRIPT=$(ROOT)/flow/common/congestion.tcl RUN_LOG_NAME_STEM=congestion_$(STAGE) \
	  REPORT_ODB=$(call orfs_results,$(1))/$(STAGE).odb \
	  REPORT_FILE=$(BUILD)/$(1)/reports/asap7/$(1)/base/$(STAGE)_congestion.txt)

# Synthesis to GDS; in a clean build folder the plan comes first, since
# the level's config.mk includes its floorplan.mk
$(1)-route: $(BUILD)/$(1)/floorplan/plan.tcl
	$$(call routed,$(1))

# LEF, GDS, Liberty and SDC of the routed database in build/LEVEL/views,
# for the top and the hand-off
$(1)-views: $(call orfs_results,$(1))/6_final.gds $(shift_libraries)
	$$(call views,$(1),$(BUILD)/$(1)/views)

# The functional views from the clock tree's database, on estimated wires,
# so that the top can be placed before the partition is routed.
$(1)-views-cts: $(call orfs_results,$(1))/4_cts.odb
	rm -f $(BUILD)/$(1)/views/$(1).gds
	$$(call orfs,$(1),run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_cts_slow VIEWS_STAGE=4_cts CORNERS=slow VIEWS_DIR=$(BUILD)/$(1)/views)
	$$(call orfs,$(1),run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_cts_typical VIEWS_STAGE=4_cts CORNERS=typical VIEWS_DIR=$(BUILD)/$(1)/views)
	$$(call orfs,$(1),run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_cts_fast VIEWS_STAGE=4_cts CORNERS=fast VIEWS_DIR=$(BUILD)/$(1)/views)

$(1)-early:
	signoff run signoff/$(1).toml --early $(call orfs_results,$(1))/$(STAGE).odb --out $(BUILD)/$(1)/early
endef
