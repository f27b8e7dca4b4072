#!/bin/bash
# Top repair rounds

set -euo pipefail
: "${BUILD_DIR:?}" "${OPENROAD:?}" "${ROUNDS:?}" "${TRIES:?}"
logs=$BUILD_DIR/logs
mkdir -p "$logs"
rm -f "$BUILD_DIR"/eco_repair_*.clean "$BUILD_DIR"/eco_repair_*.misses "$BUILD_DIR"/eco_route_pins_*.txt \
  "$BUILD_DIR/eco_route.odb" "$BUILD_DIR/eco_route.measure"
last=eco
clean=no
for round in $(seq 1 "$ROUNDS"); do
  log=$logs/eco_repair_$round.log
  echo "running eco_repair round $round, log in $log"
  start=$(date +%s)
  if ! ECO_ROUND=$round $OPENROAD flow/anser_top/eco_repair.tcl > "$log" 2>&1; then
    tail -n 30 "$log"; exit 1
  fi
  echo "eco_repair round $round took $(( $(date +%s) - start )) s"
  grep '^worst slack' "$log" || true
  if [ -f "$BUILD_DIR/eco_repair_$round.clean" ]; then
    echo "round $round: nothing to mend, $(cat "$BUILD_DIR/eco_repair_$round.clean")"
    clean=yes
    break
  fi
  # Retry the route past pins without an access point. The router stops
  # with DRT-1231 on one such pin a run, while its net's wire stands.
  routed=no
  for try in $(seq 1 "$TRIES"); do
    log=$logs/eco_route_${round}_$try.log
    echo "running eco_route round $round try $try, log in $log"
    start=$(date +%s)
    if ECO_ROUND=$round $OPENROAD flow/anser_top/eco_route.tcl > "$log" 2>&1; then
      echo "eco_route round $round took $(( $(date +%s) - start )) s in try $try"
      routed=yes
      break
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then tail -n 30 "$log"; exit 1; fi
    if grep -qxF "$pin" "$BUILD_DIR/eco_route_pins_$round.txt" 2>/dev/null; then
      echo "eco_route round $round: $pin stopped the route again with its wires dropped"; exit 1
    fi
    echo "try $try stopped on $pin without an access point"
    echo "$pin" >> "$BUILD_DIR/eco_route_pins_$round.txt"
  done
  if [ "$routed" != yes ]; then
    echo "eco_route round $round: no clean route in $TRIES tries"; exit 1
  fi
  last=eco_route_$round
done

# Measure the last round's route when every round repaired
if [ "$clean" = no ]; then
  round=$(( ROUNDS + 1 ))
  log=$logs/eco_repair_$round.log
  echo "measuring the last round's route, log in $log"
  if ! ECO_ROUND=$round ECO_MEASURE_ONLY=1 $OPENROAD flow/anser_top/eco_repair.tcl > "$log" 2>&1; then
    tail -n 30 "$log"; exit 1
  fi
  grep '^worst slack' "$log" || true
  if [ -f "$BUILD_DIR/eco_repair_$round.clean" ]; then
    echo "clean: $(cat "$BUILD_DIR/eco_repair_$round.clean")" | tee "$BUILD_DIR/eco_route.measure"
  elif [ -f "$BUILD_DIR/eco_repair_$round.misses" ]; then
    echo "misses after $ROUNDS rounds: $(cat "$BUILD_DIR/eco_repair_$round.misses")" | tee "$BUILD_DIR/eco_route.measure"
  else
    echo "the measuring round wrote no result"; exit 1
  fi
fi

# Keep the last round's route
cp "$BUILD_DIR/$last.odb" "$BUILD_DIR/eco_route.odb.partial"
mv "$BUILD_DIR/eco_route.odb.partial" "$BUILD_DIR/eco_route.odb"
echo "eco_route.odb is $last.odb"
