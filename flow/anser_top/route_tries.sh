# Detailed route of a repair round, retried past pins without an access point
#
# route_with_tries ROUND routes the round's repaired database with
# flow/anser_top/eco_route.tcl. The router stops with DRT-1231 on one such
# pin a run, while its net's wire stands; each try adds the pin to the
# round's list, whose nets' wires the next try drops. A pin that stops the
# route again, any other failure, or TRIES tries without a route fail.
# Needs BUILD_DIR, OPENROAD and TRIES.

route_with_tries() {
  local round=$1 try log pin start
  for try in $(seq 1 "$TRIES"); do
    log=$BUILD_DIR/logs/eco_route_${round}_$try.log
    echo "running eco_route round $round try $try, log in $log"
    start=$(date +%s)
    if ECO_ROUND=$round $OPENROAD flow/anser_top/eco_route.tcl > "$log" 2>&1; then
      echo "eco_route round $round took $(( $(date +%s) - start )) s in try $try"
      return 0
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then tail -n 30 "$log"; return 1; fi
    if grep -qxF "$pin" "$BUILD_DIR/eco_route_pins_$round.txt" 2>/dev/null; then
      echo "eco_route round $round: $pin stopped the route again with its wires dropped"; return 1
    fi
    echo "try $try stopped on $pin without an access point"
    echo "$pin" >> "$BUILD_DIR/eco_route_pins_$round.txt"
  done
  echo "eco_route round $round: no clean route in $TRIES tries"
  return 1
}
