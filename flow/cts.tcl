source flow/settings.tcl
source flow/procs.tcl

# Both resets assert through the flops' clear and preset arcs, which the timer leaves out unless asked, so
# repair would never see a late reset edge to a port or a register.
set sta_preset_clear_arcs_enabled 1
set out $::env(STAGE_DIR)

# DESIGN
# The SRAM has only a typical view, which serves both corners. The SDC derates it.
read_design_ss_ff
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so its load and drive are the block's and not the
# logic's. Clock and case-analysis inputs are left out by the command.
buffer_ports -inputs -outputs

# The west and east pins face channels A and C, whose rows belong to the fences. A port buffer outside
# the fence was legalised up to 1.4 mm from its pin, and the wire in between became one lumped load in
# the timing model (frame_sync hold 0.16 ns optimistic at ss). A buffer within port_fence_reach of a
# fence joins it at the nearest point inside.
set port_fence_reach 50.0
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend port_buffers [$iterm getInst]
  }
}
set joined 0
foreach inst [lsort -unique $port_buffers] {
  if {[$inst getGroup] ne "NULL" || ![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} {
      continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$distance > $port_fence_reach * [$block getDbUnitsPerMicron]} {
      continue
    }
    $group addInst $inst
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}] \
      [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    incr joined
    break
  }
}
puts "$joined port buffers join the fence beside their pin"

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked apart from the registers that
# launch into them. They leave the clock net here and join the register tree afterwards. A macro clock
# pin that a clock gate or a tie cell drives already is left on its net.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {[[$iterm getNet] getName] ne "clk"} {
      continue
    }
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# One root, clk. The AXI4-Lite gate and the unit gates are balanced against the free-running branch.
# Buffers of the clkbuf family only: the plain buffers that the builder picks alone gave 2.8 to 5.8 ns
# of latency and 3 ns of skew behind the gates.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.4
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr none
report_cts -out_file $out/cts.rpt

# Each SRAM joins the net that clocks the nearest clock gate, which for clk0 is its own bank's gate in
# the channel. No ungated register lies near a bank, so a leaf of the free-running branch would take up
# to 1 mm of wire. A buffer beside the gate takes the macro's wire, which else slowed the edge at the
# gates of banks 4 and 5 to 1.1 ns. The macro is then clocked about as early as the gate.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set index 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 0
  foreach gate $gates {
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $gate
      set best_distance $distance
    }
  }
  set net [[$best findITerm CLK] getNet]
  $iterm connect $net
  lassign [$best getLocation] gate_x gate_y
  set macro_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $macro_pin \
    -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index
  if {[$best getGroup] ne "NULL"} {
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        [$best getGroup] addInst [$pin getInst]
      }
    }
  }
  puts [format "%s: %s, beside %s, %.0f um" [get_full_name $macro_pin] [$net getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
  incr index
}

# GATED BRANCHES IN THE CHANNELS
# Clock buffers join no fence, so the legaliser put the root of each bank's gated branch in the logic
# region, up to 720 um from its gate and its registers, and the bank's clock pins saw 0.55 ns of slew.
# Each buffer behind a fenced gate joins the gate's fence at the centre of its loads.
proc clock_buffers_behind {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      lappend cells $inst
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend cells {*}[clock_buffers_behind [$pin getNet]]
        }
      }
    }
  }
  return $cells
}
foreach gate $gates {
  set group [$gate getGroup]
  if {$group eq "NULL"} {
    continue
  }
  set buffers [clock_buffers_behind [[$gate findITerm GCLK] getNet]]
  foreach buffer $buffers {
    set xs {}
    set ys {}
    foreach pin [$buffer getITerms] {
      if {[$pin isOutputSignal]} {
        foreach load [[$pin getNet] getITerms] {
          if {[$load isInputSignal]} {
            lassign [$load getAvgXY] found x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    $group addInst $buffer
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  puts "[$gate getName]: [llength $buffers] clock buffers join [$group getName]"
}

# PORT BUDGETS
# Port delays count from the mean arrival of the built tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# LATE BRANCHES
# With the reset trees in place, bank 1's gated branch came 0.39 ns behind the median leaf at this
# stage and 0.40 ns once routed (clk skew 0.529 ns): the clkbuf_4 in front of its gate and the clkbuf_8
# behind it, which drives 13 leaves, gave edges of 0.24 and 0.39 ns.
speed_late_branches 0.25 0.2

# EARLY LEAVES
# Eleven free-running leaves nearest the root and three gated groups of the working array came 0.1 ns
# ahead of the rest once routed, and took clk's skew to 0.51 ns against the 0.5 ns target.
trim_early_leaves 0.20

# REPAIR
# scan_en and test_mode are constant in both modes, so plain repair leaves their nets alone and the
# far banks' scan enables saw 1.96 ns of slew at sign-off. Each gets a buffer tree of its own here.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -hold -hold_margin $cts_hold_margin

# LEGALISATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
join_fences_in_place
detailed_placement
check_placement -verbose -report_file_name $out/placement.rpt

# TIMING
estimate_parasitics -placement
set timing [open $out/timing.rpt w]
puts $timing "setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $timing "setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $timing "hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
close $timing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $out/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $out/timing.rpt
report_design_area

# CHECKPOINT
write_db $out/mos.odb
write_def $out/mos.def
