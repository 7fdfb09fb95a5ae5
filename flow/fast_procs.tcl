proc free_at {row_y x width} {
  global block
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $row_y && [$box yMax] > $row_y && [$box xMin] < $x + $width && [$box xMax] > $x} {
      return 0
    }
  }
  return 1
}

# The free site nearest a point, rows by their distance from it and sites from the row's end nearest
# it. Returns the distance, x, y and the row's orientation.
proc nearest_free_site {point_x point_y width} {
  global block
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSpacing]
    set distance_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $point_y)}]
    for {set x [expr {[$box xMax] - $width}]} {$x >= [$box xMin]} {incr x -$site} {
      set distance [expr {$distance_y + abs($x + $width / 2 - $point_x)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        break
      }
      if {[free_at [$box yMin] $x $width]} {
        set best [list $distance $x [$box yMin] [$row getOrient]]
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site near [expr {$point_x / 1000.0}] [expr {$point_y / 1000.0}]"
  }
  return $best
}
