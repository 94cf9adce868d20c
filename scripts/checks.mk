CHECK_LEVEL ?= atc_slice
CHECK_DB    ?= $(BUILD)/$(CHECK_LEVEL)/results/asap7/$(CHECK_LEVEL)/base/3_3_place_gp.odb
CHECK_CASES  = $(wildcard tests/cases/floorplan_*.def)
CHECK_LOGS   = $(BUILD)/checks

.PHONY: check-floorplan check-floorplan-cases

check-floorplan: check-floorplan-cases
	python3 scripts/check_floorplan.py --level $(CHECK_LEVEL) --db $(CHECK_DB) \
	  --config flow/$(CHECK_LEVEL)/config.mk

# Each case names its level in its DESIGN line and the failure it must raise in its first line.
check-floorplan-cases:
	@mkdir -p $(CHECK_LOGS)
	@test -n "$(CHECK_CASES)" || { echo "no floorplan cases"; exit 1; }
	@for case in $(CHECK_CASES); do \
	  level=$$(sed -n 's/^DESIGN \(.*\) ;/\1/p' $$case); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  log=$(CHECK_LOGS)/$$(basename $$case .def).log; \
	  test -n "$$level" -a -n "$$expect" || { echo "$$case: no DESIGN or expect line"; exit 1; }; \
	  if python3 scripts/check_floorplan.py --level $$level --def $$case > $$log 2>&1; then \
	    echo "$$case: accepted, but must fail ($$log)"; exit 1; \
	  fi; \
	  grep -q "^$$expect" $$log || { echo "$$case: no '$$expect' ($$log)"; exit 1; }; \
	  grep -q "^CHECK FLOORPLAN FAIL" $$log || { echo "$$case: check did not finish ($$log)"; exit 1; }; \
	  echo "$$case: rejected, $$expect"; \
	done

# Top netlist for the early sign-off run in CI
.PHONY: atc_top-ci-synth
atc_top-ci-synth:
	mkdir -p $(BUILD)/atc_top/ci
	TOP_CI_OUT=$(BUILD)/atc_top/ci yosys -c scripts/top_ci_synth.tcl > $(BUILD)/atc_top/ci/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/atc_top/ci/synth.log; exit 1; }

# Four-state run of the top, then the same run on a copy with a planted fault, which must fail
.PHONY: four-state four-state-fault
four-state:
	scripts/four_state.sh rtl

four-state-fault:
	rm -rf $(BUILD)/four_state/fault
	mkdir -p $(BUILD)/four_state/fault
	cp -r rtl $(BUILD)/four_state/fault/
	patch -s -d $(BUILD)/four_state/fault -p1 < tests/cases/four_state_no_phase_reset.patch
	if scripts/four_state.sh $(BUILD)/four_state/fault/rtl $(BUILD)/four_state/fault/out; then \
	  echo "planted fault not caught"; exit 1; fi
	grep -q "^XCHECK FAIL" $(BUILD)/four_state/fault/out/run.log

# SLVT SHARE AND TOP CHANNELS
TARGETS_CASES = $(wildcard tests/cases/targets_*.def)
TARGETS_LOGS  = $(BUILD)/check_targets/cases
targets_input = $(if $(filter %.def,$(DB)),--def $(DB) $(addprefix --lef ,$(LEF)),--db $(DB))

.PHONY: check-slvt check-channels check-targets-cases

check-slvt:
	python3 scripts/check_targets.py slvt $(targets_input)

check-channels:
	python3 scripts/check_targets.py channels $(targets_input)

# A case's file name gives the check (targets_slvt_*, targets_channels_*) and its first line
# the failure it must raise. A missing database must fail as well.
check-targets-cases:
	@mkdir -p $(TARGETS_LOGS)
	@test -n "$(TARGETS_CASES)" || { echo "no target cases"; exit 1; }
	@for case in $(TARGETS_CASES); do \
	  check=$$(basename $$case | cut -d_ -f2); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  log=$(TARGETS_LOGS)/$$(basename $$case .def).log; \
	  test -n "$$expect" || { echo "$$case: no expect line"; exit 1; }; \
	  if python3 scripts/check_targets.py $$check --def $$case --lef tests/cases/targets_partitions.lef > $$log 2>&1; then \
	    echo "$$case: accepted, but must fail ($$log)"; exit 1; \
	  fi; \
	  grep -q "^$$expect" $$log || { echo "$$case: no '$$expect' ($$log)"; exit 1; }; \
	  grep -q "^CHECK TARGETS FAIL" $$log || { echo "$$case: check did not finish ($$log)"; exit 1; }; \
	  echo "$$case: rejected, $$expect"; \
	done
	@rm -f $(TARGETS_LOGS)/missing.odb
	@log=$(TARGETS_LOGS)/missing_db.log; \
	if python3 scripts/check_targets.py slvt --db $(TARGETS_LOGS)/missing.odb > $$log 2>&1; then \
	  echo "missing database: accepted, but must fail ($$log)"; exit 1; \
	fi; \
	grep -q "^FAIL input" $$log || { echo "missing database: no 'FAIL input' ($$log)"; exit 1; }; \
	echo "missing database: rejected, FAIL input"

# Partition insertion delays against their budgets, from the partitions' sign-off reports.
# The case with a late table tree must fail first.
.PHONY: check-clock-budget check-clock-budget-cases
check-clock-budget: check-clock-budget-cases
	python3 scripts/check_clock_budget.py atc_slice=$(BUILD)/signoff/atc_slice/report.json \
	  atc_table=$(BUILD)/signoff/atc_table/report.json

check-clock-budget-cases:
	@mkdir -p $(CHECK_LOGS)
	@if python3 scripts/check_clock_budget.py atc_slice=tests/cases/clock_budget_slice.json \
	  atc_table=tests/cases/clock_budget_table_late.json > $(CHECK_LOGS)/clock_budget_late.log 2>&1; then \
	  echo "clock budget: a table 55 ps late was accepted"; exit 1; fi
	@grep -q '^FAIL atc_table slow' $(CHECK_LOGS)/clock_budget_late.log
	@echo "tests/cases/clock_budget_table_late.json: rejected, FAIL atc_table slow"
