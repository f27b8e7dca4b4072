#!/bin/bash
# Top closing ECO: extract the repaired route, split the loads of the drivers
# with slew or capacitance misses, route the split nets in detail and measure
# the result (steps in flow/anser_top/eco_fix.tcl). With nothing to split,
# the repaired route passes on unchanged.

set -euo pipefail
: "${BUILD_DIR:?}" "${OPENROAD:?}" "${TRIES:?}"
source flow/anser_top/route_tries.sh
logs=$BUILD_DIR/logs
mkdir -p "$logs" "$BUILD_DIR/reports"
rm -f "$BUILD_DIR/eco_fix.odb" "$BUILD_DIR/eco_fix.spef" "$BUILD_DIR/eco_fix.measure" \
  "$BUILD_DIR/eco_fix_plan.clean" "$BUILD_DIR/eco_route_pins_fix.txt"

# The pins on which the stage's route stopped without an access point in
# the run of commit 33150dd (flow/anser_top/eco_fix_pins.txt, one a line, as
# the router names them) have their nets' wires dropped from the first try
cp flow/anser_top/eco_fix_pins.txt "$BUILD_DIR/eco_route_pins_fix.txt"

run_step() {
  local step=$1 log=$logs/eco_fix_$1.log
  echo "running eco_fix $step, log in $log"
  if ! ECO_FIX_STEP=$step $OPENROAD flow/anser_top/eco_fix.tcl > "$log" 2>&1; then
    tail -n 30 "$log"; exit 1
  fi
}

run_step extract
run_step plan
grep -E '^worst slack|violators$|loads, reaching|cells added|dropped the wires' "$logs/eco_fix_plan.log" || true
if [ -f "$BUILD_DIR/eco_fix_plan.clean" ]; then
  echo "nothing to split: $(cat "$BUILD_DIR/eco_fix_plan.clean")"
  stage=eco_route
else
  route_with_tries fix || exit 1
  stage=eco_route_fix
fi
export ECO_FIX_STAGE=$stage
run_step measure
cat "$BUILD_DIR/eco_fix.measure"
cp "$BUILD_DIR/$stage.spef" "$BUILD_DIR/eco_fix.spef"
cp "$BUILD_DIR/$stage.odb" "$BUILD_DIR/eco_fix.odb.partial"
mv "$BUILD_DIR/eco_fix.odb.partial" "$BUILD_DIR/eco_fix.odb"
echo "eco_fix.odb is $stage.odb"
