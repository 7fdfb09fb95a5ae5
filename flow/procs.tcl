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

# A leaf buffer of clk whose earliest register lies more than window ahead of the median leaf gets a
# clkbuf_2 in front. The placement estimate reads the gated banks up to 0.8 ns late, since their clock
# nets carry the SRAM clock buffers, so the median and not the latest leaf is the reference.
proc trim_early_leaves {window} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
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
    if {![dict exists $leaf_arrivals $name] || $arrival < [dict get $leaf_arrivals $name]} {
      dict set leaf_arrivals $name $arrival
    }
  }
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
}
