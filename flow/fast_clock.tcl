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
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PORT FLOP CLOCKS
# The flops held beside the east pins are the only free-running sinks there, so the tree builder hangs
# each on a leaf buffer in the logic region, 1.4 mm away, and its clock pin saw 279 ps of slew at tt.
# A leaf that drives only such a flop moves beside it, with a strong driver on the long wire in front.
set port_flops {irq}
set report [open $out/clock.rpt w]
set moved {}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

foreach name $port_flops {
  set flop [driving_flop [[$block findBTerm $name] getNet]]
  if {$flop eq ""} {
    error "port $name is not driven by a flop behind buffers"
  }
  set clock_net [[$flop findITerm CLK] getNet]
  set leaf [[$clock_net getFirstOutput] getInst]
  set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] != 1} {
    error "the clock leaf of $name drives [llength $sinks] pins; only a leaf of its own is moved"
  }
  lassign [$flop getLocation] x y
  lassign [$leaf getLocation] leaf_x leaf_y
  lassign [nearest_free_site $x $y [[$leaf getMaster] getWidth]] distance site_x site_y orient
  $leaf setOrient $orient
  $leaf setLocation $site_x $site_y
  $leaf setPlacementStatus FIRM

  set feed [[$leaf findITerm A] getNet]
  set upstream [[$feed getFirstOutput] getInst]
  set master [[$upstream getMaster] getName]
  if {[regexp {^(sky130_fd_sc_hd__clkbuf)_[0-9]+$} $master -> family] && $master ne "${family}_16"} {
    replace_cell [get_cells [$upstream getName]] ${family}_16
    lappend moved $upstream
  }
  puts $report [format "%s: leaf %s moved %.0f um to %s, fed by %s (%s -> %s)" $name [$leaf getName] \
    [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / 1000.0}] [$flop getName] [$upstream getName] $master \
    [[$upstream getMaster] getName]]
}

# PORT FLOP RESETS
# The reset tree's leaf beside each port flop hangs on a level-two net that crosses the die from the
# logic region. That net read 1.37 ns of slew at ss and came 0.033 of the supply over its noise margin
# held low. Repeaters split the wire into pieces of at most reset_reach.
set reset_reach 450.0
set repeaters 0
foreach name $port_flops {
  set flop [driving_flop [[$block findBTerm $name] getNet]]
  set reset_pin [$flop findITerm RESET_B]
  if {$reset_pin eq "NULL"} {
    continue
  }
  set leaf [[[$reset_pin getNet] getFirstOutput] getInst]
  set feed [[$leaf findITerm A] getNet]
  set driver [[$feed getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  lassign [$leaf getLocation] leaf_x leaf_y
  set distance [expr {abs($leaf_x - $driver_x) + abs($leaf_y - $driver_y)}]
  set pieces [expr {int(ceil($distance / ($reset_reach * 1000)))}]
  set load $leaf
  for {set piece [expr {$pieces - 1}]} {$piece > 0} {incr piece -1} {
    set x [expr {$driver_x + ($leaf_x - $driver_x) * $piece / $pieces}]
    set y [expr {$driver_y + ($leaf_y - $driver_y) * $piece / $pieces}]
    set buffer_name reset_repeater_${name}_$piece
    # the tree's buffers are held against repair, and let go only for the insertion
    set net [[$load findITerm A] getNet]
    set held [list [$load isDoNotTouch] [$net isDoNotTouch]]
    $load setDoNotTouch 0
    $net setDoNotTouch 0
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins [$load getName]/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer_name -net_name ${buffer_name}_net
    $load setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
    set buffer [[[[$load findITerm A] getNet] getFirstOutput] getInst]
    [[$load findITerm A] getNet] setDoNotTouch [lindex $held 1]
    $buffer setDoNotTouch 1
    lappend moved $buffer
    set load $buffer
    incr repeaters
  }
  puts $report [format "%s: reset leaf %s %.0f um from %s, %d repeaters" $name [$leaf getName] \
    [expr {$distance / 1000.0}] [$driver getName] [expr {$pieces - 1}]]
}

# SRAM CLOCKS
# Twice the spacing keeps the coupling onto the SRAM clock nets within their noise margin, as release
# 1.3's metal patch did for bank 0, where an SRAM clock net held high came 0.071 of the supply over.
create_ndr -name noise_spacing -spacing *2
set spaced 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      assign_ndr -ndr noise_spacing -net [$net getName]
      incr spaced
    }
  }
}
puts $report "SRAM clock nets with twice the spacing: $spaced"

# EARLY LEAVES ON GLOBAL ROUTES
# The tree stage trims early leaves by the placement estimate. Once routed, four leaves near the root
# still came 0.6 ns ahead of the median, and clk's skew was 0.82 ns against the 0.5 ns target. Up to
# four rounds of the same trim on global routes follow, each round's buffers routed before the next.
set_global_routing_layer_adjustment met1-met2 0.2
set_global_routing_layer_adjustment met3-met4 0.05
global_route -allow_congestion
for {set round 0} {$round < 4} {incr round} {
  global_route -start_incremental
  trim_early_leaves 0.2 global_routing
  global_route -end_incremental -allow_congestion
}

# LEGALISATION
# The moved leaves sit on free sites already, and only new cells and the resized drivers move. The
# legaliser takes a placed cell back towards where global placement left it, so the leaves stay held.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]] && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences_in_place
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $out/placement.rpt

# TIMING
estimate_parasitics -placement
foreach name $port_flops {
  set flop [driving_flop [[$block findBTerm $name] getNet]]
  set pin [get_pins [$flop getName]/CLK]
  puts $report [format "%s: clock pin slew %.3f ns at ss, arrival %.3f ns" $name \
    [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
}
close $report
puts [exec cat $out/clock.rpt]
set timing [open $out/timing.rpt w]
puts $timing "setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $timing "setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $timing "hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
close $timing

# CHECKPOINT
write_db $out/mos.odb
write_def $out/mos.def
