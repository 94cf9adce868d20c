#!/usr/bin/env bash
# Icarus four-state run of the top: no control output may be unknown after reset.
# Usage: scripts/four_state.sh [RTL_DIR [OUT_DIR]] (default rtl and build/four_state/rtl)
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/four_state/rtl}
mkdir -p "$out"

# The kit's clock gate is a UDP model with timing checks; this one keeps its function.
cat > "$out/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

files=("$rtl/atc_pkg.sv")
for file in "$rtl"/atc_*.sv; do
  [ "$file" = "$rtl/atc_pkg.sv" ] || files+=("$file")
done

iverilog -g2012 -o "$out/xcheck.vvp" -s atc_top_xcheck_tb \
  tb/atc_fault_pkg.sv "${files[@]}" models/fakeram7_64x256.sv models/fakeram_256x128.sv \
  "$out/icg_model.v" tb/atc_top_xcheck_tb.sv > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$out/compile.log" | tail -20; echo "XCHECK FAIL: does not compile"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
grep "^XCHECK" "$out/run.log" || { tail -20 "$out/run.log"; echo "XCHECK FAIL: no verdict"; exit 1; }
grep -q "^XCHECK PASS$" "$out/run.log"
