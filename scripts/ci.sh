#!/usr/bin/env bash
# Runs the CI checks side by side and prints one line per check, then the totals.
set -u
cd "$(dirname "$0")/.."

OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT"

declare -A started
names=()

# STEPS
# Each step runs in the background with its own log; a chain of commands is one step.
step() {
  local name=$1
  shift
  names+=("$name")
  ( set -e; eval "$*" ) > "$OUT/$name.log" 2>&1 &
  started[$name]=$!
}

# FUNCTION
for level in atc_slice atc_table atc_top; do
  step "function-$level" "signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage -j 3 --out $OUT/signoff-$level"
done

# FLOW AND FLOORPLAN
SLICE_GP=build/atc_slice/results/asap7/atc_slice/base/3_3_place_gp.odb
step "flow-atc_slice" "make ci-slice ORFS_THREADS=4 \
  && make check-floorplan CHECK_LEVEL=atc_slice \
  && make scan-flush scan-flush-fault LEVEL=atc_slice DB=\$PWD/$SLICE_GP \
  && make check-slvt check-targets-cases DB=\$PWD/$SLICE_GP \
  && signoff run signoff/atc_slice.toml --early $SLICE_GP -j 2 --out $OUT/early-atc_slice"
step "early-atc_table" "make atc_table-synth ORFS_THREADS=2 \
  && signoff run signoff/atc_table.toml --early build/atc_table/results/asap7/atc_table/base/1_2_yosys.v -j 1 --out $OUT/early-atc_table"
step "early-atc_top" "make atc_top-ci-synth \
  && signoff run signoff/atc_top_early.toml --early build/atc_top/ci/atc_top_synth.v -j 1 --out $OUT/early-atc_top"
step "model-self-test" "python3 model/atc_model.py --self-test"
step "four-state" "make four-state four-state-fault"
step "flat-and-ir-faults" "make flat-timing-fault ir-total-fault check-clock-budget-cases"

# RESULTS
passed=0
failed=0
for name in "${names[@]}"; do
  if wait "${started[$name]}"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-22s %s\n' "$name" "$verdict"
  grep -hE '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$OUT/$name.log" | sed 's/^/    /'
  if [ "$verdict" = FAIL ]; then
    tail -n 25 "$OUT/$name.log" | sed 's/^/    | /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
