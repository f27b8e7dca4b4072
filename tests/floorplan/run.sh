#!/bin/bash
# Top floorplan check on doctored copies
#
# Run from the project root with TOP_DB (the top after global placement) and
# OUT set. Each case changes one thing in a copy of the database or of the
# top's settings, and must exit non-zero with a failure that the real run
# does not have.

set -u
: "${TOP_DB:?}" "${OUT:?}"
settings=flow/anser_top/setup.tcl
misses=0
mkdir -p "$OUT"

# Run the check on one database and settings file, keeping its log and status
run_check() {
  local name=$1 database=$2 setup=${3:-$settings}
  echo "floorplan test: $name, log in $OUT/$name.log"
  CHECK_DB=$database CHECK_SETTINGS=$setup timeout 900 openroad -exit -no_init -threads 2 \
    scripts/check_floorplan_top.tcl > "$OUT/$name.log" 2>&1
  echo $? > "$OUT/$name.status"
}

# Write a copy of the database with one change, given as odb Tcl
edit_db() {
  local name=$1 change=$2
  echo "floorplan test: $name, copy in $OUT/$name.odb"
  rm -f "$OUT/$name.odb"
  {
    echo 'set database [odb::dbDatabase_create]'
    echo 'odb::read_db $database $env(TOP_DB)'
    echo 'set block [[$database getChip] getBlock]'
    echo 'set tech [$database getTech]'
    echo 'set dbu [$block getDbUnitsPerMicron]'
    cat "$OUT/move_pin.tcl"
    echo "$change"
    echo 'odb::write_db $database $env(COPY)'
  } > "$OUT/$name.tcl"
  COPY=$OUT/$name.odb timeout 900 openroad -exit -no_init -threads 2 "$OUT/$name.tcl" > "$OUT/$name.edit.log" 2>&1
  if [ ! -s "$OUT/$name.odb" ]; then
    echo "FAIL  $name: the copy was not written, see $OUT/$name.edit.log"
    exit 1
  fi
}

# Write a copy of the settings with one line replaced
edit_settings() {
  local name=$1 pattern=$2 replacement=$3
  echo "floorplan test: $name, settings in $OUT/$name.tcl"
  sed "s/$pattern/$replacement/" "$settings" > "$OUT/$name.tcl"
  if cmp -s "$settings" "$OUT/$name.tcl"; then
    echo "FAIL  $name: '$pattern' matches no line of $settings"
    exit 1
  fi
}

# Expect a non-zero exit and a failure line that the real run does not have
expect_failure() {
  local name=$1 pattern=$2 added
  added=$(grep -- '^FAIL' "$OUT/$name.log" | grep -v -x -F -f <(grep -- '^FAIL' "$OUT/real.log") | grep -- "$pattern")
  if [ "$(cat "$OUT/$name.status")" != 0 ] && [ -n "$added" ]; then
    echo "$added" | sed "s/^/PASS  $name: /" | cut -c1-200
  else
    echo "FAIL  $name: exit status $(cat "$OUT/$name.status"), no new failure matching '$pattern'"
    misses=$((misses + 1))
  fi
}

# Move a pin's shapes by dx and dy, or onto an edge
cat > "$OUT/move_pin.tcl" <<'EOF'
proc move_pin {bterm dx dy} {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $moved $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
    }
    $moved setPlacementStatus PLACED
  }
}
proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
EOF

# Check the real database
run_check real "$TOP_DB"
grep -E '^(PASS|FAIL|FLOORPLAN)' "$OUT/real.log" | sed 's/^/      real: /' | cut -c1-200

# Turn every slice to R0
edit_db slices_r0 '
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient R0
  $inst setPlacementStatus $status
}'
run_check slices_r0 "$OUT/slices_r0.odb"
expect_failure slices_r0 'slice u_slice[23]: R0, planned MY'

# Mirror the east bank column back to R0
edit_db bank_r0 '
foreach inst [$block getInsts] {
  if {[string match {*g_bank?\[2?\]*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
  }
}'
run_check bank_r0 "$OUT/bank_r0.odb"
expect_failure bank_r0 'memory .*g_bank.*2.*: R0, planned MY'

# Move the L2 pins 50 um west, off the column but within the middle half
edit_db north_off_column '
foreach bterm [$block getBTerms] {
  if {[string match l2?_* [$bterm getName]]} { move_pin $bterm [expr {-50 * $dbu}] 0 }
}'
run_check north_off_column "$OUT/north_off_column.odb"
expect_failure north_off_column 'pins L2 north'

# Move the L2 pins 120 um west, out of the middle half
edit_db north_out_of_half '
foreach bterm [$block getBTerms] {
  if {[string match l2?_* [$bterm getName]]} { move_pin $bterm [expr {-120 * $dbu}] 0 }
}'
run_check north_out_of_half "$OUT/north_out_of_half.odb"
expect_failure north_out_of_half 'pins L2 north'

# Move one fabric pin to x 140 um, still on the south edge over the column
edit_db south_off_center '
set bterm [$block findBTerm fab_valid]
move_pin $bterm [expr {140 * $dbu - [pin_x $bterm]}] 0'
run_check south_off_center "$OUT/south_off_center.odb"
expect_failure south_off_center 'pins south group'

# Move one metadata pin to the east edge
edit_db south_to_east '
set bterm [$block findBTerm md_req_valid]
set die [$block getDieArea]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
move_pin $bterm [expr {[$die xMax] - [$box xMax]}] [expr {80 * $dbu - [$box yMin]}]'
run_check south_to_east "$OUT/south_to_east.odb"
expect_failure south_to_east 'pins metadata south'

# Break one of the top own scan chains
edit_db chain_cut '
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [string match u_collector* [$inst getName]]} {
    $si disconnect
    break
  }
}'
run_check chain_cut "$OUT/chain_cut.odb"
expect_failure chain_cut 'scan chain'

# Route the top to M8, and from M1
edit_settings max_layer_m8 '^set max_routing_layer M7$' 'set max_routing_layer M8'
run_check max_layer_m8 "$TOP_DB" "$OUT/max_layer_m8.tcl"
expect_failure max_layer_m8 'settings: signals route up to M8, limit M7'
edit_settings min_layer_m1 '^set min_routing_layer M2$' 'set min_routing_layer M1'
run_check min_layer_m1 "$TOP_DB" "$OUT/min_layer_m1.tcl"
expect_failure min_layer_m1 'settings: signals route from M1'

# Plan 30 core chains instead of 31
edit_settings core_chains_30 '^set core_scan_chains {40 31}$' 'set core_scan_chains {40 30}'
run_check core_chains_30 "$TOP_DB" "$OUT/core_chains_30.tcl"
expect_failure core_chains_30 'settings: core_clk chains'

# Mirror the west slices in the settings
edit_settings west_mirrored '^set slice_orientations {R0 R0 MY MY}$' 'set slice_orientations {MY MY MY MY}'
run_check west_mirrored "$TOP_DB" "$OUT/west_mirrored.tcl"
expect_failure west_mirrored 'settings: slices'

# Drop a setting
edit_settings no_pin_layers '^set pin_layers {M5 M7}$' ''
run_check no_pin_layers "$TOP_DB" "$OUT/no_pin_layers.tcl"
expect_failure no_pin_layers 'settings: pin_layers not set'

echo "real run: $(grep '^FLOORPLAN CHECK' "$OUT/real.log")"
if [ "$misses" -ne 0 ]; then
  echo "FLOORPLAN TEST FAIL: $misses cases not caught"
  exit 1
fi
echo "FLOORPLAN TEST PASS: every case caught"
