source flow/settings.tcl
set out $::env(STAGE_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# AREAS
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sky130_fd_sc_hd__fill* [$master getName]] && ![string match sky130_fd_sc_hd__decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set die [area_um2 [$block getDieArea]]
set core [area_um2 [$block getCoreArea]]
set die_box [$block getDieArea]
set width [expr {([$die_box xMax] - [$die_box xMin]) / double($dbu)}]
set height [expr {([$die_box yMax] - [$die_box yMin]) / double($dbu)}]

set report [open $out/outline.rpt w]
puts $report [format "die %.2f x %.2f um, %.0f um2, ratio %.2f" $width $height $die [expr {$width / $height}]]
puts $report [format "core %.0f um2, macros %.0f um2, core less macros %.0f um2" $core $macro_area [expr {$core - $macro_area}]]
puts $report [format "standard cells %d, %.0f um2 (fill and decap not counted)" $cells $cell_area]
puts $report [format "utilisation %.1f%%" [expr {100.0 * $cell_area / ($core - $macro_area)}]]

# FENCES
# Fill is the fenced cells' area over the rows inside the fence.
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set lx [expr {max([$row_box xMin], [$box xMin])}]
    set ux [expr {min([$row_box xMax], [$box xMax])}]
    if {$ux <= $lx || [$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} {
      continue
    }
    set row_area [expr {$row_area + double($ux - $lx) * ([$row_box yMax] - [$row_box yMin]) / $dbu / $dbu}]
  }
  set fenced 0.0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set fenced [expr {$fenced + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr members
    }
  }
  puts $report [format "fence %s: %d cells, %.0f um2 in %.0f um2 of rows, fill %.1f%%" [$region getName] \
    $members $fenced $row_area [expr {$row_area > 0 ? 100.0 * $fenced / $row_area : 0}]]
}
close $report
