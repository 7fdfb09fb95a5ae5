set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set library sky130_fd_sc_hd__
set tie_master ${library}conb_1

# ISLANDS
# A gate island serves a one-gate fix. The grid puts one within about 190 um (x plus y) of any point of
# the logic region.
set spare_columns 5
set spare_rows 3                       ;# on each side of the channel band
set band_margin 10                     ;# um clear of the channel band, north and south
set gate_island_width 30
set gate_island {inv_2 2 nand2_2 2 nor2_2 2 a21oi_1 1 o21ai_1 1 a22oi_1 1 xor2_1 1 mux2_1 1 sdfxtp_1 1}

# A register island serves a new register field of four bits and its logic. It takes the grid place
# nearest its unit, whose cells had their median there in the release 1.0 placement, and holds four
# flops of the kind that the unit uses most and one of each other kind.
set register_island_width 46
set register_gates {inv_2 6 nand2_2 6 nor2_2 4 a21oi_1 3 o21ai_1 3 a22oi_1 2 o22ai_1 2 xor2_1 2 xnor2_1 2 mux2_1 4}
set flop_kinds {sdfxtp_1 sdfrtp_1 sedfxtp_1}
# A level with an outline of its own sets its islands in its settings.
if {![info exists register_islands]} {
set register_islands {
  regs    {u_regs.*}                 {808 617}
  score   {u_score.*}                {829 220}
  stream  {u_stream.*}               {1017 131}
  control {u_jacobi.* u_arbiter.*}   {1198 484}
}                                      ;# control: midway between u_jacobi's own cells and u_arbiter
}

# LOGIC REGION
# The logic region lies between columns A and B over the full core height. The channel band, the rows
# between the north and south banks, carries the bank buses and the clock trunk, so no island enters it.
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_ly + $core_uy) / 2}]
set bank_x {}
set channel_ly $core_ly
set channel_uy $core_uy
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend bank_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  if {[$box yMax] / double($dbu) < $core_middle} {
    set channel_ly [expr {max($channel_ly, [$box yMax] / double($dbu))}]
  } else {
    set channel_uy [expr {min($channel_uy, [$box yMin] / double($dbu))}]
  }
}
set bank_x [lsort -real -unique $bank_x]
if {[llength $bank_x] != 6} {
  error "spares: expected three SRAM columns, found edges at $bank_x"
}
set region_lx [expr {[lindex $bank_x 1] + $macro_halo}]
set region_ux [expr {[lindex $bank_x 2] - $macro_halo}]
set band_ly [expr {$channel_ly - $band_margin}]
set band_uy [expr {$channel_uy + $band_margin}]
puts [format "spares: logic region x %.2f to %.2f, channel band y %.2f to %.2f" $region_lx $region_ux $band_ly $band_uy]

# GRID
# The rows nearest the band sit on its edges, and the outer rows half a pitch from the core edges.
set pitch_x [expr {($region_ux - $region_lx) / $spare_columns}]
set pitch_south [expr {($band_ly - $core_ly) / ($spare_rows - 0.5)}]
set pitch_north [expr {($core_uy - $band_uy) / ($spare_rows - 0.5)}]
set islands {}
for {set column 0} {$column < $spare_columns} {incr column} {
  set x [expr {$region_lx + ($column + 0.5) * $pitch_x}]
  for {set row 0} {$row < 2 * $spare_rows} {incr row} {
    if {$row < $spare_rows} {
      set y [expr {$band_ly - ($spare_rows - 1 - $row) * $pitch_south}]
      set side south
    } else {
      set y [expr {$band_uy + ($row - $spare_rows) * $pitch_north}]
      set side north
    }
    dict set islands g$column$row [dict create x $x y $y side $side width $gate_island_width \
      cells $gate_island unit {}]
  }
}

# REGISTER ISLANDS
proc flop_kind {master} {
  if {[regexp {__(s?e?df[a-z]+)_\d+$} $master -> kind]} {
    return $kind
  }
  return {}
}
foreach {unit patterns anchor} $register_islands {
  set counts [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict incr counts [flop_kind [[$inst getMaster] getName]]
        break
      }
    }
  }
  if {[dict size $counts] == 0} {
    error "spares: no instance matches $patterns"
  }
  set most {}
  foreach kind $flop_kinds {
    set name [regsub {_\d+$} $kind {}]
    set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    if {$most eq "" || $count > $most_count} {
      set most $kind
      set most_count $count
    }
  }
  set cells $register_gates
  foreach kind $flop_kinds {
    lappend cells $kind [expr {$kind eq $most ? 4 : 1}]
  }

  lassign $anchor anchor_x anchor_y
  set nearest {}
  dict for {name island} $islands {
    set distance [expr {abs([dict get $island x] - $anchor_x) + abs([dict get $island y] - $anchor_y)}]
    if {[dict get $island unit] eq "" && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  set island [dict get $islands $nearest]
  dict unset islands $nearest
  dict set island cells $cells
  dict set island width $register_island_width
  dict set island unit $unit
  dict set islands $unit $island
  puts [format "spares: %s flops mostly %s, island on grid place %s, %.0f um from the unit's median" \
    $unit $most $nearest $nearest_distance]
}

# FREE SITES
# Rows of the logic region by their y, and the sites already taken there, the taps.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $region_lx * $dbu || [$box xMin] >= $region_ux * $dbu} {
    continue
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Cells fill the island's rows from west to east and from the top row down. A tie cell keeps one free
# site on each side inside the island, as the placement padding asks. Returns each cell's x, y and
# orientation and the number of rows used.
proc pack_island {cells left top width} {
  global rows row_ys row_height taken tie_master
  set right [expr {$left + $width}]
  set row_index -1
  foreach y $row_ys {
    if {$y + $row_height <= $top} {
      incr row_index
    }
  }
  set used [dict create]
  set places {}
  set rows_used 1
  set cursor {}
  foreach master $cells {
    set pad [expr {[$master getName] eq $tie_master ? 1 : 0}]
    while {1} {
      if {$row_index < 0} {
        error "spares: no row left for [$master getName] in the island at x [expr {$left / 1000.0}]"
      }
      set y [lindex $row_ys $row_index]
      set segment {}
      foreach candidate [dict get $rows $y] {
        lassign $candidate segment_lx segment_ux
        if {$segment_lx <= $left && $segment_ux >= $right} {
          set segment $candidate
        }
      }
      if {$segment eq ""} {
        error "spares: no row spans the island at x [expr {$left / 1000.0}], y [expr {$y / 1000.0}]"
      }
      lassign $segment row_lx row_ux site orient
      if {$cursor eq ""} {
        set cursor [expr {$row_lx + $site * int(ceil(double($left - $row_lx) / $site))}]
      }
      set x [expr {$cursor + $pad * $site}]
      set x_end [expr {$x + [$master getWidth] + $pad * $site}]
      if {$x_end > $right} {
        incr row_index -1
        incr rows_used
        set cursor {}
        continue
      }
      set blocker {}
      foreach key [list taken used] {
        set intervals [set $key]
        if {![dict exists $intervals $y]} {
          continue
        }
        foreach interval [dict get $intervals $y] {
          lassign $interval taken_lx taken_ux
          if {$taken_lx < $x_end && $taken_ux > $cursor} {
            set blocker $taken_ux
          }
        }
      }
      if {$blocker ne ""} {
        set cursor [expr {$row_lx + $site * int(ceil(double($blocker - $row_lx) / $site))}]
        continue
      }
      lappend places [list $x $y $orient]
      dict lappend used $y [list $cursor $x_end]
      set cursor $x_end
      break
    }
  }
  return [list $places $rows_used]
}

# PLACEMENT
# An island is packed once at its centre to count its rows and then again centred on them, and is
# moved out of the channel band by whole rows where it would reach into it. It is FIXED, so that global
# placement and the clock tree work round it.
set db [ord::get_db]
set clock_net [$block findNet clk]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no clk or scan_en net"
}
set report [open $out/spares.rpt w]
set totals [dict create]
set flops 0
foreach name [lsort [dict keys $islands]] {
  set island [dict get $islands $name]
  set masters [list [$db findMaster $tie_master]]
  set kinds [list tie]
  foreach {cell count} [dict get $island cells] {
    set master [$db findMaster $library$cell]
    if {$master eq "NULL"} {
      error "spares: no cell $library$cell"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters $master
      lappend kinds [regsub {_\d+$} $cell {}]
    }
  }

  set left [expr {round(([dict get $island x] - [dict get $island width] / 2.0) * $dbu)}]
  set width [expr {round([dict get $island width] * $dbu)}]
  set centre [expr {round([dict get $island y] * $dbu)}]
  lassign [pack_island $masters $left $centre $width] places rows_used
  set top [expr {$centre + $rows_used * $row_height / 2}]
  if {[dict get $island side] eq "south"} {
    set top [expr {min($top, round($band_ly * $dbu))}]
  } else {
    set top [expr {max($top, round($band_uy * $dbu) + $rows_used * $row_height)}]
  }
  lassign [pack_island $masters $left $top $width] places rows_used

  # cells and ties
  set low [odb::dbNet_create $block spare_${name}_low]
  set high [odb::dbNet_create $block spare_${name}_high]
  set numbers [dict create]
  set xs {}
  set ys {}
  foreach master $masters kind $kinds place $places {
    lassign $place x y orient
    set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
    dict set numbers $kind [expr {$number + 1}]
    set inst_name [expr {$kind eq "tie" ? "spare_${name}_tie" : "spare_${name}_${kind}_$number"}]
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
    lappend xs $x [expr {$x + [$master getWidth]}]
    lappend ys $y
    dict incr totals $kind

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      set type [$mterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      # Spare flops are leaves of the free-running clk tree, so that an ECO flop has a balanced clock.
      # They join the scan chains at the stitch, so they are tested and a used one is already scannable.
      switch $pin {
        CLK {$iterm connect $clock_net}
        SCE {$iterm connect $scan_enable}
        SCD {}
        RESET_B - SET_B {$iterm connect $high}
        default {$iterm connect $low}
      }
    }

    # Gates and ties are dont_touch, so that repair leaves them. Flops are not, because the tree
    # builder stops on a dont_touch sink (ODB-0370).
    if {$kind eq "tie"} {
      set tie $inst
    } elseif {[flop_kind [$master getName]] ne ""} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
  }
  [$tie findITerm LO] connect $low
  $low setDoNotTouch 1
  if {[llength [$high getITerms]] == 0} {
    odb::dbNet_destroy $high
  } else {
    [$tie findITerm HI] connect $high
    $high setDoNotTouch 1
  }
  $tie setDoNotTouch 1

  dict set islands $name x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
  dict set islands $name y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] + $row_height) / 2.0 / $dbu}]
  puts $report [format "%-8s %-7s centre %7.1f %6.1f  rows %d  cells %3d  %s" $name \
    [dict get $island unit] [dict get $islands $name x] [dict get $islands $name y] $rows_used \
    [llength $masters] [dict get $island cells]]
}

# REACH
# Farthest point of the logic region from the nearest island, x plus y, on a 5 um grid, outside the
# channel band and across it.
set farthest [dict create outside 0 band 0]
for {set x $region_lx} {$x <= $region_ux} {set x [expr {$x + 5}]} {
  for {set y $core_ly} {$y <= $core_uy} {set y [expr {$y + 5}]} {
    set nearest {}
    dict for {name island} $islands {
      set distance [expr {abs([dict get $island x] - $x) + abs([dict get $island y] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set zone [expr {$y > $band_ly && $y < $band_uy ? "band" : "outside"}]
    dict set farthest $zone [expr {max([dict get $farthest $zone], $nearest)}]
  }
}

set count [tcl::mathop::+ {*}[dict values $totals]]
puts $report [format "%d islands, %d cells, %d of them flops: %s" [dict size $islands] $count $flops $totals]
puts $report [format "farthest point of the logic region from an island: %.0f um outside the channel band, %.0f um in it" \
  [dict get $farthest outside] [dict get $farthest band]]
close $report
puts [format "spares: %d islands, %d cells, %d flops, see %s" [dict size $islands] $count $flops $out/spares.rpt]
