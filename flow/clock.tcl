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
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

# TRUNK
# The tree builder leaves the root buffer by the clk pin with a single load, the first buffer of its tree
# 1 mm away in the logic region. Routed, the base came 4.065 ns at ss against the 4.0 ns insertion target
# with it, so the link goes as in the low-power revision's clock stage.
take_out_trunk_links clk

# SRAM CLOCKS
# Twice the spacing keeps the coupling onto the SRAM clock nets within their noise margin, as in the
# 90 MHz grade's clock stage. The reduced outline brings the rule from the base's layout.
if {[$block findNonDefaultRule noise_spacing] eq "NULL"} {
  create_ndr -name noise_spacing -spacing *2
}
set spaced 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      assign_ndr -ndr noise_spacing -net [$net getName]
      incr spaced
    }
  }
}
puts "SRAM clock nets with twice the spacing: $spaced"

# LATE LINKS AND EARLY LEAVES ON GLOBAL ROUTES
# On global routes the derivative's tree came 3.65 to 4.19 ns at ss against the 4.0 ns insertion target,
# and the late leaves sat below chains of clkbuf_4 that each drive one clock buffer (0.43 and 0.47 ns
# above the working array's leaf_10). Routed, the base came 3.50 to 4.07 ns (skew 0.565 ns) and the
# reduced outline 3.66 to 4.24 ns (skew 0.576 ns) without this stage. Such a link on a late branch is taken out where no leaf below would come
# early, and every clock buffer still on a late branch becomes a clkbuf_16. The early leaves are then trimmed as in the tree stage. Each round's changes are routed before
# the next round reads them.
set late_window 0.15
set early_floor 0.35
set trim_window 0.2
set_global_routing_layer_adjustment met1-met2 0.2
set_global_routing_layer_adjustment met3-met4 0.05
global_route -allow_congestion
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  set removed [bypass_late_links $late_window $early_floor global_routing]
  global_route -end_incremental -allow_congestion
  if {$removed == 0} {
    break
  }
}
global_route -start_incremental
speed_late_branches $late_window 0.0 global_routing
global_route -end_incremental -allow_congestion
for {set round 0} {$round < 4} {incr round} {
  global_route -start_incremental
  trim_early_leaves $trim_window global_routing
  global_route -end_incremental -allow_congestion
}

# LEGALISATION
# Only the trim buffers and the resized drivers move; every other cell keeps its place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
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
estimate_parasitics -global_routing
set report [open $out/clock.rpt w]
set latest [clock_leaf_arrivals latest]
set earliest [clock_leaf_arrivals earliest]
puts $report [format "clk leaves %d, earliest register %.3f ns, latest %.3f ns on global routes at ss" [dict size $latest] \
  [tcl::mathfunc::min {*}[dict values $earliest]] [tcl::mathfunc::max {*}[dict values $latest]]]
close $report
set timing [open $out/timing.rpt w]
puts $timing "setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $timing "setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $timing "hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
close $timing

# CHECKPOINT
write_db $out/mos.odb
write_def $out/mos.def
