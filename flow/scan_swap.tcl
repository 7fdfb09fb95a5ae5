# Every flop becomes its scan twin (dfrtp to sdfrtp, edfxtp to sedfxtp and so on),
# with SCE on scan_en and SCD left open for the stitch after global placement.
# Clock gates are not flops and keep their test pins on test_mode.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+_\d+)$} $master_name -> library base]} {
    continue
  }
  set twin [$db findMaster ${library}s$base]
  if {$twin eq "NULL"} {
    error "scan swap: $master_name has no scan twin"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
