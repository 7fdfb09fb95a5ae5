source flow/settings.tcl
set out $::env(STAGE_DIR)
set near 0.5                         ;# um, edge to edge, the next track on every layer
set reach 1.5                        ;# about three tracks on met1 to met3

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $segments
}

# PARALLEL RUNS
# For each victim, every other net's wire on the same layer within the reach, as the length that runs
# alongside on the next track, the length within the reach and the smallest spacing, and the wire on the
# layer above or below that overlaps it (spacing 0), by aggressor and layer.
set file [open $out/neighbours.txt w]
puts $file "# victim aggressor layer beside_um within_reach_um closest_um, beside meaning on the next track or overlapping"
set gap [expr {round($reach * $dbu)}]
set next_track [expr {round($near * $dbu)}]
set routing_layers {li1 met1 met2 met3 met4 met5}
foreach name $::env(NOISE_NETS) {
  set victim [$block findNet $name]
  if {$victim eq "NULL"} {
    error "no net $name"
  }
  set segments [wire_segments $victim]
  if {[llength $segments] == 0} {
    error "net $name has no wire"
  }
  set xs [concat [lmap segment $segments {lindex $segment 1}] [lmap segment $segments {lindex $segment 3}]]
  set ys [concat [lmap segment $segments {lindex $segment 2}] [lmap segment $segments {lindex $segment 4}]]
  set lx [expr {[tcl::mathfunc::min {*}$xs] - $gap}]
  set ly [expr {[tcl::mathfunc::min {*}$ys] - $gap}]
  set ux [expr {[tcl::mathfunc::max {*}$xs] + $gap}]
  set uy [expr {[tcl::mathfunc::max {*}$ys] + $gap}]
  set runs [dict create]
  foreach net [$block getNets] {
    if {$net eq $victim || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set box [[$net getWire] getBBox]
    if {$box eq "NULL" || [$box xMin] > $ux || [$box xMax] < $lx || [$box yMin] > $uy || [$box yMax] < $ly} {
      continue
    }
    foreach other [wire_segments $net] {
      lassign $other layer ox1 oy1 ox2 oy2
      foreach segment $segments {
        lassign $segment victim_layer vx1 vy1 vx2 vy2
        set along_x [expr {min($vx2, $ox2) - max($vx1, $ox1)}]
        set along_y [expr {min($vy2, $oy2) - max($vy1, $oy1)}]
        set space_x [expr {max($ox1 - $vx2, $vx1 - $ox2)}]
        set space_y [expr {max($oy1 - $vy2, $vy1 - $oy2)}]
        set step [expr {abs([lsearch $routing_layers $layer] - [lsearch $routing_layers $victim_layer])}]
        if {$step == 1 && $along_x > 0 && $along_y > 0} {
          set length [expr {max($along_x, $along_y)}]
          set space 0
          set label $victim_layer/$layer
        } elseif {$step != 0} {
          continue
        } elseif {$along_x > 0 && $space_y > 0 && $space_y <= $gap} {
          set length $along_x
          set space $space_y
          set label $layer
        } elseif {$along_y > 0 && $space_x > 0 && $space_x <= $gap} {
          set length $along_y
          set space $space_x
          set label $layer
        } else {
          continue
        }
        set key [list [$net getName] $label]
        if {![dict exists $runs $key]} {
          dict set runs $key [list 0 0 $space]
        }
        lassign [dict get $runs $key] beside total closest
        if {$space <= $next_track} {
          set beside [expr {$beside + $length}]
        }
        dict set runs $key [list $beside [expr {$total + $length}] [expr {min($closest, $space)}]]
      }
    }
  }
  set rows {}
  dict for {key value} $runs {
    lappend rows [concat $key $value]
  }
  foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row aggressor layer beside length space
    puts $file [format "%s %s %s %.1f %.1f %.2f" $name $aggressor $layer [expr {$beside / double($dbu)}] \
      [expr {$length / double($dbu)}] [expr {$space / double($dbu)}]]
  }
  set layers [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    if {![dict exists $layers $layer]} {
      dict set layers $layer 0
    }
    dict set layers $layer [expr {[dict get $layers $layer] + max($x2 - $x1, $y2 - $y1)}]
  }
  puts $file "# $name wire by layer: [join [lmap {layer length} $layers {format "%s %.0f um" $layer [expr {$length / double($dbu)}]}] {, }]"
}
close $file
