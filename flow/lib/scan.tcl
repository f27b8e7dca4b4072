# Scan chain stitching

# Stitch every scan flop into chains, branch by branch of the clock tree and
# by location within a branch. A chain that crossed from a gated branch to the
# free one at every step would see the skew between them on each shift path,
# and hold repair would pay for it in buffers. Branches are taken from south
# to north by their mean height. Within a branch the flops are ordered in
# horizontal bands, alternating direction from band to band. The order is cut
# into equal chains from scan_in[i] to scan_out[i]. The chains invert,
# because the scan flops have only QN.
proc stitch_scan_chains {chains limit in_port out_port band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Collect the scan flops by clock net, with their band and position
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] [list $band $along $y $inst]
  }

  # Order the branches by mean height, and the flops within each
  set order {}
  dict for {clock members} $branches {
    set total 0
    foreach member $members {
      incr total [lindex $member 2]
    }
    lappend order [list [expr {$total / [llength $members]}] $clock]
  }
  set flops {}
  foreach entry [lsort -integer -index 0 $order] {
    set clock [lindex $entry 1]
    set members [dict get $branches $clock]
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    puts "branch $clock: [llength $members] flops"
    lappend flops {*}$members
  }
  set count [llength $flops]
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $limit} {
    error "$count scan flops need chains of $length, over the limit of $limit"
  }

  # Connect each chain
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set scan_in [$block findBTerm "$in_port\[$chain\]"]
    set scan_out [$block findBTerm "$out_port\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_port\[$chain\]"]
      $scan_in connect $net
    }
    foreach member $members {
      set inst [lindex $member 3]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_idle_driver $tie
    puts "chain $chain: [llength $members] flops from $in_port\[$chain\] to $out_port\[$chain\]"
  }
}

# Remove a net that no longer has a load, with the buffer or tie cell that
# drives it, and so on back along the tie-off of the scan outputs
proc remove_idle_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver ne "" && ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} return
  set upstream NULL
  if {$driver ne ""} {
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set upstream [$input getNet]
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  remove_idle_driver $upstream
}
