source flow/settings.tcl
source flow/procs.tcl

# Both resets assert through the flops' clear and preset arcs, which the timer leaves out unless asked, so
# repair would never see a late reset edge to a port or a register.
set sta_preset_clear_arcs_enabled 1
set out $::env(STAGE_DIR)

# DESIGN
read_design_ss_ff
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair may buffer and size, never rebuild logic or drop the port buffers: the scan-inserted netlist
# is frozen. The settings are stored in the database, so the routing stage keeps them.
set_opt_config -keep_logic 1 -keep_port_buffers 1 -copy_registers off

# The east neighbour takes 5% of the length, in whole sites.
set site_width 0.46
set east_cut [expr {round(0.05 * [lindex $die_box 2] / $site_width) * $site_width}]

# STRIP THE ROUTED LAYOUT
# Everything is routed again, so decap, fill and every signal wire go. The signed-off cells stay, but for
# the clock tree's buffers below.
remove_fillers
set decaps 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr decaps
  }
}
puts "$decaps decap cells removed"
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts "wires removed from $wired nets"

# OLD CLOCK TREE
# The base's tree was balanced for the base's placement, which the reduced outline does not keep. Its
# buffers are removed and the tree is built again once the cells have their new places. The walk goes
# from the clock port through buffers and clock gates, so no data-path buffer is taken.
proc clock_network {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__buf_* $master]} {
      lappend cells $inst
    } elseif {!([string match sky130_fd_sc_hd__sdlclkp_* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend cells {*}[clock_network [$pin getNet]]
      }
    }
  }
  return $cells
}

# ANTENNA LOADS ON THE CLOCK NETWORK
# The routing stage's antenna repair can hang a buffer with an open output on a clock net as a load.
# Every wire is routed again, and its antenna repair with it, so these loads go before the tree.
set antenna_loads {}
foreach inst [clock_network [$block findNet clk]] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    lappend antenna_loads $inst
  }
}
foreach inst $antenna_loads {
  puts "antenna load [$inst getName] removed from the clock network"
  odb::dbInst_destroy $inst
}

# remove_buffers with no instance strips every buffer of the design, so an empty or unexpected list stops here.
set tree_buffers [lmap inst [clock_network [$block findNet clk]] {$inst getName}]
if {[llength $tree_buffers] == 0} {
  error "no clock tree buffer found behind clk"
}
foreach name $tree_buffers {
  if {![regexp {^(clkbuf_|sram_clock_|clock_trim_)} $name]} {
    error "$name lies on the clock network but was not put there by the tree stage"
  }
}
set cells_before [llength [$block getInsts]]
remove_buffers [get_cells $tree_buffers]
set removed [expr {$cells_before - [llength [$block getInsts]]}]
set left [llength [clock_network [$block findNet clk]]]
if {$removed != [llength $tree_buffers] || $left > 0} {
  error "clock tree removal took $removed cells for [llength $tree_buffers] tree buffers and left $left"
}
puts "$removed clock tree buffers removed"

# The outline script grows its fences again from the netlist, which would now take in the base's
# repair buffers too and drag them into the channels. Each fence gets back the base's members.
set base_group [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set base_group [$inst getName] [$group getName]
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
puts "$taps taps removed"
pdngen -ripup
pdngen -reset

# BASE COLUMNS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    $inst setPlacementStatus PLACED
  }
}
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set columns [lsort -unique -real [lmap inst $srams {expr {[[$inst getBBox] xMin] / double($dbu)}}]]
lassign $columns base_a base_b base_c
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# MOVE THE CELLS
# Channels B and C and the gap between them go west with their banks. The logic region between
# columns A and B loses the cut, so its cells close up towards column A in proportion to their
# distance from it, which keeps the placement's order as the start of global placement. Cells that
# drive or load a port stay at their x beside the pin, since the pins keep their places.
set region_lx [expr {$base_a + $sram_width + $macro_halo}]
set region_ux [expr {$base_b - $macro_halo}]
set scale [expr {($region_ux - $east_cut - $region_lx) / ($region_ux - $region_lx)}]
set shifted 0
set closed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [expr {[$master getWidth] / double($dbu)}]
  set left [expr {$x / double($dbu)}]
  if {$left >= $region_ux} {
    $inst setLocation [expr {$x - [um $east_cut]}] $y
    incr shifted
    continue
  }
  if {$left + $width <= $region_lx} {
    continue
  }
  set at_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] > 0} {
      set at_port 1
      break
    }
  }
  set centre [expr {$region_lx + ($left + $width / 2 - $region_lx) * $scale}]
  if {$at_port} {
    set centre [expr {min($left + $width / 2, $region_ux - $east_cut - $width)}]
  }
  set sites [expr {round(($centre - $width / 2 - $core_lx) / $site_width)}]
  $inst setLocation [um [expr {$core_lx + $sites * $site_width}]] $y
  incr closed
}
puts [format "cut %.2f um: %d cells shifted west, %d closed up by %.3f" $east_cut $shifted $closed $scale]

# SPARE ISLANDS
# The spare islands are the only FIXED cells here, and each moves whole, so that its cells keep their
# rows and do not overlap. An island in the logic region goes west by the close-up of its centre,
# rounded to whole tap pitches, which keeps it clear of the taps that the outline script puts back.
# The islands are PLACED while the outline is rebuilt, because a row that holds a FIXED cell is not cut
# at the macros, and its rail then runs over the bank. They are FIXED again before global placement.
set tap_pitch [expr {2 * floor($tap_distance / $site_width) * $site_width}]
set islands [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    if {![string match spare_* [$inst getName]]} {
      error "[$inst getName] is FIXED but is not a spare cell"
    }
    dict lappend islands [lindex [split [$inst getName] _] 1] $inst
  }
}
set spare_cells {}
foreach island [lsort [dict keys $islands]] {
  set edges {}
  foreach inst [dict get $islands $island] {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
  set centre [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2.0 / $dbu}]
  if {$centre >= $region_ux} {
    set move [expr {-$east_cut}]
  } elseif {$centre <= $region_lx} {
    set move 0
  } else {
    set move [expr {round(($centre - $region_lx) * ($scale - 1) / $tap_pitch) * $tap_pitch}]
  }
  foreach inst [dict get $islands $island] {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [um $move]}] $y
    lappend spare_cells $inst
  }
  puts [format "spare island %s: centre x %.1f, moved %.1f um" $island $centre $move]
}

# REDUCED OUTLINE
lassign $die_box die_lx die_ly die_ux die_uy
set die_box [list $die_lx $die_ly [expr {$die_ux - $east_cut}] $die_uy]
source flow/outline.tcl
source flow/grid.tcl

foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    set name [$inst getName]
    if {![dict exists $base_group $name] || [dict get $base_group $name] ne [$group getName]} {
      $group removeInst $inst
    }
  }
}
dict for {name group_name} $base_group {
  set inst [$block findInst $name]
  if {[$inst getGroup] eq "NULL"} {
    [$block findGroup $group_name] addInst $inst
  }
}

# SPARE ISLANDS FIXED AGAIN
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}

# GLOBAL PLACEMENT
# Closed up in proportion, the base's densest spots (the working array, and the cells at the mouth of
# channel B) became denser still and overflowed at global routing. Placement goes on from the closed-up
# places, with the routing stage's layer reserve so that it sees the same room for wires, and every cell
# stays in its fence. The netlist is left alone here: repair follows the tree.
set_global_routing_layer_adjustment met1-met2 0.2
set_global_routing_layer_adjustment met3-met4 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set ::clock_tree_built 0
read_sdc $::env(SDC)
set closed_at [dict create]
foreach inst [$block getInsts] {
  dict set closed_at [$inst getName] [$inst getLocation]
}
global_placement -incremental -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

proc moves_since {start} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      continue
    }
    lassign [dict get $start [$inst getName]] x1 y1
    lassign [$inst getLocation] x2 y2
    set distance [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
    if {$distance > 0} {
      lappend moves [list $distance [$inst getName] [[$inst getMaster] getName] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    }
  }
  return [lsort -real -decreasing -index 0 $moves]
}
set placed_moves [moves_since $closed_at]
set placed_total [tcl::mathop::+ 0 {*}[lmap move $placed_moves {lindex $move 0}]]

# Placement leaves some free cells outside the logic region and its channel mouths: over a bank (the
# SRAMs' tie cells and part of the register block, pulled towards pins beyond the bank), in the gap and
# in channel C (repair buffers on the nets to banks 4 and 5). The legaliser keeps every cell that is not
# a member out of a fence, and took such cells up to 1 mm, into the mouth of channel B. A cell placed
# over a bank goes back to its closed-up place. Any other joins the nearest fence, at the nearest point
# inside it, since a column has rows only in its channel.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [um $macro_halo]
    lappend bank_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set logic_lx [um [expr {$column_x(A) + $sram_width - $mouth_depth}]]
set logic_ux [um [expr {$column_x(B) + $mouth_depth}]]
set restored 0
set joined 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $logic_lx && $x < $logic_ux} {
    continue
  }
  set over_bank 0
  foreach box $bank_boxes {
    lassign $box box_lx box_ly box_ux box_uy
    if {$x + [$master getWidth] > $box_lx && $x < $box_ux && $y + [$master getHeight] > $box_ly && $y < $box_uy} {
      set over_bank 1
      break
    }
  }
  if {$over_bank} {
    $inst setLocation {*}[dict get $closed_at [$inst getName]]
    incr restored
    continue
  }
  set nearest {}
  foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $group
      set nearest_box $box
      set nearest_distance $distance
    }
  }
  $nearest addInst $inst
  set x [expr {min(max($x, [$nearest_box xMin]), [$nearest_box xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$nearest_box yMin]), [$nearest_box yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr joined
}
puts "cells placed outside the logic region: $restored over a bank back at their closed-up places, $joined join the nearest fence"

# LEGALISATION
set placed_at [dict create]
foreach inst [$block getInsts] {
  dict set placed_at [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement -verbose -report_file_name $out/placement_moved.rpt

# Largest moves of the legaliser, for the record
set moves [moves_since $placed_at]
set report [open $out/moves.rpt w]
puts $report [format "%d cells moved by global placement, %.1f um on average, %.1f um at most" \
  [llength $placed_moves] [expr {$placed_total / max(1, [llength $placed_moves])}] [lindex $placed_moves 0 0]]
foreach move [lrange $placed_moves 0 9] {
  puts $report [format "%8.1f um  %s (%s) from %.1f %.1f to %.1f %.1f" {*}$move]
}
puts $report "[llength $moves] cells moved by legalisation"
foreach move [lrange $moves 0 19] {
  puts $report [format "%8.1f um  %s (%s) from %.1f %.1f to %.1f %.1f" {*}$move]
}
close $report

# A cell dragged further than this by the legaliser has been caught by a fence or a keep-out it did
# not belong to.
set move_limit 40
if {[llength $moves] > 0 && [lindex $moves 0 0] > $move_limit} {
  error "legalisation moved [lindex $moves 0 1] by [lindex $moves 0 0] um, over $move_limit um, see $out/moves.rpt"
}

# RESET TREES
# Rebuilt for the new places before the clock tree; the script says how.
source flow/east_reset_tree.tcl

# CLOCK TREE
source flow/east_cts.tcl

# PORT BUFFERS
# Placement pulled the port buffers of the west and east pins up to 690 um into their channels, and the
# wire in front of them made the timing model's hold up to 45 ps optimistic. A port buffer, the one cell
# on its port's net, goes back to its closed-up place beside the pin. This follows the tree, which was
# balanced on the placement as it stands: moved before it, the tree came out with 0.58 ns of skew.
set at_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]] && [dict exists $closed_at [$inst getName]]} {
    $inst setLocation {*}[dict get $closed_at [$inst getName]]
    incr at_pins
  }
}
puts "$at_pins port buffers back beside their pins"

# PORT BUDGETS
# Port delays count from the mean arrival of the new tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# EARLY LEAVES
# As in the base's tree stage. The rebuilt tree had 0.70 ns of skew on clk once routed without it.
trim_early_leaves 0.20

# LATE BRANCHES
# As in the base's tree stage, with a narrower window. With the reset trees in, banks 0 and 1 came
# 0.16 to 0.19 ns behind the median leaf here and 0.15 ns once routed, banks 4 and 5 0.33 ns ahead,
# and clk's skew came to 0.501 ns; bank 1's branch had a clkbuf_8 with a 0.30 ns edge behind its gate.
speed_late_branches 0.15 0.2

# REPAIR
# Buffering and sizing only: the scan-inserted netlist is frozen.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# As at the routing stage, the scan enable's tree is repaired with its case lifted, so that its slew is
# seen: with the port buffers back at the pins, its nets into channel C reached 1.60 ns once routed.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The scan enable and test mode buffers just built are held through timing repair (case_port_network).
lassign [case_port_network] case_cells case_nets
set_dont_touch [get_cells $case_cells]
set_dont_touch [get_nets $case_nets]
repair_timing -setup -hold -hold_margin 0.1
unset_dont_touch [get_cells $case_cells]
unset_dont_touch [get_nets $case_nets]
puts "[llength $case_cells] scan enable and test mode buffers held through timing repair"
join_fences_in_place
global_connect
detailed_placement
check_placement -verbose -report_file_name $out/placement.rpt

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins left unconnected"
}

# TIMING
estimate_parasitics -placement
set timing [open $out/timing.rpt w]
puts $timing "setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $timing "setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $timing "hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
close $timing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $out/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $out/timing.rpt
report_design_area

# CHECKPOINT
write_db $out/mos.odb
write_def $out/mos.def
