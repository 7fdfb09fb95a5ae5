source flow/settings.tcl
set out $::env(STAGE_DIR)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# CHECKS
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

# Every signal net with more than one pin must carry wire.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets without wire: [lrange $unrouted 0 9]"
}

# HAND-OFF VIEWS
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out/mos.v
write_abstract_lef -bloat_occupied_layers $out/mos.lef

# CHECKPOINT
write_def $out/mos.def
write_db $out/mos.odb
