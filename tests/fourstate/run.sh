#!/bin/bash
# Four-state simulation of anser_top in Icarus: no control output unknown after reset.
# An optional argument names an input to drive to X after reset, which must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${BUILD_DIR:-build/tb}/fourstate"
mkdir -p "$build"
x_input="${1:-}"

echo "fourstate: compiling anser_top with iverilog"
iverilog -g2012 -o "$build/anser_fourstate" -s anser_fourstate_tb \
  rtl/common/anser_pkg.sv \
  $(ls rtl/common/*.sv | grep -v anser_pkg.sv) \
  sim/macros/*.sv sim/cells/*.sv rtl/slice/*.sv rtl/top/*.sv \
  tests/fourstate/anser_fourstate_tb.sv

echo "fourstate: simulating${x_input:+ with $x_input at X}"
timeout 120 vvp -n "$build/anser_fourstate" ${x_input:++x_input=$x_input} | tee "$build/fourstate.log"

if grep -q "^FOURSTATE PASS" "$build/fourstate.log"; then
  echo "fourstate: PASS"
else
  echo "fourstate: FAIL"
  exit 1
fi
