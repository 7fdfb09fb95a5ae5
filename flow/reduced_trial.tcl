source flow/settings.tcl
source flow/procs.tcl
set out $::env(STAGE_DIR)
# east 5% of the length goes to the neighbour, in whole sites
set reduced_cut [expr {round(0.05 * [lindex $die_box 2] / 0.46) * 0.46}]

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Density of the cells between columns A and B, taps and buffers included.
proc logic_density {x1 x2 y1 y2} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x >= [um $x1] && $x < [um $x2]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {100.0 * $area / ($dbu * $dbu) / (($x2 - $x1) * ($y2 - $y1))}]
}

# Overflow as the congestion report lists it: gcell edges short of tracks, and the tracks missing.
proc route {label} {
  global out
  global_route -allow_congestion -congestion_report_file $out/congestion_$label.rpt -verbose
  set edges 0
  set tracks 0
  if {[file exists $out/congestion_$label.rpt]} {
    set report [open $out/congestion_$label.rpt]
    foreach line [split [read $report] "\n"] {
      if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage missing]} {
        incr edges
        incr tracks $missing
      }
    }
    close $report
  }
  return "overflow $tracks tracks on $edges gcell edges"
}

set results [open $out/trial.rpt w]

# BASE
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set columns [lsort -unique -real [lmap inst $srams {expr {[[$inst getBBox] xMin] / double($dbu)}}]]
lassign $columns base_a base_b base_c
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set base_density [logic_density [expr {$base_a + $sram_width}] $base_b $core_ly $core_uy]
set base_overflow [route base]
puts $results [format "base: logic region %.1f um wide, density %.1f%%, %s" \
  [expr {$base_b - $base_a - $sram_width}] $base_density $base_overflow]

# MOVE COLUMNS B AND C WEST
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_master} {
    odb::dbInst_destroy $inst
    continue
  }
  if {[$master isBlock]} {
    $inst setPlacementStatus PLACED
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= [um [expr {$base_b - $macro_halo}]]} {
    $inst setLocation [expr {$x - [um $reduced_cut]}] $y
  }
}
pdngen -ripup
pdngen -reset

lassign $die_box die_lx die_ly die_ux die_uy
set die_box [list $die_lx $die_ly [expr {$die_ux - $reduced_cut}] $die_uy]
source flow/outline.tcl
source flow/grid.tcl

# LEGALISE
global_placement -incremental -density $place_density
detailed_placement
check_placement -verbose -report_file_name $out/placement.rpt

# REDUCED
set reduced_density [logic_density [expr {$column_x(A) + $sram_width}] $column_x(B) $core_ly $core_uy]
set reduced_overflow [route reduced]
puts $results [format "reduced: logic region %.1f um wide, density %.1f%%, %s" \
  [expr {$column_x(B) - $column_x(A) - $sram_width}] $reduced_density $reduced_overflow]
close $results

write_db $out/mos.odb
write_def $out/mos.def
