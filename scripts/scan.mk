LEVEL         ?= atc_slice
DB            ?= $(BUILD)/$(LEVEL)/results/asap7/$(LEVEL)/base/3_place.odb
SCAN_SLICE_DB ?= $(BUILD)/atc_slice/results/asap7/atc_slice/base/3_place.odb
SCAN_TABLE_DB ?= $(BUILD)/atc_table/results/asap7/atc_table/base/3_place.odb
SCAN_FLUSH     = $(BUILD)/scan_flush
SCAN_CASES     = $(wildcard tests/cases/scan_*.tcl)

# The top's chains 19:0 run through the partitions, so their netlists come along.
SCAN_PARTITIONS = $(if $(filter atc_top,$(LEVEL)), \
  --partition atc_slice=$(SCAN_SLICE_DB) --partition atc_table=$(SCAN_TABLE_DB))

.PHONY: scan-flush scan-flush-fault

scan-flush:
	python3 scripts/scan_flush.py --level $(LEVEL) --db $(DB) $(SCAN_PARTITIONS) --out $(SCAN_FLUSH)/$(LEVEL)

# Each case breaks a copy of DB and names in its first line the output that must show it.
scan-flush-fault:
	@mkdir -p $(SCAN_FLUSH)/fault
	@test -n "$(SCAN_CASES)" || { echo "no scan cases"; exit 1; }
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  log=$(SCAN_FLUSH)/fault/$$name.log; \
	  test -n "$$expect" || { echo "$$case: no expect line"; exit 1; }; \
	  DB=$(DB) FAULT_DB=$(SCAN_FLUSH)/fault/$$name.odb openroad -exit -no_splash $$case > $$log 2>&1 \
	    || { echo "$$case: could not break the database ($$log)"; exit 1; }; \
	  if python3 scripts/scan_flush.py --level $(LEVEL) --db $(SCAN_FLUSH)/fault/$$name.odb $(SCAN_PARTITIONS) \
	      --out $(SCAN_FLUSH)/fault/$$name >> $$log 2>&1; then \
	    echo "$$case: passed, but must fail ($$log)"; exit 1; \
	  fi; \
	  grep -qE "$$expect" $$log || { echo "$$case: no '$$expect' ($$log)"; exit 1; }; \
	  grep -q "^SCAN FLUSH FAIL" $$log || { echo "$$case: flush did not finish ($$log)"; exit 1; }; \
	  echo "$$case: caught, $$(grep -m1 -E "$$expect" $$log)"; \
	  rm -f $(SCAN_FLUSH)/fault/$$name.odb; \
	done
