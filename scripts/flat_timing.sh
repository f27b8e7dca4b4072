#!/bin/bash
# Flat timing in both modes and corners
#
# Run from the project root with SLICE_NETLIST, TOP_NETLIST, SLICE_SPEF,
# TOP_SPEF and OUT set, as scripts/flat_timing.tcl reads them.

set -u
status=0

# start from an empty folder, so that no figure of an earlier run is read
rm -rf "${OUT:?}"
mkdir -p "$OUT"

# time each mode at both corners
for mode in func shift; do
  for corner in slow fast; do
    log=$OUT/${mode}_${corner}.log
    echo "flat timing: $mode at $corner, log in $log"
    MODE=$mode CORNER=$corner timeout "${FLAT_TIMEOUT:-1200}" sta -no_init -exit -threads "${THREADS:-4}" \
      scripts/flat_timing.tcl > "$log" 2>&1
    result=$?
    grep -E '^(worst|result:|flat timing: ERROR)' "$log"
    [ $result -gt $status ] && status=$result
  done
done

# rebuild the slice port budgets
for mode in func shift; do
  python3 scripts/port_budgets.py --mode $mode --setup "$OUT/$mode/slow/slice_pins.tsv" \
    --hold "$OUT/$mode/fast/slice_pins.tsv" | tee "$OUT/port_budgets_$mode.txt"
  result=${PIPESTATUS[0]}
  [ $result -gt $status ] && status=$result
done

exit $status
