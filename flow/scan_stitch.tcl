# Chains by location: the scan flops are split west to east into equal chains, and each
# chain runs a serpentine of row bands from the north edge, where scan_in enters, to the
# south edge, where scan_out leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {round($scan_band * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan stitch: only $count scan flops"
}
set flops [lsort -integer -index 1 $flops]

proc chain_pin {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "scan stitch: [$inst getName] has none of $names"
}

# Output pin's net, made if the flop's output was unused.
proc output_net {inst} {
  set iterm [chain_pin $inst {Q}]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]]
    $iterm connect $net
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]

  # serpentine order
  set members {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {([$core yMax] - $y) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend members [list $inst $row $key]
  }
  set members [lsort -integer -index 2 $members]
  set order {}
  foreach member [lsort -integer -index 1 $members] {
    lappend order [lindex $member 0]
  }

  # A chain must not end on a synchroniser's first stage, which would make scan_out a crossing.
  set tail [lindex $order end]
  if {[string match $sync_first_stage [$tail getName]]} {
    set order [lreplace $order end-1 end $tail [lindex $order end-1]]
  }

  set scan_in [$block findNet "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "scan stitch: no net on scan_in\[$chain\]"
  }
  set previous $scan_in
  foreach inst $order {
    [chain_pin $inst {SCD}] connect $previous
    set previous [output_net $inst]
  }

  # Port net: the tie that held it low goes, and a buffer from the last flop drives it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan stitch: no port scan_out\[$chain\]"
  }
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED

  lappend lengths [llength $order]
}
puts "scan stitch: $scan_chains chains, lengths $lengths"
