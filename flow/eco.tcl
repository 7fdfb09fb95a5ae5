source flow/settings.tcl
source flow/procs.tcl

# Both resets assert through the flops' clear and preset arcs, which the timer leaves out unless asked, so
# repair would never see a late reset edge to a port or a register.
set sta_preset_clear_arcs_enabled 1
set out $::env(STAGE_DIR)
set route_dir [file dirname $::env(STAGE_INPUT)]
# A router report in this folder can only be this run's.
file delete -force $::env(STAGE_DIR)/drc.rpt
# run-time copy of the SRAM LEF with a gate area on every input pin
set sram_lef $::env(MACRO_VIEWS)/$sram_master.lef

# ELECTRICAL ECO ON THE ROUTED LAYOUT
# Repair at global route sees the nets' estimated lengths. The detailed router takes some nets round the
# crowded rows of the working array, and these can break the slew limit once extracted: with the reset
# trees in, a net of 698 um from the logic region into channel B was routed over 1,940 um and reached
# 1.55 ns against 1.5. This stage reads the routing stage's layout and its extracted parasitics, and
# where a pin's slew is within a tenth of the limit or over it, or a driver's load is over its limit,
# the net's driver is made stronger: a buffer or inverter becomes the strongest of its kind, and any
# other driver gets a buffer beside it. Only those cells move, only the nets on their pins are routed
# again, and the decap and fill go back afterwards. With nothing to repair the layout passes through.
# A general repair on these parasitics was tried first: it split the nets, whose new parts have no
# parasitics, sized the old drivers down, and the nets routed again came out worse (2.46 ns).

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
foreach corner {ss ff} {
  read_spef -corner $corner $route_dir/mos_$corner.spef
}

# VIOLATIONS AS ROUTED
# The slew limit is taken a tenth tighter for the search, then set back to the constraints' 1.5 ns.
set eco_slew_limit 1.35
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_routed.rpt
set_max_transition $eco_slew_limit [current_design]
report_check_types -max_slew -max_capacitance -violators > $out/electrical_margin.rpt
set_max_transition 1.5 [current_design]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set file [open $out/electrical_routed.rpt]
set routed_violations [regexp -all {\(VIOLATED\)} [read $file]]
close $file
set file [open $out/electrical_margin.rpt]
set weak_nets {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [sta::sta_to_db_pin [get_pins $pin_name]]
    lappend weak_nets [[$pin getNet] getName]
  }
}
close $file
set weak_nets [lsort -unique $weak_nets]
puts "$routed_violations slew, capacitance or fanout violations as routed, [llength $weak_nets] nets within the margin"

set changed_nets {}
set new_cells 0
set resized 0
if {[llength $weak_nets] > 0} {
  # SNAPSHOT
  # Each cell's master and place and each net's pins, to find afterwards what the repair touched.
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # STRONGER DRIVERS
  # Decap and fill leave the rows, so that the larger cells find room.
  foreach inst [$block getInsts] {
    if {[regexp {__(decap|fill)_} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  set index 0
  foreach name $weak_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "ECO: net $name has no driving cell"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(sky130_fd_sc_hd__(?:buf|inv|clkbuf|clkinv))_[0-9]+$} $master -> family]} {
      puts "ECO: $name, driver [$inst getName] $master -> ${family}_16"
      # The planned reset trees' buffers are held against repair, and a stronger cell in the same
      # place keeps the tree as planned.
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [get_cells [$inst getName]] ${family}_16
      $inst setDoNotTouch $held
    } else {
      set loads [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
      }]
      lassign [$inst getLocation] x y
      puts "ECO: $name, driver [$inst getName] $master, buffer eco_buffer_$index beside it"
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins $loads] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_buffer_$index -net_name eco_net_$index
      incr index
    }
  }
  join_fences_in_place

  # LEGALISATION
  # Cells that the repair left as they were are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master location
      if {$master eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $out/placement.rpt

  # TOUCHED NETS
  # A net whose pins changed, or one of whose cells was added, resized or moved, loses its wire.
  set touched_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      dict set touched_cells $name 1
      incr new_cells
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set touched_cells $name 1
      if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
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
  puts "$new_cells new cells, $resized resized, [llength $changed_nets] nets routed again"

  # ROUTING
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/drc.rpt -verbose 1

  # DECAP AND FILL
  fill_rows
  check_placement -verbose -report_file_name $out/placement_fill.rpt
}
source flow/decap_report.tcl

set markers [router_markers $out/drc.rpt]
set antenna_nets [check_antennas -report_file $out/antenna.rpt]

# CHECKPOINT
write_db $out/eco.odb
write_def $out/eco.def

# FIGURES
lassign [layout_summary $out [list "violations as routed $routed_violations" \
  "new cells $new_cells, resized $resized, nets routed again [llength $changed_nets]"] \
  $markers $antenna_nets] setup_wns hold_wns electrical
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
file rename -force $out/eco.odb $out/mos.odb
file rename -force $out/eco.def $out/mos.def
