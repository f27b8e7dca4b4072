#!/bin/bash
# Metadata hit rate of streams over words of one bank
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${BUILD_DIR:-build/tb}/md_rate_one_bank"
mkdir -p "$build"

# Read the sources and clock period of the top's bench
design() {
  python3 -c "import json; design = json.load(open('designs/anser_top.json')); print($1)"
}
rtl=$(design '" ".join(design["files"])')
bench=$(design '" ".join(design["bench"]["files"])')
period=$(design 'design["clocks"][0]["period_ns"]')

# Build the bench
echo "md_rate_one_bank: building the bench"
rm -rf "$build/obj"
timeout 1800 verilator --binary --timing -j "${THREADS:-1}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module anser_tb -Mdir "$build/obj" -o anser_tb \
  $rtl sim/macros/*.sv sim/cells/*.sv $bench \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; echo "md_rate_one_bank: FAIL (build)"; exit 1; }

# Run the one-bank cases of md_rate, which pass only at 950 lines per 1,000 cycles or more
log="$build/run.log"
echo "md_rate_one_bank: running +test=md_rate +one_bank"
status=0
timeout 300 "$build/obj/anser_tb" +test=md_rate +one_bank +period_ns="$period" > "$log" 2>&1 || status=$?
grep "^FIGURE md_rate_" "$log" || true
if [ "$status" -ne 0 ] || ! grep -q "FIGURE md_rate_one_bank_lines_per_kcycle" "$log"; then
  tail -n 5 "$log"
  echo "md_rate_one_bank: FAIL (exit $status, or no figure)"
  exit 1
fi
if grep -q "^BENCH PASS" "$log"; then
  echo "md_rate_one_bank: PASS"
else
  grep -E "^ERROR" "$log" | head -n 8 || true
  echo "md_rate_one_bank: FAIL (below 950 lines per 1,000 cycles, a listed miss)"
  exit 1
fi
