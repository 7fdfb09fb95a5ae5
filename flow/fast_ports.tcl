source flow/settings.tcl
source flow/procs.tcl
source flow/fast_procs.tcl
set out $::env(STAGE_DIR)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT FLOPS
# At 11.111 ns the east pins keep 4.1 ns inside the block, less than the wire from the register block
# to the east edge takes. The flop that drives each of these outputs is placed at the free site nearest
# its pin and held there, and its own input gets the whole cycle to cross the die.
set port_flops {irq}
set report [open $out/ports.rpt w]

foreach name $port_flops {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![[$driver getMaster] isSequential]} {
    error "port $name is not driven by a flop"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$driver getMaster] getWidth]

  set best [nearest_free_site $pin_x $pin_y $width]
  lassign $best distance x y orient
  $driver setOrient $orient
  $driver setLocation $x $y
  $driver setPlacementStatus FIRM
  puts $report [format "%s: %s at %.2f %.2f, %.1f um from its pin" $name [$driver getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
}
close $report
puts [exec cat $out/ports.rpt]

# CHECKPOINT
write_db $out/mos.odb
write_def $out/mos.def
