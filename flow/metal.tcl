source flow/settings.tcl
source flow/procs.tcl
set out $::env(STAGE_DIR)
file delete -force $out/drc.rpt

# METAL-ONLY PATCH
# The start is a release 1.2 final layout. The patch connects spare cells that the base layers already
# hold, and only the nets whose pins change are routed again. No cell is added, removed, moved or
# resized, and the fill stays as it is.

# DESIGN
read_design_ss_ff
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1-met2 0.2
set_global_routing_layer_adjustment met3-met4 0.05
set block [ord::get_db_block]

# The router mends an antenna by a layer jump. Its diode repair would add a base cell, so the diode is
# kept from it.
set_dont_use sky130_fd_sc_hd__diode_*

# SNAPSHOT
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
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

# EDITS
# Spares, ties and the reset trees are dont_touch. The mark is lifted for an edit and put back after,
# and every used spare keeps it.
proc metal_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "metal: net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc metal_connect {inst_name pin_name net_name} {
  global block
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "metal: no instance $inst_name or net $net_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin_name"
  }
  set inst_mark [$inst isDoNotTouch]
  set net_mark [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_mark
  }
  $iterm connect $net
  $net setDoNotTouch $net_mark
  $inst setDoNotTouch $inst_mark
}

set metal_spaced {}
proc metal_space {net_name} {
  global metal_spaced
  lappend metal_spaced $net_name
}

set metal_cells {}
proc metal_used {inst_name} {
  global block metal_cells
  [$block findInst $inst_name] setDoNotTouch 1
  lappend metal_cells $inst_name
}

source $::env(METAL_PATCH)

# NOISE SPACING
# Nets over their receivers' noise margin are routed again with twice each layer's spacing.
if {[llength $metal_spaced] > 0} {
  create_ndr -name noise_spacing -spacing *2
  foreach name $metal_spaced {
    assign_ndr -ndr noise_spacing -net $name
  }
}

# CHECKS OF THE EDIT
# Run after the edit and again after routing.
proc check_cells {when} {
  global block cells_before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      error "metal: cell $name was added $when"
    }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      error "metal: cell $name was moved or resized $when"
    }
  }
  if {[llength [$block getInsts]] != [dict size $cells_before]} {
    error "metal: cells were removed $when"
  }
}
check_cells "by the patch"

# TOUCHED NETS
global_route -start_incremental
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] || $name in $metal_spaced} {
    lappend changed_nets $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "metal: [llength $changed_nets] nets routed again"

# ROUTING
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1

check_cells "in routing"

set markers [router_markers $out/drc.rpt]
set antenna_nets [check_antennas -report_file $out/antenna.rpt]

# CHECKPOINT
write_db $out/metal.odb
write_def $out/metal.def

# FIGURES
set patch_um 0
set longest_um 0
set longest {}
set dbu [$block getDbUnitsPerMicron]
set file [open $out/changed_nets.txt w]
foreach name $changed_nets {
  set net [$block findNet $name]
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
  }
  puts $file [format "%-48s %4d pins %8.1f um" $name [llength [$net getITerms]] $length]
  if {[string match metal_* $name] || [string match scan_spare_* $name]} {
    set patch_um [expr {$patch_um + $length}]
    if {$length > $longest_um} {
      set longest_um $length
      set longest $name
    }
  }
}
close $file
lassign [layout_summary $out [list "nets routed again [llength $changed_nets]" \
  [format "patch wire %.0f um, longest %s %.0f um" $patch_um $longest $longest_um]] \
  $markers $antenna_nets] setup_wns hold_wns electrical

# NEW PATHS
# Setup at ss and hold at ff through the outputs of the spares in use.
set patch_outputs {}
foreach name $metal_cells {
  lappend patch_outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
report_checks -through $patch_outputs -path_delay max -corner ss -group_path_count 5 -digits 3 \
  -fields {slew cap fanout} > $out/patch_paths.rpt
report_checks -through $patch_outputs -path_delay min -corner ff -group_path_count 5 -digits 3 >> $out/patch_paths.rpt
set patch_setup [get_property [lindex [find_timing_paths -through $patch_outputs -path_delay max -corner ss] 0] slack]
set patch_hold [get_property [lindex [find_timing_paths -through $patch_outputs -path_delay min -corner ff] 0] slack]
set summary [open $out/summary.rpt a]
puts $summary [format "patch paths: setup %.3f ns at ss, hold %.3f ns at ff" $patch_setup $patch_hold]
close $summary

# FAILURES
if {$markers > 0} {
  error "$markers router markers left after the patch, see $out/drc.rpt"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules after the patch, see $out/antenna.rpt"
}
if {$electrical > 0} {
  error "$electrical slew, capacitance or fanout violations after the patch, see $out/electrical.rpt"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  error "timing fails after the patch, see $out/timing.rpt"
}
file rename -force $out/metal.odb $out/mos.odb
file rename -force $out/metal.def $out/mos.def
