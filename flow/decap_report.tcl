# DECAP BY REGION
# The logic region lies between the macro columns of the west and the middle, less the channels, whose
# fences hold the banks' pipelines. A decap cell counts as near the tree's upper levels when it lies within
# decap_tree_reach of one of the tree's first three levels of buffers, and it then counts there alone.
set decap_tree_reach 20.0
set decap_tree_levels 3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set macro_xs [lsort -unique -integer [lmap box $macro_boxes {$box xMin}]]
if {[llength $macro_xs] < 2} {
  error "decap report: expected macro columns, found [llength $macro_xs]"
}
foreach box $macro_boxes {
  if {[$box xMin] == [lindex $macro_xs 0]} {
    set region_lx [$box xMax]
  }
}
set region_ux [lindex $macro_xs 1]

set channel_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend channel_boxes $box
  }
}

# Clock buffers of the upper levels
proc driven_buffers {net levels} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    lappend cells $inst
    if {$levels > 1} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend cells {*}[driven_buffers [$pin getNet] [expr {$levels - 1}]]
        }
      }
    }
  }
  return $cells
}
set upper [driven_buffers [$block findNet clk] $decap_tree_levels]
if {[llength $upper] == 0} {
  error "decap report: no clock buffer found on clk"
}
set reach [expr {round($decap_tree_reach * $dbu)}]
set tree_points [lmap inst $upper {
  lassign [$inst getLocation] x y
  list $x $y
}]

proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

foreach name {tree logic channels other} {
  set decap_area($name) 0.0
  set decap_count($name) 0
}
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sky130_fd_sc_hd__fill_* [$master getName]]} {
    set fill_area [expr {$fill_area + $cell_area}]
    continue
  }
  if {![string match sky130_fd_sc_hd__decap_* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set where other
  foreach point $tree_points {
    lassign $point tree_x tree_y
    if {abs($x - $tree_x) <= $reach && abs($y - $tree_y) <= $reach} {
      set where tree
      break
    }
  }
  if {$where eq "other"} {
    foreach box $channel_boxes {
      if {[inside $box $x $y]} {
        set where channels
        break
      }
    }
  }
  if {$where eq "other" && $x >= $region_lx && $x < $region_ux} {
    set where logic
  }
  set decap_area($where) [expr {$decap_area($where) + $cell_area}]
  incr decap_count($where)
}

set total [expr {$decap_area(tree) + $decap_area(logic) + $decap_area(channels) + $decap_area(other)}]
if {$total == 0} {
  error "decap report: no decap cell placed"
}
set report [open $out/decap.rpt w]
puts $report [format "%-10s %8s %12s" region cells area_um2]
foreach name {logic channels tree other} {
  puts $report [format "%-10s %8d %12.0f" $name $decap_count($name) $decap_area($name)]
}
puts $report [format "%-10s %8d %12.0f" decap [expr {$decap_count(tree) + $decap_count(logic) + $decap_count(channels) + $decap_count(other)}] $total]
puts $report [format "%-10s %8s %12.0f" fill - $fill_area]
puts $report "upper clock levels: [llength $upper] buffers in $decap_tree_levels levels, reach $decap_tree_reach um"
close $report
