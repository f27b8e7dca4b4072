#!/bin/bash
# Bus plan check on doctored plans
#
# Run from the project root with TOP_DB, SLICE_DB and OUT set. Each case
# changes one figure of doc/bus_plan.csv, or one pin group or wire of a copy
# of the slice database, and must add a failure, with a non-zero exit.

set -u
: "${TOP_DB:?}" "${SLICE_DB:?}" "${OUT:?}"
plan=doc/bus_plan.csv
inner_ingress='^ingress,"u_slice1, u_slice2",'
outer_ingress='^ingress,"u_slice0, u_slice3",'
outer_egress='^egress,"u_slice0, u_slice3",'
misses=0
expectations=0
mkdir -p "$OUT"

# Run the check on one plan table and slice, and keep its log and exit status
run_check() {
  local name=$1 table=$2 slice=${3:-$SLICE_DB}
  echo "bus plan test: $name, log in $OUT/$name/bus_plan.log"
  BUS_PLAN=$table SLICE_DB=$slice OUT=$OUT/$name bash scripts/bus_plan.sh > /dev/null 2>&1
  echo $? > "$OUT/$name.status"
}

# Write a copy of the slice database with one change, given as odb Tcl
edit_slice() {
  local name=$1 change=$2
  echo "bus plan test: $name, slice copy in $OUT/$name.odb"
  rm -f "$OUT/$name.odb"
  {
    echo 'set database [odb::dbDatabase_create]'
    echo 'odb::read_db $database $env(SLICE_DB)'
    echo 'set block [[$database getChip] getBlock]'
    echo 'set tech [$database getTech]'
    echo "$change"
    echo 'odb::write_db $database $env(COPY)'
  } > "$OUT/$name.tcl"
  COPY=$OUT/$name.odb timeout 900 openroad -exit -no_init -threads 2 "$OUT/$name.tcl" > "$OUT/$name.edit.log" 2>&1
  if [ ! -s "$OUT/$name.odb" ]; then
    echo "FAIL  $name: the slice copy was not written, see $OUT/$name.edit.log"
    exit 1
  fi
}

# Expect a line in a case's log
expect_line() {
  local name=$1 pattern=$2
  expectations=$((expectations + 1))
  if grep -q -- "$pattern" "$OUT/$name/bus_plan.log"; then
    echo "PASS  $name: $(grep -- "$pattern" "$OUT/$name/bus_plan.log" | head -n 1 | cut -c1-160)"
  else
    echo "FAIL  $name: no line matching '$pattern'"
    misses=$((misses + 1))
  fi
}

# Expect a line of a case's log to equal the real run's line, or with mode
# verdict only its first word, the verdict, with the figures free to differ
expect_unchanged() {
  local name=$1 pattern=$2 mode=${3:-line} real case line
  expectations=$((expectations + 1))
  real=$(grep -- "$pattern" "$OUT/real/bus_plan.log" | head -n 1)
  line=$(grep -- "$pattern" "$OUT/$name/bus_plan.log" | head -n 1)
  case=$line
  if [ "$mode" = verdict ]; then
    real=${real%% *}
    case=${case%% *}
  fi
  if [ -n "$real" ] && [ "$real" = "$case" ]; then
    echo "PASS  $name: unchanged $mode: $(echo "$line" | cut -c1-140)"
  else
    echo "FAIL  $name: the line matching '$pattern' reads '$(echo "$case" | cut -c1-140)' where the real run reads '$(echo "$real" | cut -c1-140)'"
    misses=$((misses + 1))
  fi
}

# Expect a non-zero exit and a failure that the real plan does not have
expect_failure() {
  local name=$1 added
  expectations=$((expectations + 1))
  added=$(grep '^FAIL' "$OUT/$name/bus_plan.log" | grep -c -v -x -F -f <(grep '^FAIL' "$OUT/real/bus_plan.log"))
  if [ "$(cat "$OUT/$name.status")" -ne 0 ] && [ "$added" -gt 0 ]; then
    echo "PASS  $name: exit status $(cat "$OUT/$name.status"), $added failures more than the real plan"
  else
    echo "FAIL  $name: exit status $(cat "$OUT/$name.status"), $added failures more than the real plan"
    misses=$((misses + 1))
  fi
}

# real plan: the lines that the cases doctor must pass
run_check real "$plan"
echo "bus plan test: the real plan exits with status $(cat "$OUT/real.status")"
expect_line real '^PASS  stations ingress at u_slice1: 0 per bit'
expect_line real '^PASS  pins ingress, own: 257 of 257 on M6'
expect_line real "^PASS  repeaters ingress feedthrough: 257 wires with 2 .* 0 of 257 wires off the plan's 2 or 3"
expect_line real '^PASS  stations egress at u_slice0: 0 per bit.* column registers .*u_collector.wr_q)'
expect_line real '^PASS  pins ingress, fto twins: 257 twins checked, 0 off'
expect_line real '^PASS  repeaters egress feedthrough, ends: 0 of 534 end cells'

# a station on the inner ingress bus, which costs a cycle
sed -E "/$inner_ingress/ s/,0,1,none,/,1,2,none,/" "$plan" > "$OUT/station.csv"
cmp -s "$plan" "$OUT/station.csv" && { echo "FAIL  station: the plan copy did not change"; exit 1; }
run_check station "$OUT/station.csv"
expect_failure station
expect_line station '^FAIL  stations ingress at u_slice1: 0 per bit.*plan 1 and 2'

# the inner ingress pins on another layer
sed -E "/$inner_ingress/ s/\"own M6 east, north band\"/\"own M4 east, north band\"/" "$plan" > "$OUT/layer.csv"
cmp -s "$plan" "$OUT/layer.csv" && { echo "FAIL  layer: the plan copy did not change"; exit 1; }
run_check layer "$OUT/layer.csv"
expect_failure layer
expect_line layer '^FAIL  pins ingress, own: 0 of 257 on M4'

# a feedthrough with more repeaters than any wire has, then with fewer
for count in 4 1; do
  sed -E "/$outer_ingress/ s/\"2 or 3, the end ones/\"$count, the end ones/" "$plan" > "$OUT/repeaters$count.csv"
  cmp -s "$plan" "$OUT/repeaters$count.csv" && { echo "FAIL  repeaters$count: the plan copy did not change"; exit 1; }
  run_check "repeaters$count" "$OUT/repeaters$count.csv"
  expect_failure "repeaters$count"
  expect_line "repeaters$count" "^FAIL  repeaters ingress feedthrough: 257 wires with 2 .* 257 of 257 wires off the plan's $count, the end ones"
done

# end repeaters held closer to their pins' row ends than the row-end cap allows
sed -E "/$outer_ingress/ s/within 3.0 um of their pin/within 0.1 um of their pin/" "$plan" > "$OUT/reach.csv"
cmp -s "$plan" "$OUT/reach.csv" && { echo "FAIL  reach: the plan copy did not change"; exit 1; }
run_check reach "$OUT/reach.csv"
expect_failure reach
expect_line reach '^FAIL  repeaters ingress feedthrough, ends: 514 of 514 end cells more than 0.1 um'

# the inner ingress bus from the dispatcher's RTL register, which synthesis names after the top's net
sed -E "/$inner_ingress/ s/\"col_ing_valid, col_ing_data\"/u_dispatcher.g_column.data_q/" "$plan" > "$OUT/register.csv"
cmp -s "$plan" "$OUT/register.csv" && { echo "FAIL  register: the plan copy did not change"; exit 1; }
run_check register "$OUT/register.csv"
expect_failure register
expect_line register '^FAIL  stations ingress at u_slice1: 0 per bit.* 0 column registers .*off the plan: u_slice1/ing_'

# the outer egress bus without the write pointers, which egr_valid reaches through logic
sed -E "/$outer_egress/ s/, u_collector.wr_q\"/\"/" "$plan" > "$OUT/pointer.csv"
cmp -s "$plan" "$OUT/pointer.csv" && { echo "FAIL  pointer: the plan copy did not change"; exit 1; }
run_check pointer "$OUT/pointer.csv"
expect_failure pointer
expect_line pointer '^FAIL  stations egress at u_slice0: .*off the plan: u_slice1/ftc_egr_valid reaches u_collector.wr_q'

# a bus that the slice does not have
sed -E "/$inner_ingress/ s/\"ing_valid, ing_data\"/\"ing_ready\"/" "$plan" > "$OUT/missing.csv"
run_check missing "$OUT/missing.csv"
expect_failure missing
expect_line missing '^FAIL  bus ingress at u_slice1 and u_slice2: no pin of ing_ready'

# the outer ingress pins in reverse order, so that no bit crosses the channel straight
edit_slice twins '
set bterms {}
for {set index 0} {$index < 256} {incr index} { lappend bterms [$block findBTerm "fto_ing_data\[$index\]"] }
set heights [lmap bterm $bterms {expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}}]
foreach bterm $bterms height [lreverse $heights] {
  set shift [expr {$height - ([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin {*}$shape
    }
  }
}'
run_check twins "$plan" "$OUT/twins.odb"
expect_failure twins
expect_line twins '^FAIL  pins ingress, fto twins: 257 twins checked, 256 off'
expect_unchanged twins '^PASS  pins ingress, fto: '

# the last buffer of one ingress feedthrough moved 10 um in from its pin, in its row
edit_slice reach_cell '
set net [[$block findBTerm "fto_ing_data\[0\]"] getNet]
foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set inst [$iterm getInst] } }
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10000}] $y'
run_check reach_cell "$plan" "$OUT/reach_cell.odb"
expect_failure reach_cell
expect_line reach_cell '^FAIL  repeaters ingress feedthrough, ends: 1 of 514 end cells more than 3.0 um'
expect_unchanged reach_cell '^PASS  repeaters ingress feedthrough: 514 of 514 cells inside the north band'

# an M5 jog of an ingress feedthrough 6 um below its band, in the logic
edit_slice band '
set encoder [odb::dbWireEncoder]
$encoder append [[[$block findBTerm "ftc_ing_data\[0\]"] getNet] getWire]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint 40000 145000
$encoder addPoint 40000 133160
$encoder end'
run_check band "$plan" "$OUT/band.odb"
expect_failure band
expect_line band '^FAIL  corridor ingress in anser_slice, band: .*farthest 6.00 um past the band edge on the wire from ftc_ing_data\[0\]'
expect_unchanged band '^[A-Z]*  corridor ingress in anser_slice, raw buffer tracks: '

# an M6 run of the same wire over the compressed column, 0.5 um below the band
edit_slice tracks '
set encoder [odb::dbWireEncoder]
$encoder append [[[$block findBTerm "ftc_ing_data\[0\]"] getNet] getWire]
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint 11000 138660
$encoder addPoint 18000 138660
$encoder end'
run_check tracks "$plan" "$OUT/tracks.odb"
expect_failure tracks
expect_line tracks '^FAIL  corridor ingress in anser_slice, raw buffer tracks: .*(.*ftc_ing_data\[0\]'
expect_unchanged tracks '^[A-Z]*  corridor ingress in anser_slice, band: ' verdict

echo "bus plan test: $misses of $expectations expectations missed"
[ "$misses" -eq 0 ]
