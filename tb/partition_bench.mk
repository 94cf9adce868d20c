# PARTITION BENCHES
# make bench-slice   every run of the slice bench, then the workload, order and storm runs at MISS_ENTRIES 16 and 32 (the design itself uses 8)
# make bench-table   every run of the table bench

.PHONY: bench-slice bench-table bench-part-build

PART_DIR    := $(BUILD)/bench_part
PART_PERIOD := 0.909

PART_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --build-jobs 3

SLICE_RTL   := rtl/atc_pkg.sv rtl/atc_clock_gate.sv rtl/atc_sram_64x256.sv \
  $(sort $(wildcard rtl/atc_slice*.sv)) models/fakeram7_64x256.sv
SLICE_BENCH := tb/atc_fault_pkg.sv tb/atc_slice_tb.sv
SLICE_RUNS  := latency workload random ecc stuck release_full,scan_range order,replay_hit storm,starve reset wdis busy merge
SLICE_SIZES := 16 32

TABLE_RTL   := rtl/atc_pkg.sv rtl/atc_clock_gate.sv rtl/atc_sram_64x256.sv rtl/atc_sram_256x128.sv \
  $(sort $(wildcard rtl/atc_table*.sv)) models/fakeram7_64x256.sv models/fakeram_256x128.sv
TABLE_BENCH := tb/atc_fault_pkg.sv tb/atc_table_tb.sv
TABLE_RUNS  := walks ecc fairness hold release level1 reset readback

# The kit's ICG model is a UDP that Verilator cannot read, so the build writes a behavioural one.
$(PART_DIR)/icg_model.sv:
	mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

# slice builds: "default" for the design's own MISS_ENTRIES, else the number
$(PART_DIR)/slice_%/obj/bench: $(SLICE_RTL) $(SLICE_BENCH) $(PART_DIR)/icg_model.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PART_VERILATOR) --top-module atc_slice_tb -o bench --Mdir $(@D) \
	  $(if $(filter-out default,$*),+define+ATC_MISS_ENTRIES=$*) \
	  $(SLICE_RTL) $(PART_DIR)/icg_model.sv $(SLICE_BENCH) > $(PART_DIR)/slice_$*/build.log 2>&1 \
	  || { tail -20 $(PART_DIR)/slice_$*/build.log; exit 1; }

$(PART_DIR)/table/obj/bench: $(TABLE_RTL) $(TABLE_BENCH) $(PART_DIR)/icg_model.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PART_VERILATOR) --top-module atc_table_tb -o bench --Mdir $(@D) \
	  $(TABLE_RTL) $(PART_DIR)/icg_model.sv $(TABLE_BENCH) > $(PART_DIR)/table/build.log 2>&1 \
	  || { tail -20 $(PART_DIR)/table/build.log; exit 1; }

bench-part-build: $(PART_DIR)/slice_default/obj/bench $(PART_DIR)/table/obj/bench \
  $(foreach size,$(SLICE_SIZES),$(PART_DIR)/slice_$(size)/obj/bench)

# A run passes only when its last BENCH line says PASS; a crash or a missing line fails it.
PART_RUN = run_one() { \
	  log=$(PART_DIR)/$$1/$$2.log; \
	  start=$$(date +%s.%N); \
	  $(PART_DIR)/$$1/obj/bench +verilator+seed+1 +test=$$2 +period_ns=$(PART_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-14s %-24s %6.2f s  %s\n' "$$1" "$$2" "$$seconds" "$${verdict:-no verdict}"; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	  [ "$$verdict" = "BENCH PASS" ] || { grep -m3 '^ERROR' $$log | sed 's/^/    /'; return 1; }; \
	}

bench-slice: $(PART_DIR)/slice_default/obj/bench $(foreach size,$(SLICE_SIZES),$(PART_DIR)/slice_$(size)/obj/bench)
	@$(PART_RUN); failed=0; \
	for run in $(SLICE_RUNS); do run_one slice_default $$run || failed=1; done; \
	for size in $(SLICE_SIZES); do \
	  run_one slice_$$size workload || failed=1; \
	  run_one slice_$$size order,replay_hit || failed=1; \
	  run_one slice_$$size storm,starve || failed=1; \
	done; \
	exit $$failed

bench-table: $(PART_DIR)/table/obj/bench
	@$(PART_RUN); failed=0; \
	for run in $(TABLE_RUNS); do run_one table $$run || failed=1; done; \
	exit $$failed
