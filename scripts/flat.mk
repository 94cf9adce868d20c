# FLAT TIMING AND PORT-REGISTER SKEW
# Each level's netlist and per-corner SPEF come from its sign-off run by default. Any of them
# can be pointed elsewhere on the command line, with {corner} standing for SS or FF.
FLAT_SIGNOFF ?= $(BUILD)/signoff
FLAT_WORK    ?= $(BUILD)/flat
FLAT_JOBS    ?= 2

FLAT_TOP_NETLIST   ?= $(FLAT_SIGNOFF)/atc_top/layout/final.v
FLAT_TOP_SPEF      ?= $(FLAT_SIGNOFF)/atc_top/parasitics/{corner}.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/atc_slice/layout/final.v
FLAT_SLICE_SPEF    ?= $(FLAT_SIGNOFF)/atc_slice/parasitics/{corner}.spef
FLAT_TABLE_NETLIST ?= $(FLAT_SIGNOFF)/atc_table/layout/final.v
FLAT_TABLE_SPEF    ?= $(FLAT_SIGNOFF)/atc_table/parasitics/{corner}.spef

# LIBERTY
# The SEQ views are the shift copies (common.mk), whose ICG arcs pass the clock with SE held high.
FLAT_NLDM    = $(NLDM_DIR)
flat_seq     = $(call shift_seq,$(1))
flat_cells   = $(foreach vt,RVT LVT SLVT, \
  $(FLAT_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(call flat_seq,$(1)) \
  $(FLAT_NLDM)/fakeram7_64x256.lib $(FLAT_NLDM)/fakeram_256x128.lib

flat_corners = --liberty SS $(call flat_cells,SS) --liberty FF $(call flat_cells,FF)
flat_run     = python3 scripts/flat_timing.py run --jobs $(FLAT_JOBS) $(flat_corners)

# HIERARCHY
flat_slices = $(foreach copy,0 1 2 3,--part u_slice$(copy) atc_slice $(FLAT_SLICE_NETLIST) '$(FLAT_SLICE_SPEF)')
flat_table  = --part u_table atc_table $(FLAT_TABLE_NETLIST) '$(FLAT_TABLE_SPEF)'

.PHONY: flat-timing flat-timing-tiny flat-timing-fault flat-timing-table

flat-timing: $(call flat_seq,SS) $(call flat_seq,FF)
	$(flat_run) --work $(FLAT_WORK)/atc_top \
	  --top atc_top $(FLAT_TOP_NETLIST) '$(FLAT_TOP_SPEF)' $(flat_slices) $(flat_table) \
	  --mode func constraints/atc_top/func.sdc --mode shift constraints/atc_top/shift.sdc

# The table alone under a top that only passes its ports through. Its slack and port-register
# figures can be set against the table's own sign-off run to show that the boundary nets are
# joined correctly. The skew check always fails here, because the wrapper has no registers.
flat-timing-table: $(call flat_seq,SS) $(call flat_seq,FF)
	python3 scripts/flat_timing.py wrap $(FLAT_TABLE_NETLIST) atc_table u_table flat_table_top $(FLAT_WORK)/table_wrap
	$(flat_run) --work $(FLAT_WORK)/table \
	  --top flat_table_top $(FLAT_WORK)/table_wrap/flat_table_top.v $(FLAT_WORK)/table_wrap/flat_table_top.spef \
	  $(flat_table) --mode func constraints/atc_table/func.sdc --mode shift constraints/atc_table/shift.sdc

# TEST CASES
FLAT_TINY = tests/cases/flat_tiny
flat_tiny = $(flat_run) --top flat_tiny_top $(FLAT_TINY)/top.v $(1) \
  --part u_part0 flat_tiny_part $(FLAT_TINY)/part.v $(2) --part u_part1 flat_tiny_part $(FLAT_TINY)/part.v $(2) \
  --mode func $(FLAT_TINY)/func.sdc

flat-timing-tiny: $(call flat_seq,SS) $(call flat_seq,FF)
	$(call flat_tiny,$(FLAT_TINY)/top.spef,$(FLAT_TINY)/part.spef) --work $(FLAT_WORK)/tiny

# The clean case must pass, and each planted fault must fail with its own message. A missing
# SPEF must fail before timing.
flat-timing-fault: flat-timing-tiny
	@mkdir -p $(FLAT_WORK)/fault
	@set -o pipefail; for fault in port_wire:setup clock_skew:spread missing_net:parasitics missing_file:missing; do \
	  name=$${fault%%:*}; expect=$${fault##*:}; log=$(FLAT_WORK)/fault/$$name.log; \
	  top=$(FLAT_TINY)/top.spef; part=$(FLAT_TINY)/part.spef; \
	  case $$name in \
	    port_wire) part=tests/cases/flat_fault_port_wire.spef ;; \
	    clock_skew|missing_net) top=tests/cases/flat_fault_$$name.spef ;; \
	    missing_file) part=$(FLAT_WORK)/fault/absent.spef ;; \
	  esac; \
	  if $(call flat_tiny,$$top,$$part) --work $(FLAT_WORK)/fault/$$name > $$log 2>&1; then \
	    echo "$$name: accepted, but must fail ($$log)"; exit 1; \
	  fi; \
	  grep -q "^FAIL .*$$expect" $$log || { echo "$$name: no FAIL line with '$$expect' ($$log)"; exit 1; }; \
	  grep -q "^FLAT TIMING FAIL" $$log || { echo "$$name: check did not finish ($$log)"; exit 1; }; \
	  echo "$$name: rejected, $$(grep -m1 "^FAIL .*$$expect" $$log)"; \
	done

# TOP IR DROP WITH SPREAD PARTITION LOADS
# The top's sign-off draws each partition's whole current at the centres of its
# supply pins. make ir-top puts it on load cells along the pins instead.
IR_TOP_SIGNOFF ?= $(FLAT_SIGNOFF)/atc_top
IR_TOP_DB      ?= $(IR_TOP_SIGNOFF)/layout/final.odb
IR_TOP_REPORT  ?= $(IR_TOP_SIGNOFF)/report.json
IR_TOP_WORK    ?= $(BUILD)/ir_top

ir_top = python3 scripts/ir_top.py --power $(IR_TOP_SIGNOFF)/power/instances.tsv --report $(IR_TOP_REPORT) \
  --config signoff/atc_top_base.toml --limits signoff/atc_top.limits.toml \
  --liberty $(FLAT_NLDM)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl

.PHONY: ir-top ir-top-fault

ir-top:
	$(ir_top) --db $(IR_TOP_DB) --work $(IR_TOP_WORK)

# Each planted fault must fail with its own message. The last one solves the real
# database with the table partition at ten times its power.
ir-top-fault:
	@mkdir -p $(IR_TOP_WORK)/fault
	@for fault in missing_db:missing unparsed_power:unparsed not_database:stopped table_tenfold:over; do \
	  name=$${fault%%:*}; expect=$${fault##*:}; log=$(IR_TOP_WORK)/fault/$$name.log; \
	  options="--db $(IR_TOP_DB)"; \
	  case $$name in \
	    missing_db) options="--db $(IR_TOP_WORK)/fault/absent.odb" ;; \
	    unparsed_power) options="$$options --power tests/cases/ir_top_power_unparsed.tsv" ;; \
	    not_database) options="--db tests/cases/ir_top_not_database.txt" ;; \
	    table_tenfold) options="$$options --scale u_table 10" ;; \
	  esac; \
	  if $(ir_top) $$options --work $(IR_TOP_WORK)/fault/$$name > $$log 2>&1; then \
	    echo "$$name: accepted, but must fail ($$log)"; exit 1; \
	  fi; \
	  grep -q "^FAIL .*$$expect" $$log || { echo "$$name: no FAIL line with '$$expect' ($$log)"; exit 1; }; \
	  grep -q "^IR TOP FAIL" $$log || { echo "$$name: check did not finish ($$log)"; exit 1; }; \
	  echo "$$name: rejected, $$(grep -m1 "^FAIL .*$$expect" $$log)"; \
	done

# SUMMED IR DROP
# The top's figures come from its sign-off report, or with IR_TOTAL_TOP=ir-top from
# the last make ir-top in the same IR_TOP_WORK.
IR_SLICE_REPORT ?= $(FLAT_SIGNOFF)/atc_slice/report.json
IR_TABLE_REPORT ?= $(FLAT_SIGNOFF)/atc_table/report.json
IR_TOTAL_TOP    ?= signoff
# The names that the reports must carry; the ECO hierarchy's are atc_top_eco and atc_slice_eco.
IR_TOP_NAME     ?= atc_top
IR_SLICE_NAME   ?= atc_slice

ir_total_top = $(if $(filter ir-top,$(IR_TOTAL_TOP)),--top-own $(IR_TOP_NAME) $(IR_TOP_WORK)/drops.json,$(if \
  $(filter signoff,$(IR_TOTAL_TOP)),--top $(IR_TOP_NAME) $(IR_TOP_REPORT),$(error IR_TOTAL_TOP must be signoff or ir-top)))

.PHONY: ir-total ir-total-cases ir-total-fault

ir-total:
	python3 scripts/ir_total.py $(ir_total_top) \
	  --part $(IR_SLICE_NAME) $(IR_SLICE_REPORT) --part atc_table $(IR_TABLE_REPORT)

ir-total-cases:
	python3 scripts/ir_total.py --top atc_top tests/cases/ir_top.json \
	  --part atc_slice tests/cases/ir_slice.json --part atc_table tests/cases/ir_table.json
	python3 scripts/ir_total.py --top-own atc_top tests/cases/ir_top_own.json \
	  --part atc_slice tests/cases/ir_slice.json --part atc_table tests/cases/ir_table.json

# The clean reports must pass. Each bad report replaces one of them and must fail with its own message.
ir-total-fault: ir-total-cases
	@mkdir -p $(FLAT_WORK)/ir_fault
	@for fault in table_over:over slice_no_vss:drop/VSS top_unparsed:unparsed top_missing:missing top_own_no_vss:VSS; do \
	  name=$${fault%%:*}; expect=$${fault##*:}; log=$(FLAT_WORK)/ir_fault/$$name.log; \
	  top="--top atc_top tests/cases/ir_top.json"; slice=tests/cases/ir_slice.json; table=tests/cases/ir_table.json; \
	  case $$name in \
	    table_over) table=tests/cases/ir_table_over.json ;; \
	    slice_no_vss) slice=tests/cases/ir_slice_no_vss.json ;; \
	    top_unparsed) top="--top atc_top tests/cases/ir_top_unparsed.json" ;; \
	    top_missing) top="--top atc_top $(FLAT_WORK)/ir_fault/absent.json" ;; \
	    top_own_no_vss) top="--top-own atc_top tests/cases/ir_top_own_no_vss.json" ;; \
	  esac; \
	  if python3 scripts/ir_total.py $$top --part atc_slice $$slice --part atc_table $$table \
	      > $$log 2>&1; then \
	    echo "$$name: accepted, but must fail ($$log)"; exit 1; \
	  fi; \
	  grep -q "^FAIL .*$$expect" $$log || { echo "$$name: no FAIL line with '$$expect' ($$log)"; exit 1; }; \
	  grep -q "^IR TOTAL FAIL" $$log || { echo "$$name: check did not finish ($$log)"; exit 1; }; \
	  echo "$$name: rejected, $$(grep -m1 "^FAIL .*$$expect" $$log)"; \
	done

# BOUNDARY PATHS ON THE VIEWS AND FLAT
# Each flat-timing session writes boundary.tsv, the worst setup and hold path through every
# partition pin. boundary-views writes the same table from the top on the partitions' timing
# views, and boundary-compare sets the two side by side.
BOUNDARY_WORK  ?= $(BUILD)/boundary
BOUNDARY_VIEWS ?= $(BUILD)/atc_top/views
BOUNDARY_FLAT  ?= $(FLAT_WORK)/atc_top
BOUNDARY_LIMIT ?= 10

boundary_view_libs = $(BOUNDARY_VIEWS)/atc_slice_$(1).lib $(BOUNDARY_VIEWS)/atc_table_$(1).lib
boundary_parts     = $(foreach copy,0 1 2 3,--part u_slice$(copy) atc_slice) --part u_table atc_table
boundary_sessions  = $(foreach corner,SS FF,$(foreach mode,func shift, \
  --session '$(corner) $(mode)' $(BOUNDARY_WORK)/views/$(corner)_$(mode)/boundary.tsv $(BOUNDARY_FLAT)/$(corner)_$(mode)/boundary.tsv))

.PHONY: boundary-views boundary-compare boundary-compare-cases

boundary-views: $(call flat_seq,SS) $(call flat_seq,FF)
	python3 scripts/flat_timing.py views --jobs $(FLAT_JOBS) --work $(BOUNDARY_WORK)/views \
	  --top atc_top $(FLAT_TOP_NETLIST) '$(FLAT_TOP_SPEF)' $(boundary_parts) \
	  --liberty SS $(call flat_cells,SS) $(call boundary_view_libs,slow) \
	  --liberty FF $(call flat_cells,FF) $(call boundary_view_libs,fast) \
	  --mode func constraints/atc_top/func.sdc --mode shift constraints/atc_top/shift.sdc

# The planted cases run first. The flat tables come from the last make flat-timing with the
# same FLAT_WORK, and a missing one fails the comparison.
boundary-compare: boundary-compare-cases
	$(MAKE) --no-print-directory boundary-views
	python3 scripts/boundary_compare.py --limit $(BOUNDARY_LIMIT) $(boundary_sessions)

# The clean pair must pass, and each planted fault must fail with its own message. The cases
# are set for a limit of 10 ps.
BOUNDARY_CASES = tests/cases/boundary
boundary-compare-cases:
	@mkdir -p $(BOUNDARY_WORK)/cases
	@python3 scripts/boundary_compare.py --session case $(BOUNDARY_CASES)_views.tsv $(BOUNDARY_CASES)_flat.tsv \
	  > $(BOUNDARY_WORK)/cases/clean.log || { echo "clean: rejected, but must pass ($(BOUNDARY_WORK)/cases/clean.log)"; exit 1; }
	@echo "clean: $$(tail -1 $(BOUNDARY_WORK)/cases/clean.log)"
	@for fault in far:"more than 10 ps" missing:"missing from" unparsed:"unparsed line" absent:"no file"; do \
	  name=$${fault%%:*}; expect=$${fault#*:}; log=$(BOUNDARY_WORK)/cases/$$name.log; \
	  flat=$(BOUNDARY_CASES)_flat_$$name.tsv; \
	  [ $$name = absent ] && flat=$(BOUNDARY_WORK)/cases/absent.tsv; \
	  if python3 scripts/boundary_compare.py --session case $(BOUNDARY_CASES)_views.tsv $$flat > $$log 2>&1; then \
	    echo "$$name: accepted, but must fail ($$log)"; exit 1; \
	  fi; \
	  grep -q "^FAIL .*$$expect" $$log || { echo "$$name: no FAIL line with '$$expect' ($$log)"; exit 1; }; \
	  grep -q "^BOUNDARY COMPARE FAIL" $$log || { echo "$$name: comparison did not finish ($$log)"; exit 1; }; \
	  echo "$$name: rejected, $$(grep -m1 "^FAIL .*$$expect" $$log)"; \
	done
