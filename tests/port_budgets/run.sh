#!/bin/bash
# Port budget check on small pin tables, one within budget and three outside
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
missed=0

# Write a one-row pin table of the shift mode: group, pin, late and early arrival in ps
table() {
  local file=$1 group=$2 pin=$3 late=$4 early=$5
  printf 'mode\tcorner\tperiod_ps\tslice\tlatency_ps\tdirection\tgroup\tpin\tarrival_max\trequired_max\tslack_max\tarrival_min\trequired_min\tslack_min\n' > "$file"
  printf 'shift\tslow\t2000\tu_slice0\t0\tin\t%s\tu_slice0/%s\t%s\t-\t-\t%s\t-\t-\n' "$group" "$pin" "$late" "$early" >> "$file"
}

# Run one case and compare the exit status with the expected one
check() {
  local name=$1 expect=$2 status=0
  python3 scripts/port_budgets.py --mode shift --setup "$work/$name.tsv" --hold "$work/$name.tsv" \
    > "$work/$name.log" 2>&1 || status=$?
  if [ "$expect" = pass ] && [ $status -eq 0 ]; then
    echo "port budgets self-test: $name passes, as expected"
  elif [ "$expect" = fail ] && [ $status -eq 1 ] && grep -q "port budgets: ERROR" "$work/$name.log"; then
    echo "port budgets self-test: $name fails, as expected: $(grep 'port budgets: ERROR' "$work/$name.log")"
  else
    echo "port budgets self-test: MISSED $name (exit $status, expected $expect)"
    cat "$work/$name.log"
    missed=$((missed + 1))
  fi
}

# cfg_* has 0 to 540 ps; scan_en is constant and not judged
table "$work/within.tsv" cfg cfg_compress_en 521 12
table "$work/late.tsv" cfg cfg_compress_en 560 12
table "$work/early.tsv" cfg cfg_compress_en 521 -20
table "$work/constant.tsv" scan_en scan_en 900 -50
check within pass
check late fail
check early fail
check constant pass

if [ $missed -ne 0 ]; then
  echo "port budgets self-test: FAIL ($missed missed)"
  exit 1
fi
echo "port budgets self-test: PASS"
