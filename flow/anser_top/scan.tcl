# Top scan chains

# Collect the scan flops that a clock port reaches through buffers,
# inverters and clock gates
proc clock_port_flops {port} {
  set block [ord::get_db_block]
  set flops [dict create]
  set nets [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set flops [$inst getName] $inst
      } elseif {[regexp {^(BUF|INV|ICG|HB)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# Stitch the given flops into chains by location, from scan_in[first] on.
# Flops are ordered in horizontal bands, alternating direction from band to
# band. The chains invert, because the scan flops have only QN.
proc stitch_chains {flops first chains limit band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ordered {}
  dict for {name inst} $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
  set count [llength $ordered]
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $limit} {
    error "$count scan flops need chains of $length, over the limit of $limit"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first + $chain}]
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set scan_in [$block findBTerm "$::scan_in_port\[$port\]"]
    set scan_out [$block findBTerm "$::scan_out_port\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$::scan_in_port\[$port\]"]
      $scan_in connect $net
    }
    foreach member $members {
      set inst [lindex $member 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # Move the scan output off its constant, and drop the tie if nothing else uses it
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] == 1} {
      set tie [[lindex [$constant getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $constant
    }
    puts "chain $port: [llength $members] flops"
  }
}
