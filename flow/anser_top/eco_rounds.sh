#!/bin/bash
# Top repair rounds

set -euo pipefail
: "${BUILD_DIR:?}" "${OPENROAD:?}" "${ROUNDS:?}" "${TRIES:?}"
source flow/anser_top/route_tries.sh
logs=$BUILD_DIR/logs
mkdir -p "$logs"
rm -f "$BUILD_DIR"/eco_repair_*.clean "$BUILD_DIR"/eco_repair_*.misses "$BUILD_DIR"/eco_route_pins_*.txt \
  "$BUILD_DIR/eco_route.odb" "$BUILD_DIR/eco_route.measure"

# Each finished round leaves a note with the stage key's hash and the round
# it started from, so that a stopped run resumes after the last round done.
# A routed round is kept only while its database and parasitics remain.
stamp=$(sha256sum "$BUILD_DIR/eco_route.key" | cut -d' ' -f1)
last=eco
clean=no
for round in $(seq 1 "$ROUNDS"); do
  note=$BUILD_DIR/eco_round_$round.done
  result=$(sed -n 2p "$note" 2>/dev/null || true)
  if [ "$result" = routed ] && [ ! -f "$BUILD_DIR/eco_route_$round.odb" -o ! -f "$BUILD_DIR/eco_route_$round.spef" ]; then
    echo "round $round: its note stands but eco_route_$round.odb or its parasitics are gone, so it runs again"
    result=""
  fi
  if [ -n "$result" ] && [ "$(sed -n 1p "$note")" = "$stamp $last" ]; then
    echo "round $round: kept from an earlier run ($result)"
    if [ "$result" = clean ]; then
      sed -n 3p "$note" > "$BUILD_DIR/eco_repair_$round.clean"
      echo "round $round: nothing to mend, $(cat "$BUILD_DIR/eco_repair_$round.clean")"
      clean=yes
      break
    fi
    last=eco_route_$round
    continue
  fi
  for later in $(seq "$round" "$ROUNDS"); do
    rm -f "$BUILD_DIR/eco_round_$later.done"
  done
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
    printf '%s\nclean\n%s\n' "$stamp $last" "$(cat "$BUILD_DIR/eco_repair_$round.clean")" > "$note"
    clean=yes
    break
  fi
  route_with_tries $round || exit 1
  printf '%s\nrouted\n' "$stamp $last" > "$note"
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
