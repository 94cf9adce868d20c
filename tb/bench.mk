# TOP-LEVEL BENCH
.PHONY: bench-top bench-top-build bench-top-cases bench-top-model

BENCH_TOP        := $(BUILD)/bench_top
BENCH_TOP_RTL    := rtl/atc_pkg.sv $(filter-out rtl/atc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TOP_FILES  := tb/atc_fault_pkg.sv tb/atc_top_tb.sv
BENCH_TOP_MODELS := models/fakeram7_64x256.sv models/fakeram_256x128.sv
BENCH_TOP_PERIOD := 0.909
BENCH_TOP_VARIANTS := 16 32

# Verilator settings as the sign-off build uses them, with four threads
BENCH_TOP_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
  --top-module atc_top_tb -o bench --build-jobs 4 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# The kit's ICG model is a UDP that Verilator cannot read, so the build writes a behavioural one.
$(BENCH_TOP)/icg_model.sv:
	mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

# one build folder per MISS_ENTRIES setting, "default" for the design's own
$(BENCH_TOP)/%/obj/bench: $(BENCH_TOP_RTL) $(BENCH_TOP_FILES) $(BENCH_TOP_MODELS) $(BENCH_TOP)/icg_model.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	$(BENCH_TOP_VERILATOR) --Mdir $(@D) $(if $(filter-out default,$*),+define+ATC_MISS_ENTRIES=$*) \
	  $(BENCH_TOP_RTL) $(BENCH_TOP)/icg_model.sv $(BENCH_TOP_MODELS) $(BENCH_TOP_FILES) > $(BENCH_TOP)/$*/build.log 2>&1 \
	  || { tail -20 $(BENCH_TOP)/$*/build.log; exit 1; }

bench-top-build: $(BENCH_TOP)/default/obj/bench $(foreach size,$(BENCH_TOP_VARIANTS),$(BENCH_TOP)/$(size)/obj/bench)

# Every run of design.json's bench, then the workload, the miss storm and the stale-answer and starvation runs at MISS_ENTRIES 16 and 32 (the design itself uses 8).
# A run that prints no BENCH PASS fails the target.
bench-top: bench-top-build
	@runs="$$($(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')"; \
	failed=0; \
	run_one() { \
	  log=$(BENCH_TOP)/$$1/run.$$(echo "$$2" | tr -d '+' | tr ' =' ',-').log; \
	  start=$$(date +%s%N); \
	  $(BENCH_TOP)/$$1/obj/bench +verilator+seed+1 $$2 +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-8s %-28s %6.1f s  %s\n' "$$1" "$$2" "$$seconds" "$${verdict:-no verdict}"; \
	  grep '^FIGURE' $$log | sed 's/^/         /'; \
	  [ "$$verdict" = "BENCH PASS" ] || { grep -m3 '^ERROR' $$log | sed 's/^/         /'; return 1; }; \
	}; \
	while read -r args; do \
	  run_one default "$$args" || failed=1; \
	done <<< "$$runs"; \
	for size in $(BENCH_TOP_VARIANTS); do \
	  run_one $$size "+test=workload" || failed=1; \
	  run_one $$size "+test=storm,starve" || failed=1; \
	  run_one $$size "+test=stale" || failed=1; \
	done; \
	exit $$failed

bench-top-cases:
	$(PYTHON) model/atc_model.py --self-test --generate tests/cases

bench-top-model:
	$(PYTHON) model/atc_model.py --self-test
