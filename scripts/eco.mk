# WRITE-DISABLE ECO
# make eco-src          the sources with every patch of eco/ applied, in build/eco/src
# make eco-bench        every slice run and the top's sign-off runs, on that copy
# make eco-bench-base   the ECO's own runs on the base RTL with the patched benches, which must fail them

.PHONY: eco-src eco-bench eco-bench-base

PYTHON       ?= python3
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_COPIED   := rtl tb model models doc designs
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_INPUTS   := $(wildcard $(addsuffix /*,$(ECO_COPIED))) $(ECO_PATCHES) scripts/eco.mk
ECO_PERIOD   := 0.909
ECO_BASE_RTL ?= rtl
ECO_BASE     := base_$(subst /,_,$(ECO_BASE_RTL))

# the ECO's own runs, and the first error that each must give on the base RTL
ECO_SLICE_RUNS  := +test=wdis
ECO_SLICE_ERROR := RwD tag [0-9a-f]+ host [0-9a-f]+: status 0 media [0-9a-f]+, expected status 1 media 0+$$
ECO_TOP_RUNS    := +test=directed
ECO_TOP_ERROR   := h[0-3]rwd tag [0-9a-f]+ host address [0-9a-f]+ accepted at [0-9]+: got status 0 address [0-9a-f]+, expected status 1 address 0+$$

ECO_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
  -o bench --build-jobs 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# PATCHED COPY
# A hunk must apply without fuzz. One that needs it has lost its context, and the
# copy is left without its stamp so that nothing builds from it.
$(ECO_SRC)/.applied: $(ECO_INPUTS)
	@[ -n "$(ECO_PATCHES)" ] || { echo "ECO SRC FAIL: no patches in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "ECO SRC FAIL: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) $(ECO_SRC)/model/atc_model.py --self-test --generate $(ECO_SRC)/tests/cases
	touch $@

eco-src: $(ECO_SRC)/.applied

# BENCH BUILDS
# The kit's ICG model is a UDP that Verilator cannot read, so the build writes a behavioural one.
$(ECO_DIR)/icg_model.sv:
	mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

# $(call eco_slice_build,RTL folder,build folder)
define eco_slice_build
	rm -rf $(2)
	mkdir -p $(2)
	$(ECO_VERILATOR) --top-module atc_slice_tb --Mdir $(2)/obj \
	  $(1)/atc_pkg.sv $(1)/atc_clock_gate.sv $(1)/atc_sram_64x256.sv $(1)/atc_slice*.sv \
	  $(ECO_SRC)/models/fakeram7_64x256.sv $(ECO_DIR)/icg_model.sv \
	  $(ECO_SRC)/tb/atc_fault_pkg.sv $(ECO_SRC)/tb/atc_slice_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; exit 1; }
endef

# $(call eco_top_build,RTL folder,build folder)
define eco_top_build
	rm -rf $(2)
	mkdir -p $(2)
	$(ECO_VERILATOR) --top-module atc_top_tb --output-groups 3 --Mdir $(2)/obj \
	  $(1)/atc_pkg.sv $$(ls $(1)/*.sv | grep -v '/atc_pkg.sv$$') \
	  $(ECO_SRC)/models/fakeram7_64x256.sv $(ECO_SRC)/models/fakeram_256x128.sv $(ECO_DIR)/icg_model.sv \
	  $(ECO_SRC)/tb/atc_fault_pkg.sv $(ECO_SRC)/tb/atc_top_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; exit 1; }
endef

$(ECO_DIR)/slice/obj/bench: $(ECO_SRC)/.applied $(ECO_DIR)/icg_model.sv
	$(call eco_slice_build,$(ECO_SRC)/rtl,$(ECO_DIR)/slice)

$(ECO_DIR)/top/obj/bench: $(ECO_SRC)/.applied $(ECO_DIR)/icg_model.sv
	$(call eco_top_build,$(ECO_SRC)/rtl,$(ECO_DIR)/top)

# one build folder for each base RTL folder, so that a bench never runs on RTL it was not built from
$(ECO_DIR)/$(ECO_BASE)/slice/obj/bench: $(ECO_SRC)/.applied $(ECO_DIR)/icg_model.sv $(wildcard $(ECO_BASE_RTL)/*.sv)
	$(call eco_slice_build,$(ECO_BASE_RTL),$(ECO_DIR)/$(ECO_BASE)/slice)

$(ECO_DIR)/$(ECO_BASE)/top/obj/bench: $(ECO_SRC)/.applied $(ECO_DIR)/icg_model.sv $(wildcard $(ECO_BASE_RTL)/*.sv)
	$(call eco_top_build,$(ECO_BASE_RTL),$(ECO_DIR)/$(ECO_BASE)/top)

# RUNS
# run_one BUILD "PLUSARGS" leaves the run's log in $log and its last BENCH line in $verdict.
ECO_RUN = run_one() { \
	  log=$(ECO_DIR)/$$1/$$(echo "$$2" | tr -d '+' | tr ' =' ',-').log; \
	  start=$$(date +%s.%N); \
	  $(ECO_DIR)/$$1/obj/bench +verilator+seed+1 $$2 +period_ns=$(ECO_PERIOD) < /dev/null > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-16s %-22s %6.2f s  %s\n' "$$1" "$$2" "$$seconds" "$${verdict:-no verdict}"; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	}

eco_plusargs = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1)

# A run passes only when its last BENCH line says PASS.
eco-bench: $(ECO_DIR)/slice/obj/bench $(ECO_DIR)/top/obj/bench
	@$(ECO_RUN); failed=0; \
	for bench in slice top; do \
	  total=0; \
	  while read -r args; do \
	    run_one $$bench "$$args"; \
	    [ "$$verdict" = "BENCH PASS" ] || { grep -m3 '^ERROR' $$log | sed 's/^/    /'; failed=1; }; \
	  done <<< "$$($(call eco_plusargs,designs/atc_$${bench}_eco.json))"; \
	  printf '%-16s %-22s %6.2f s\n' "$$bench" "all runs" "$$total"; \
	done; \
	[ $$failed = 0 ] && echo "ECO BENCH PASS" || { echo "ECO BENCH FAIL"; exit 1; }

# Each ECO run must fail on the base RTL, and with the ECO's own outcome as its first error:
# a write to a write-disabled extent that left ok where the violation code was expected.
eco-bench-base: $(ECO_DIR)/$(ECO_BASE)/slice/obj/bench $(ECO_DIR)/$(ECO_BASE)/top/obj/bench
	@$(ECO_RUN); failed=0; total=0; \
	check_base() { \
	  run_one $$1 "$$2"; \
	  first=$$(grep -m1 '^ERROR' $$log); \
	  if [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "    passes on the base RTL"; failed=1; \
	  elif ! echo "$$first" | grep -Eq "$$3"; then \
	    echo "    fails for another reason: $${first:-no ERROR line}"; failed=1; \
	  else \
	    echo "    $$first"; \
	  fi; \
	}; \
	for args in $(ECO_SLICE_RUNS); do check_base $(ECO_BASE)/slice "$$args" '$(ECO_SLICE_ERROR)'; done; \
	for args in $(ECO_TOP_RUNS); do check_base $(ECO_BASE)/top "$$args" '$(ECO_TOP_ERROR)'; done; \
	[ $$failed = 0 ] && echo "ECO BENCH BASE PASS" || { echo "ECO BENCH BASE FAIL"; exit 1; }

# ECO SYNTHESIS AND LAYOUT
# make eco-synth     the patched RTL through the slice's own synthesis, the reference for equivalence
# make eco-layout    the ECO on the base's routed slice, then its GDS, SPEF and views
# make eco-moves     base instances that the ECO moved, removed or resized
# make eco-top-gds   the top's GDS with the ECO slice in it
# Both ECO steps run as the ORFS variant eco, so their results sit beside the base's.
ECO_VARIANT      := eco
ECO_RESULTS      := $(BUILD)/atc_slice/results/asap7/atc_slice/$(ECO_VARIANT)
ECO_BASE_RESULTS := $(call orfs_results,atc_slice)
ECO_LAYOUT       := $(ECO_DIR)/layout
ECO_VIEWS        := $(BUILD)/atc_slice/views_eco
ECO_ORFS_RTL     := $(addprefix $(ECO_SRC)/rtl/,atc_pkg.sv atc_clock_gate.sv atc_reset_sync.sv atc_sram_64x256.sv \
  atc_sram_256x128.sv) $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/atc_slice*.sv)))

.PHONY: eco-synth eco-layout eco-views eco-moves eco-moves-case

# Six threads, the slice's own count. The ECO's route gives the same
# database at 3 and at 6 threads: on S22, E2 (3 threads) and a run at 6
# wrote DEF files that differ in no line, after the same markers in each of
# the router's seven passes (536, 522, 522, 8, 2, 2, 0), and the run at 6
# took its route in 52 minutes beside the top's detailed route.
eco-synth eco-layout eco-views $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds: ORFS_THREADS = 6

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SRC)/.applied flow/atc_slice/config.mk flow/common/settings.mk
	$(call orfs,atc_slice,FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES='$(ECO_ORFS_RTL)' do-yosys-canonicalize do-yosys)

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# The ECO reads the base's routed database and writes 6_1_fill.odb of the
# variant, from which ORFS's own final report and GDS merge take over. An
# attempt that stops with FLW-0978 has listed nets to reroute, and the
# next attempt destroys their wires too.
ECO_REROUTE   := $(ECO_LAYOUT)/reroute_nets.txt
ECO_ROUTE_LOG := $(BUILD)/atc_slice/logs/asap7/atc_slice/$(ECO_VARIANT)/6_0_eco.log

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE_RESULTS)/6_final.odb flow/atc_slice/eco.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT)
	rm -f $@
	[ $(ECO_REROUTE) -nt $(ECO_BASE_RESULTS)/6_final.odb ] || rm -f $(ECO_REROUTE)
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	for attempt in 1 2 3; do \
	$(call orfs,atc_slice,FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/atc_slice/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_ODB=$(ECO_BASE_RESULTS)/6_final.odb ECO_BASE_SDC=$(ECO_BASE_RESULTS)/6_final.sdc ECO_REROUTE_FILE=$(ECO_REROUTE)) \
	  && break; \
	  grep -q "FLW-0978" $(ECO_ROUTE_LOG) || exit 1; \
	done
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(call orfs,atc_slice,FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds)

# Views for the top and the hand-off, in both modes as for the base
eco-views: $(ECO_RESULTS)/6_final.gds $(shift_libraries)
	$(call views,atc_slice,$(ECO_VIEWS),FLOW_VARIANT=$(ECO_VARIANT))

eco-layout: eco-views

# MOVED INSTANCES
# The planted case must fail before the ECO database is judged.
ECO_MOVES_CASE := tests/cases/eco_moves_planted.tcl

eco-moves-case: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_LAYOUT)
	@expect=$$(sed -n '1s/^# expect: //p' $(ECO_MOVES_CASE)); \
	log=$(ECO_LAYOUT)/moves_case.log; \
	test -n "$$expect" || { echo "$(ECO_MOVES_CASE): no expect line"; exit 1; }; \
	CASE_IN=$(ECO_RESULTS)/6_final.odb CASE_OUT=$(ECO_LAYOUT)/moves_case.odb \
	  openroad -no_init -no_splash -exit -threads 3 $(ECO_MOVES_CASE) > $(ECO_LAYOUT)/moves_case_build.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT)/moves_case_build.log; exit 1; }; \
	if $(PYTHON) scripts/check_eco_moves.py --base $(ECO_BASE_RESULTS)/6_final.odb \
	  --eco $(ECO_LAYOUT)/moves_case.odb > $$log 2>&1; then \
	  echo "$(ECO_MOVES_CASE): accepted, but must fail ($$log)"; exit 1; \
	fi; \
	grep -q "^$$expect" $$log || { echo "$(ECO_MOVES_CASE): no '$$expect' ($$log)"; exit 1; }; \
	grep -q "^ECO MOVES FAIL" $$log || { echo "$(ECO_MOVES_CASE): check did not finish ($$log)"; exit 1; }; \
	echo "$(ECO_MOVES_CASE): rejected, $$(grep "^$$expect" $$log)"

eco-moves: eco-moves-case
	$(PYTHON) scripts/check_eco_moves.py --base $(ECO_BASE_RESULTS)/6_final.odb --eco $(ECO_RESULTS)/6_final.odb

# TOP GDS WITH THE ECO SLICE
# The top's routed database stays as it is, since the slice keeps its
# abstract. Only its GDS is merged again, with the ECO slice's cells, and
# the merge log goes to the ECO's folder to leave the top's own alone.
ECO_TOP_GDS := $(ECO_LAYOUT)/atc_top_eco.gds

.PHONY: eco-top-gds

eco-top-gds $(ECO_TOP_GDS): ORFS_THREADS = 3

$(ECO_TOP_GDS): $(call orfs_results,atc_top)/6_final.gds $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_LAYOUT)
	$(call orfs,atc_top,do-gds-merged GDS_MERGED_FILE=$@ LOG_DIR=$(ECO_LAYOUT) \
	  ADDITIONAL_GDS='$(ECO_RESULTS)/6_final.gds $(BUILD)/atc_top/views/atc_table.gds')

eco-top-gds: $(ECO_TOP_GDS)
