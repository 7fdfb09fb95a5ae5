proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rows under a keep-out are split, so neither cells nor taps can land there.
proc cut_rows_across {x1 x2 y1 y2} {
  set block [ord::get_db_block]
  set lx [um $x1]
  set ux [um $x2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $lx || [$box xMin] >= $ux} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set row_ux [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($lx - $origin_x) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
    }
    set right_x [expr {$origin_x + $step * (($ux - $origin_x + $step - 1) / $step)}]
    set right_sites [expr {($row_ux - $right_x) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $origin_y $orient HORIZONTAL $right_sites $step
    }
  }
  odb::dbBlockage_create $block $lx [um $y1] $ux [um $y2]
}

# Regions are inclusive: flat synthesis names only registers after their module, so the
# unnamed gates of the same modules must be free to join them in the channel.
proc fence {name x1 y1 x2 y2 patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "fence $name: no instance matches $patterns"
  }
  puts "fence $name: $count instances"
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Pins spread evenly along one edge between two coordinates, in the order given.
proc place_edge_pins {names side from to layer} {
  lassign $::die_box die_lx die_ly die_ux die_uy
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $side {
      north {set location [list $position $die_uy]}
      south {set location [list $position $die_ly]}
      west {set location [list $die_lx $position]}
      east {set location [list $die_ux $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# A fence takes in every gate whose loads all lie inside it already (its SRAMs count), so the
# logic of fenced registers follows them into the channel although flat synthesis left it unnamed.
# Registers stop the growth, or whole pipelines of other units would be drawn in.
proc grow_fence {group macros} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  foreach inst $macros {
    dict set members [$inst getName] 1
  }
  set added 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[dict exists $members [$inst getName]] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]
          || [regexp {__(s?e?df|dl[xr])} [[$inst getMaster] getName]]} {
        continue
      }
      set loads 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![dict exists $members [[$load getInst] getName]]} {
              set inside 0
              break
            }
          }
        }
        if {!$inside || [llength [[$iterm getNet] getBTerms]] > 0} {
          set inside 0
          break
        }
      }
      if {$inside && $loads > 0} {
        $group addInst $inst
        dict set members [$inst getName] 1
        incr added
        set changed 1
      }
    }
  }
  puts "fence [$group getName]: $added gates follow their registers"
}

# Repair buffers join no fence, and the legaliser moves every cell that is not a member out of a fence.
# A repeater that repair put on a long net across channel B was pushed to the logic region's edge, and
# the net from channel C stayed unbuffered over 1.8 mm (1.65 ns of slew). A buffer or inverter that
# repair left inside a fence's box joins that fence.
proc join_fences_in_place {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
      lappend boxes $group [lindex [[$group getRegion] getBoundaries] 0]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]
        || ![regexp {__(buf|inv|clkbuf|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {group fence} $boxes {
      if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "$joined repair buffers placed inside a fence join it"
  return $joined
}

# Arrival at each leaf buffer of clk (a clkbuf driving register clock pins, SRAMs left out), by the
# current parasitics: the earliest or the latest of its registers.
proc clock_leaf_arrivals {which} {
  set leaf_arrivals [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set name [[$driver getInst] getName]
    if {![dict exists $leaf_arrivals $name] || ($which eq "earliest" ? $arrival < [dict get $leaf_arrivals $name] :
        $arrival > [dict get $leaf_arrivals $name])} {
      dict set leaf_arrivals $name $arrival
    }
  }
  return $leaf_arrivals
}

# A clock buffer that is the only load of the root buffer by the clock pin is taken out, and its loads
# join the root's net, so the root drives the tree's first split.
proc take_out_trunk_links {port} {
  set block [ord::get_db_block]
  set root_net [[$block findBTerm $port] getNet]
  set root_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $root_loads] != 1 || ![string match sky130_fd_sc_hd__clkbuf_* [[[[lindex $root_loads 0] getInst] getMaster] getName]]} {
    error "trunk: $port drives [llength $root_loads] pins, not one root buffer"
  }
  set root [[lindex $root_loads 0] getInst]
  set trunk_removed 0
  while {1} {
    set feed [[$root findITerm X] getNet]
    set sinks [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1 || ![string match sky130_fd_sc_hd__clkbuf_* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      break
    }
    set link [[lindex $sinks 0] getInst]
    set net [[$link findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $feed
      }
    }
    puts "trunk: [$link getName] taken out below [$root getName]"
    odb::dbInst_destroy $link
    odb::dbNet_destroy $net
    incr trunk_removed
  }
  puts "trunk: $trunk_removed buffers taken out below [$root getName]"
}

# A leaf buffer of clk whose earliest register lies more than window ahead of the median leaf gets a
# clkbuf_2 in front, by the placement estimate unless parasitics names global_routing. The placement estimate reads the gated banks up to 0.8 ns late, since their clock
# nets carry the SRAM clock buffers, so the median and not the latest leaf is the reference.
proc trim_early_leaves {window {parasitics placement}} {
  set block [ord::get_db_block]
  estimate_parasitics -$parasitics
  set leaf_arrivals [clock_leaf_arrivals earliest]
  set leaf_times [lsort -real [dict values $leaf_arrivals]]
  set median [lindex $leaf_times [expr {[llength $leaf_times] / 2}]]
  set trimmed 0
  dict for {name arrival} $leaf_arrivals {
    if {$arrival >= $median - $window} {
      continue
    }
    set leaf [$block findInst $name]
    lassign [$leaf getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins $name/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_trim_$trimmed -net_name clock_trim_$trimmed
    set trim [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    if {[$leaf getGroup] ne "NULL"} {
      [$leaf getGroup] addInst $trim
    }
    incr trimmed
  }
  puts [format "%d of %d leaves trimmed, median leaf %.3f ns" $trimmed [dict size $leaf_arrivals] $median]
  foreach {name arrival} [lrange [lsort -stride 2 -index 1 -real [dict get $leaf_arrivals]] 0 9] {
    puts [format "  early leaf %s %.3f ns, %.3f ns ahead of the median" $name $arrival [expr {$median - $arrival}]]
  }
}

# A leaf buffer of clk whose latest register lies more than window behind the median leaf is on a
# late branch. Each clkbuf on its path from the root, up through clock gates, whose edge is slower
# than slew_limit becomes a clkbuf_16, by the placement estimate unless parasitics names global_routing.
# Only the weak drivers of a late branch change, so on-time
# branches keep their arrival but for those that share a resized driver.
proc speed_late_branches {window slew_limit {parasitics placement}} {
  set block [ord::get_db_block]
  estimate_parasitics -$parasitics
  set leaf_arrivals [clock_leaf_arrivals latest]
  set leaf_times [lsort -real [dict values $leaf_arrivals]]
  set median [lindex $leaf_times [expr {[llength $leaf_times] / 2}]]
  set late 0
  set slow {}
  dict for {name arrival} $leaf_arrivals {
    if {$arrival <= $median + $window} {
      continue
    }
    incr late
    set inst [$block findInst $name]
    while {$inst ne "NULL"} {
      set master [[$inst getMaster] getName]
      if {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
        set input A
      } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        set input CLK
      } else {
        break
      }
      if {[string match sky130_fd_sc_hd__clkbuf_* $master] && $master ne "sky130_fd_sc_hd__clkbuf_16"} {
        set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        if {[get_property $output slew_max] > $slew_limit} {
          lappend slow [$inst getName]
        }
      }
      set driver [[[$inst findITerm $input] getNet] getFirstOutput]
      set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
  }
  set slow [lsort -unique $slow]
  foreach name $slow {
    puts "late branch: $name [[[$block findInst $name] getMaster] getName] -> sky130_fd_sc_hd__clkbuf_16"
    replace_cell [get_cells $name] sky130_fd_sc_hd__clkbuf_16
  }
  puts [format "%d of %d leaves late, median leaf %.3f ns, %d drivers resized" $late [dict size $leaf_arrivals] \
    $median [llength $slow]]
}

# A leaf buffer of clk whose latest register lies more than window behind the median leaf is on a
# late branch. The nearest clock buffer above it that drives nothing but one other clock buffer or gate
# is taken out, and its load joins the net in front, once no leaf below it would then come more than
# floor ahead of the median. The builder puts such links in to balance branches by its own estimate;
# on global routes they can be what makes a branch late. Returns the number taken out.
proc bypass_late_links {window floor {parasitics global_routing}} {
  set block [ord::get_db_block]
  estimate_parasitics -$parasitics
  set latest [clock_leaf_arrivals latest]
  set earliest [clock_leaf_arrivals earliest]
  set leaf_times [lsort -real [dict values $latest]]
  set median [lindex $leaf_times [expr {[llength $leaf_times] / 2}]]
  set links {}
  dict for {name arrival} $latest {
    if {$arrival <= $median + $window} {
      continue
    }
    set inst [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
    set inst [expr {$inst eq "NULL" ? "NULL" : [$inst getInst]}]
    while {$inst ne "NULL"} {
      set master [[$inst getMaster] getName]
      if {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
        set input A
        set sinks [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $sinks] == 1 && [regexp {__(clkbuf|sdlclkp)_} [[[[lindex $sinks 0] getInst] getMaster] getName]]
            && [[[$inst findITerm A] getNet] getFirstOutput] ne "NULL" && ![string match clock_trim_* [$inst getName]]} {
          lappend links [$inst getName]
          break
        }
      } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        set input CLK
      } else {
        break
      }
      set driver [[[$inst findITerm $input] getNet] getFirstOutput]
      set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
  }
  set removed 0
  foreach name [lsort -unique $links] {
    set inst [$block findInst $name]
    set input [get_pins $name/A]
    set output [get_pins $name/X]
    set saving [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set below [lmap leaf [clock_leaves_below $inst] {expr {[dict exists $earliest $leaf] ? [dict get $earliest $leaf] : [continue]}}]
    if {[llength $below] == 0} {
      continue
    }
    set first [tcl::mathfunc::min {*}$below]
    if {$first - $saving < $median - $floor} {
      puts [format "late link %s kept: a leaf below would come %.3f ns ahead of the median" $name \
        [expr {$median - $first + $saving}]]
      continue
    }
    set feed [[$inst findITerm A] getNet]
    set net [[$inst findITerm X] getNet]
    set sink [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $sink disconnect
    $sink connect $feed
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    puts [format "late link %s taken out, %.3f ns" $name $saving]
    incr removed
  }
  puts [format "%d late links taken out, median leaf %.3f ns" $removed $median]
  return $removed
}

proc clock_leaves_below {inst} {
  set leaves {}
  foreach iterm [[[$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[regexp {__(clkbuf|sdlclkp)_} $master]} {
      set more [clock_leaves_below $load]
      if {[llength $more] == 0} {
        lappend leaves [$load getName]
      }
      lappend leaves {*}$more
    } elseif {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      lappend leaves [$inst getName]
    }
  }
  return [lsort -unique $leaves]
}

# ROW FILL
# Every gap of three sites or more takes decap; the one- and two-site gaps that are left take bare fill.
# Decap carries only rails on met1 and its own li1, as fill does, so it goes in after detailed routing.
# The filler command ignores the tie cells' padding, and decap is not exempt from it as fill is. Decap
# that abuts a tie cell makes way for bare fill. Returns the number of decap cells so replaced.
proc fill_rows {} {
  global power_net ground_net
  set block [ord::get_db_block]
  set decap_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
  filler_placement [concat $decap_masters {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}]
  set decap_edges [dict create]
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict set decap_edges [$box yMin],[$box xMin] $inst
      dict set decap_edges [$box yMin],[$box xMax] $inst
    }
  }
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      lappend ties $inst
    }
  }
  set beside_ties 0
  foreach inst $ties {
    set box [$inst getBBox]
    foreach edge [list [$box yMin],[$box xMin] [$box yMin],[$box xMax]] {
      if {[dict exists $decap_edges $edge]} {
        set decap [dict get $decap_edges $edge]
        set decap_box [$decap getBBox]
        dict unset decap_edges [$decap_box yMin],[$decap_box xMin]
        dict unset decap_edges [$decap_box yMin],[$decap_box xMax]
        odb::dbInst_destroy $decap
        incr beside_ties
      }
    }
  }
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  puts "$beside_ties decap cells beside tie cells replaced by fill"
  add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
  add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
  global_connect
  return $beside_ties
}

# Signal wire of the routed layout, and the area of its logic cells (no macro, tap, decap or fill).
proc routed_wire_um {} {
  set block [ord::get_db_block]
  set wire 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire_object [$net getWire]
    if {$wire_object ne "NULL"} {
      set wire [expr {$wire + [$wire_object getLength]}]
    }
  }
  return [expr {$wire / double([$block getDbUnitsPerMicron])}]
}

proc logic_cell_area_um2 {} {
  set block [ord::get_db_block]
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]
}

# EXTRACTION AND REPORTS
# Extracted with the kit's maximum RC rules for the slow corner and its minimum for the fast one, the
# parasitics written to out and read back for both corners. Writes timing.rpt and electrical.rpt and
# returns setup WNS, setup TNS, hold WNS and the count of slew, capacitance and fanout violations.
# The timer reports no slew on nets held by case analysis, which sign-off checks all the same, so the
# electrical report comes last, with the case lifted, and the case is set again after it.
proc extract_and_report {out} {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  foreach {corner rules} {ss max ff min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $out/mos_$corner.spef
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $out/mos_$corner.spef
  }
  set setup_wns [sta::worst_slack_cmd max]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_clock_latency -digits 3
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/timing.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $out/timing.rpt
  report_design_area
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set file [open $out/electrical.rpt]
  set electrical [regexp -all {\(VIOLATED\)} [read $file]]
  close $file
  return [list $setup_wns $setup_tns $hold_wns $electrical]
}

# Buffers and inverters behind the scan enable and test mode ports, and the nets that they drive. Timing
# repair runs with both ports held by case analysis, sees no slew on these nets, and may remove their
# buffers and string its own in their place: in the reduced revision it left a leaf of 16 scan enable
# pins over 822 um behind a buf_2 at the mouth of channel B (3.2 ns of slew at global route).
proc case_port_network {} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  set pending {}
  foreach port {scan_en test_mode} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend cells [$inst getName]
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      }
    }
  }
  return [list $cells $nets]
}

# The design at the slow and the fast corner: technology, cells and SRAM (whose typical view serves
# both corners), then the stage's input database.
proc read_design_ss_ff {} {
  global tech_lef cell_lef sram_lef slow_lib sram_lib
  set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
  define_corners ss ff
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_liberty -corner ss $slow_lib
  read_liberty -corner ss $sram_lib
  read_liberty -corner ff $fast_lib
  read_liberty -corner ff $sram_lib
  read_db $::env(STAGE_INPUT)
}

# Markers that the detailed router left in its report; none without a report.
proc router_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  return $markers
}

# The routed layout's figures into out/summary.rpt, after the stage's own head lines: markers,
# antenna nets, wire, cell area, and slack and electrical violations once extracted
# (extract_and_report). Returns setup WNS, hold WNS and the count of electrical violations.
proc layout_summary {out head markers antenna_nets} {
  set wire_um [routed_wire_um]
  set cell_area_um2 [logic_cell_area_um2]
  lassign [extract_and_report $out] setup_wns setup_tns hold_wns electrical
  set summary [open $out/summary.rpt w]
  foreach line $head {
    puts $summary $line
  }
  puts $summary "router markers $markers"
  puts $summary "antenna nets $antenna_nets"
  puts $summary [format "wire length %.0f um" $wire_um]
  puts $summary [format "cell area %.0f um2" $cell_area_um2]
  puts $summary "setup WNS [sta::format_time $setup_wns 3] ns"
  puts $summary "setup TNS [sta::format_time $setup_tns 3] ns"
  puts $summary "hold WNS [sta::format_time $hold_wns 3] ns"
  puts $summary "slew, capacitance and fanout violations $electrical"
  close $summary
  return [list $setup_wns $hold_wns $electrical]
}
