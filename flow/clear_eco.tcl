source flow/settings.tcl
source flow/procs.tcl
set out $::env(STAGE_DIR)
file delete -force $out/drc.rpt
set trial [expr {[info exists ::env(CLEAR_ECO_TRIAL)] && $::env(CLEAR_ECO_TRIAL) eq "1"}]

# LATE CHANGE ON THE RELEASED LAYOUT
# The register-port reset reaches some flops through its tree late enough that their clear and preset
# arcs miss their budgets. The change list of each level (CLEAR_ECO_EDITS) buffers and sizes on those
# branches only: it moves reset pins to another level of the tree, adds buffers, resizes cells and gives
# nets double spacing. New and resized cells alone are legalised, with fill cleared only beside them,
# and only the nets that the change touches are routed again. A trial stops at global route.

# DESIGN
read_design_ss_ff
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1-met2 0.2
set_global_routing_layer_adjustment met3-met4 0.05
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SNAPSHOT
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
proc is_fill {inst} {
  regexp {__(fill|decap)_[0-9]+$} [[$inst getMaster] getName]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# CHANGE PROCEDURES
# Names are the timer's (brackets unescaped); the database's are found from them.
proc db_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    regsub -all {([][])} $name {\\\1} escaped
    set inst [$block findInst $escaped]
  }
  if {$inst eq "NULL"} {
    error "clear ECO: no instance $name"
  }
  return $inst
}

proc db_iterm {pin_name} {
  set inst [db_inst [join [lrange [split $pin_name /] 0 end-1] /]]
  set iterm [$inst findITerm [lindex [split $pin_name /] end]]
  if {$iterm eq "NULL"} {
    error "clear ECO: no pin $pin_name"
  }
  return $iterm
}

proc db_net_of {pin_name} {
  set net [[db_iterm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "clear ECO: $pin_name is not connected"
  }
  return $net
}

# The reset trees' cells and nets are dont_touch; a mark is lifted for the edit and put back.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set inst_mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_mark
  }
  set net_mark [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_mark
  $inst setDoNotTouch $inst_mark
}

set eco_log {}
set removed_cells {}

# Reset pins onto the net that drives PIN (a level nearer the root).
proc eco_connect {pins driver_pin} {
  global eco_log
  set net [db_net_of $driver_pin]
  foreach pin $pins {
    set iterm [db_iterm $pin]
    lappend eco_log "connect $pin: [[$iterm getNet] getName] -> [$net getName]"
    move_pin $iterm $net
  }
}

# A new buffer at x y (um) whose input joins the net of SOURCE_PIN and whose output drives PINS.
set new_cells {}
proc eco_buffer {name master x y source_pin pins} {
  global block eco_log new_cells
  if {[$block findInst $name] ne "NULL"} {
    error "clear ECO: instance $name exists already"
  }
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "clear ECO: no cell $master"
  }
  set source [db_net_of $source_pin]
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  set input_pin {}
  set output_pin {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input_pin $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output_pin $iterm
    }
  }
  move_pin $input_pin $source
  move_pin $output_pin $output
  foreach pin $pins {
    move_pin [db_iterm $pin] $output
  }
  lappend new_cells $name
  lappend eco_log "buffer $name $master at $x $y: [$source getName] -> ${name}_net, [llength $pins] pins"
}

# A buffer whose output no longer drives anything goes, with its output net.
proc eco_remove_buffer {name} {
  global eco_log
  set inst [db_inst $name]
  set output [[$inst getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      error "clear ECO: $name still drives [[$iterm getInst] getName]"
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    error "clear ECO: $name drives a port"
  }
  lappend eco_log "remove $name ([[$inst getMaster] getName]) and [$output getName]"
  lappend ::removed_cells [$inst getName]
  set marks {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $output} {
      lappend marks $net [$net isDoNotTouch]
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  $output setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach {net mark} $marks {
    $net setDoNotTouch $mark
  }
}

proc eco_resize {name master} {
  global eco_log
  set inst [db_inst $name]
  set old [[$inst getMaster] getName]
  set mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $master
  $inst setDoNotTouch $mark
  lappend eco_log "resize $name: $old -> $master"
}

proc eco_move {name x y} {
  global eco_log
  set inst [db_inst $name]
  lappend eco_log "move $name: [lmap value [$inst getLocation] {expr {$value / 1000.0}}] -> $x $y"
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
}

# Nets whose receivers' noise margin is short are routed again with twice each layer's spacing.
set spaced_nets {}
proc eco_space {net_name} {
  global block spaced_nets eco_log
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clear ECO: no net $net_name"
  }
  lappend spaced_nets [$net getName]
  lappend eco_log "space $net_name"
}

# TIMING BEFORE
# On the released layout's own parasitics, with the clear arcs timed.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(CLEAR_ECO_SPEF_DIR)/mos_$corner.spef
}
set sta_preset_clear_arcs_enabled 1
read_sdc $::env(SDC)
proc report_targets {file title} {
  puts $file $title
  foreach {through endpoint} [regexp -all -inline {\S+} $::env(CLEAR_ECO_TARGETS)] {
    set to [expr {[llength [get_ports -quiet $endpoint]] ? [get_ports $endpoint] : [get_pins $endpoint]}]
    set ends [find_timing_paths -path_delay max -through [get_pins $through] -to $to -group_path_count 1 -corner ss]
    if {[llength $ends] == 0} {
      error "clear ECO: no path through $through to $endpoint"
    }
    foreach end $ends {
      puts $file [format "  %-50s -> %-40s slack %8.3f ns" $through $endpoint [expr {[$end slack] * 1e9}]]
    }
    set paths [open $::out/target_paths.rpt a]
    puts $paths "$title $through -> $endpoint"
    close $paths
    report_checks -path_delay max -through [get_pins $through] -to $to -corner ss \
      -fields {slew cap fanout} -digits 3 -format full_clock_expanded >> $::out/target_paths.rpt
  }
  puts $file [format "  hold and removal WNS %.3f ns, through clear arcs too" [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
set targets [open $out/targets.rpt w]
file delete -force $out/target_paths.rpt
report_targets $targets "released layout, extracted:"
if {$trial} {
  estimate_parasitics -placement
  report_targets $targets "released layout, placement estimates:"
}

# CHANGES
global_route -start_incremental
source $::env(CLEAR_ECO_EDITS)
if {[llength $eco_log] == 0} {
  error "clear ECO: $::env(CLEAR_ECO_EDITS) changes nothing"
}
set changes [open $out/changes.rpt w]
puts $changes [join $eco_log "\n"]
close $changes

# The routing stage may have made the rule already.
if {[llength $spaced_nets] > 0} {
  if {[$block findNonDefaultRule noise_spacing] eq "NULL"} {
    create_ndr -name noise_spacing -spacing *2
  }
  foreach name $spaced_nets {
    assign_ndr -ndr noise_spacing -net $name
  }
}

# ROOM FOR NEW AND RESIZED CELLS
# Fill and decap within 10 um of such a cell go, so that the legaliser finds sites beside it; every
# other cell is locked.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]
      || [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    dict set changed_cells $name $inst
  }
}
set margin [expr {10 * $dbu}]
set cleared 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    continue
  }
  set box [$inst getBBox]
  dict for {name changed} $changed_cells {
    set target [$changed getBBox]
    if {[$box xMax] > [$target xMin] - $margin && [$box xMin] < [$target xMax] + $margin &&
        [$box yMax] > [$target yMin] - $margin && [$box yMin] < [$target yMax] + $margin} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
# New buffers inside a fence join it, since the legaliser keeps every other cell out.
join_fences_in_place
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[dict size $changed_cells] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
puts "[dict size $changed_cells] new, resized or moved cells, $cleared fill and decap cells cleared beside them"
set changes [open $out/changes.rpt a]
dict for {name inst} $changed_cells {
  puts $changes [format "placed %s %s at %.2f %.2f" $name [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
}
close $changes

# TOUCHED NETS
set touched_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} {
    continue
  }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set touched_cells $name 1
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]
    || $name in $spaced_nets}]
  foreach iterm [$net getITerms] {
    if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    lappend changed_nets $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "[dict size $touched_cells] cells changed, [llength $changed_nets] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

# TRIAL
# Every net on placement estimates, against the same estimate of the released layout.
if {$trial} {
  estimate_parasitics -placement
  report_targets $targets "changed layout, placement estimates:"
  close $targets
  puts "clear ECO trial: $out/targets.rpt"
  exit
}

# ROUTING
detailed_route -output_drc $out/drc.rpt -verbose 1
fill_rows
check_placement -verbose -report_file_name $out/placement.rpt
set markers [router_markers $out/drc.rpt]
set antenna_nets [check_antennas -report_file $out/antenna.rpt]

# CELLS LEFT AS THEY WERE
# Besides fill and decap, only the change's own cells may differ from the released layout.
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst] || [dict exists $touched_cells $name]} {
    continue
  }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend stray $name
  }
}
dict for {name value} $cells_before {
  if {[$block findInst $name] eq "NULL" && ![regexp {__(fill|decap)_[0-9]+$} [lindex $value 0]] && $name ni $removed_cells} {
    lappend stray $name
  }
}
if {[llength $stray] > 0} {
  error "clear ECO: cells outside the change differ from the released layout: [lrange $stray 0 9]"
}

# CHECKPOINT
write_db $out/clear_eco.odb
write_def $out/clear_eco.def

# FIGURES
set sta_preset_clear_arcs_enabled 0
read_sdc $::env(SDC)
lassign [layout_summary $out [list "changes [llength $eco_log], cells changed [dict size $touched_cells]" \
  "nets routed again [llength $changed_nets], fill and decap cleared $cleared"] $markers $antenna_nets] \
  setup_wns hold_wns electrical
set sta_preset_clear_arcs_enabled 1
read_sdc $::env(SDC)
report_targets $targets "changed layout, extracted:"
close $targets
set file [open $out/changed_nets.txt w]
puts $file [join $changed_nets "\n"]
close $file

# FAILURES
if {$markers > 0} {
  error "$markers router markers left after the ECO, see $out/drc.rpt"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules after the ECO, see $out/antenna.rpt"
}
if {$electrical > 0} {
  error "$electrical slew, capacitance or fanout violations after the ECO, see $out/electrical.rpt"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  error "timing fails after the ECO, see $out/timing.rpt"
}
file rename -force $out/clear_eco.odb $out/mos.odb
file rename -force $out/clear_eco.def $out/mos.def
