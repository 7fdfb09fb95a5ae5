source flow/settings.tcl
source flow/procs.tcl
source flow/fast_procs.tcl

# Both resets assert through the flops' clear and preset arcs, which the timer leaves out unless asked, so
# repair would never see a late reset edge to a port or a register.
set sta_preset_clear_arcs_enabled 1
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
# The reset leaf beside each port flop hung on a level-two net from the logic region, and with repeaters
# on that net the register-port reset's assertion reached irq 1.69 ns late for the east budget at ss once
# the clear arcs were timed. The flop's clear pin is fed from the tree's root net instead, by buf_16
# repeaters at most reset_reach apart, and the leaf goes.
set reset_reach 1300.0
set repeaters 0

# The net that drives a tree net from above, or the net itself at the top of the tree.
proc reset_net_above {net} {
  set driver [[$net getFirstOutput] getInst]
  if {![string match reset_tree_* [$driver getName]]} {
    return $net
  }
  return [[$driver findITerm A] getNet]
}

proc reset_root_net {net} {
  while {[set above [reset_net_above $net]] ne $net} {
    set net $above
  }
  return $net
}

# Moves a clear or preset pin to another net; the tree's nets are held against repair.
proc reset_reconnect {iterm net} {
  set old [$iterm getNet]
  set held [list [$old isDoNotTouch] [$net isDoNotTouch]]
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $old setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
}

foreach name $port_flops {
  set flop [driving_flop [[$block findBTerm $name] getNet]]
  set reset_pin [$flop findITerm RESET_B]
  if {$reset_pin eq "NULL"} {
    continue
  }
  set leaf_net [$reset_pin getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  set root_net [reset_root_net $leaf_net]
  reset_reconnect $reset_pin $root_net
  set leaf_loads [lmap iterm [$leaf_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $leaf_loads] == 0 && [string match reset_tree_* [$leaf getName]]} {
    set removed [$leaf getName]
    set feed_net [[$leaf findITerm A] getNet]
    set feed_held [$feed_net isDoNotTouch]
    foreach held [list $leaf $leaf_net $feed_net] {
      $held setDoNotTouch 0
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    $feed_net setDoNotTouch $feed_held
  } else {
    set removed none
  }

  set root [[$root_net getFirstOutput] getInst]
  set root_name [$root getName]
  set root_net_name [$root_net getName]
  lassign [$root getLocation] root_x root_y
  lassign [$flop getLocation] flop_x flop_y
  set distance [expr {abs($flop_x - $root_x) + abs($flop_y - $root_y)}]
  set pieces [expr {int(ceil($distance / ($reset_reach * 1000)))}]
  set load_pin $reset_pin
  for {set piece [expr {$pieces - 1}]} {$piece > 0} {incr piece -1} {
    set x [expr {$root_x + ($flop_x - $root_x) * $piece / $pieces}]
    set y [expr {$root_y + ($flop_y - $root_y) * $piece / $pieces}]
    set buffer_name reset_repeater_${name}_$piece
    set net [$load_pin getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 \
      -load_pins [get_pins [[$load_pin getInst] getName]/[[$load_pin getMTerm] getName]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer_name -net_name ${buffer_name}_net
    $net setDoNotTouch $held
    set buffer [[[$load_pin getNet] getFirstOutput] getInst]
    [[$buffer findITerm X] getNet] setDoNotTouch 1
    $buffer setDoNotTouch 1
    lappend moved $buffer
    set load_pin [$buffer findITerm A]
    incr repeaters
  }
  puts $report [format "%s: clear pin on the root net %s, %.0f um from %s, %d repeaters, leaf removed: %s" $name \
    $root_net_name [expr {$distance / 1000.0}] $root_name [expr {$pieces - 1}] $removed]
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

# LATE CLEAR ARCS
# The core reset's assertion reaches the rotation unit's step registers 2.4 ns after its synchroniser,
# and their clear arcs into the rotation datapath missed by up to 0.8 ns on routed parasitics. A flop
# whose clear or preset arc starts a path with less than clear_arc_margin of slack on global routes takes
# that pin from the net two levels up its tree.
set clear_arc_margin 0.6
set clear_arc_levels 2
estimate_parasitics -global_routing
set lifted [dict create]
foreach end [find_timing_paths -path_delay max -slack_max $clear_arc_margin -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [$end points] {
    set pin [$point pin]
    if {![regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
      continue
    }
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set iterm [[$block findInst $inst_name] findITerm [get_property $pin lib_pin_name]]
    if {[string match reset_tree_* [[$iterm getNet] getName]] && ![dict exists $lifted $inst_name]} {
      dict set lifted $inst_name $iterm
    }
  }
}
global_route -start_incremental
dict for {inst_name iterm} $lifted {
  set net [$iterm getNet]
  for {set level 0} {$level < $clear_arc_levels} {incr level} {
    set net [reset_net_above $net]
  }
  set from [[$iterm getNet] getName]
  reset_reconnect $iterm $net
  puts $report "clear pin of $inst_name moved from $from to [$net getName]"
}
global_route -end_incremental -allow_congestion
puts $report "clear pins moved up the reset trees: [dict size $lifted]"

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
