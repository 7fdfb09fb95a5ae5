source flow/settings.tcl
source flow/procs.tcl

# Both resets assert through the flops' clear and preset arcs, which the timer leaves out unless asked, so
# repair would never see a late reset edge to a port or a register.
set sta_preset_clear_arcs_enabled 1
set out $::env(STAGE_DIR)

# DESIGN
read_design_ss_ff
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

# MACRO GATES
# The tree builder hung each macro's gate low in the tree by the macro, so the macros were clocked
# 3.40 to 4.12 ns at ss against 3.57 to 3.91 ns for the registers, over the 4.0 ns insertion target.
# Each macro gate takes the clock of its bank's pipeline gate in the channel, as the macro pins did in
# release 1.3, and drives the macro's wire through a clkbuf_16 beside it.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  set bank [regsub {\.u_sram\.u_macro$} [$inst getName] {}]
  set macro_gate [$block findInst $bank.u_macro_gate.u_cell]
  set bank_gate [$block findInst $bank.u_gate.u_cell]
  if {$macro_gate eq "NULL" || $bank_gate eq "NULL"} {
    error "macro gates: no gate pair in $bank"
  }
  set clock [$macro_gate findITerm CLK]
  $clock disconnect
  $clock connect [[$bank_gate findITerm CLK] getNet]
  $macro_gate swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
  lassign [$bank_gate getLocation] gate_x gate_y
  $macro_gate setLocation $gate_x [expr {$gate_y + 2720}]
  if {[$bank_gate getGroup] ne "NULL" && [$macro_gate getGroup] eq "NULL"} {
    [$bank_gate getGroup] addInst $macro_gate
  }
  set macro_pin [get_pins [$inst getName]/clk0]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $macro_pin \
    -location [list [expr {$gate_x / 1000.0}] [expr {($gate_y - 2720) / 1000.0}]] \
    -buffer_name macro_clock_$moved -net_name macro_clock_$moved
  if {[$bank_gate getGroup] ne "NULL"} {
    [$bank_gate getGroup] addInst [[[[$inst findITerm clk0] getNet] getFirstOutput] getInst]
  }
  incr moved
}
puts "macro gates moved to their banks' gate clocks: $moved"

# REGISTER-PORT RESET ROOT
# At the port reset's assertion the clear arc of irq's flop drives the irq pin, 2.2 mm east of the
# synchroniser, and came 0.206 ns late for the east budget at ss; the tree's root mux, a mux2_1, took
# 0.82 ns of it. The root mux becomes a mux2_4, which repair may not size down again.
set stage [$block findInst {u_clock_reset.u_axi_reset.stage2$_DFF_P_}]
if {$stage eq "NULL"} {
  error "reset root: no register-port synchroniser"
}
set roots 0
foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster sky130_fd_sc_hd__mux2_4]
    set_dont_touch [get_cells [$inst getName]]
    incr roots
  }
}
if {$roots != 1} {
  error "reset root: $roots muxes behind the register-port synchroniser"
}
puts "register-port reset root: mux2_4"

# TRUNK
# The tree builder left the root buffer by the clk pin with a single load, the first buffer of its
# tree 1 mm away in the logic region, whose two loads sit within 180 um of it. Every register paid both
# buffers, 0.40 and 0.39 ns at ss. A buffer that is the root's only load is taken out and its loads join
# the root's net, so the root drives the tree's first split. With the steps below, the routed tree then
# came 3.47 to 3.82 ns at ss with 0.36 ns of skew.
take_out_trunk_links clk

# SRAM CLOCKS
# Twice the spacing keeps the coupling onto the SRAM clock nets within their noise margin, as in the
# 90 MHz grade.
create_ndr -name noise_spacing -spacing *2
set spaced 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  assign_ndr -ndr noise_spacing -net [[[$inst findITerm clk0] getNet] getName]
  incr spaced
}
puts "SRAM clock nets with twice the spacing: $spaced"

# LATE TREE
# Once routed the tree came 3.75 to 4.44 ns at ss (clk skew 0.69 ns) against the plan's 4.0 and 0.5 ns:
# 77 gates put two or three more levels above most registers than in release 1.3, and the gated
# branches were the latest (the arbiter's answer and command registers, the working array). Every gate
# becomes an sdlclkp_4, every clock buffer on any branch whose edge is slower than 0.12 ns on global
# routes a clkbuf_16, then the late links are taken out and the early leaves trimmed as in the
# derivative's clock stage. Routed, and before the trunk above was shortened, this gave 3.73 to 4.08 ns
# at ss (skew 0.35 ns), with the arbiter's command registers latest.
# Release 1.8's new run came 3.10 to 3.66 ns routed (skew 0.551 ns) with the banks' pipelines earliest, so
# the trim takes leaves 0.15 ns ahead of the median.
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_\[12\] [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
  }
}
set_global_routing_layer_adjustment met1-met2 0.2
set_global_routing_layer_adjustment met3-met4 0.05
global_route -allow_congestion
global_route -start_incremental
speed_late_branches -10.0 0.12 global_routing
global_route -end_incremental -allow_congestion
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  set removed [bypass_late_links 0.15 0.35 global_routing]
  global_route -end_incremental -allow_congestion
  if {$removed == 0} {
    break
  }
}
for {set round 0} {$round < 4} {incr round} {
  global_route -start_incremental
  trim_early_leaves 0.15 global_routing
  global_route -end_incremental -allow_congestion
}
estimate_parasitics -global_routing
set latest [clock_leaf_arrivals latest]
set earliest [clock_leaf_arrivals earliest]
puts [format "tree on global routes: earliest register %.3f ns, latest %.3f ns at ss" \
  [tcl::mathfunc::min {*}[dict values $earliest]] [tcl::mathfunc::max {*}[dict values $latest]]]

# CLOCK TRUNKS AND RESET TREES
# The noise bound kept only 0.016 of the supply to the margin on clknet_4_3_0_clk, a 900 um trunk on
# met3 and met4 with 44% of its capacitance to neighbours at minimum spacing, and other trunks and the
# long core reset nets came within 0.05 once the tree changed. Every clock net above the leaves, from
# the clk port through buffers and gates, and every reset tree net is routed with twice the spacing.
set pending [list [[$block findBTerm clk] getNet]]
set trunks 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set below {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {__(clkbuf|sdlclkp)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend below [$pin getNet]
      }
    }
  }
  if {[llength $below] > 0} {
    assign_ndr -ndr noise_spacing -net [$net getName]
    incr trunks
    lappend pending {*}$below
  }
}
set resets 0
foreach net [$block getNets] {
  if {[string match reset_tree_* [$net getName]]} {
    assign_ndr -ndr noise_spacing -net [$net getName]
    incr resets
  }
}
puts "twice the spacing: $trunks clock nets above the leaves, $resets reset tree nets"

# REPAIR
# The paths through the clear arcs are timed here too, so the long wire from irq's flop to its east pin
# is buffered for the port reset's assertion as well.
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $cts_hold_margin

# LEGALISATION
# Only the moved gates, their buffers and the repair's cells move; every other cell keeps its place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *u_macro_gate* $name]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing $name]
      && [dict get $existing $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences_in_place
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $out/placement.rpt

# TIMING
estimate_parasitics -placement
set report [open $out/clock.rpt w]
set latest [clock_leaf_arrivals latest]
set earliest [clock_leaf_arrivals earliest]
puts $report [format "clk leaves %d, earliest register %.3f ns, latest %.3f ns on placement wires at ss" [dict size $latest] \
  [tcl::mathfunc::min {*}[dict values $earliest]] [tcl::mathfunc::max {*}[dict values $latest]]]
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    set pin [get_pins [$inst getName]/clk0]
    puts $report [format "%s %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
close $report
set timing [open $out/timing.rpt w]
puts $timing "setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $timing "setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $timing "hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
close $timing

# CHECKPOINT
write_db $out/mos.odb
write_def $out/mos.def
