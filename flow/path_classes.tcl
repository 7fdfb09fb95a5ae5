source flow/settings.tcl
source flow/procs.tcl
set out $::env(STAGE_DIR)
set stage $::env(PATH_STAGE)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# A placement is timed on estimated wires with ideal clocks, a built tree on its global routes with the
# routing stage's layer reserve, and a routed layout on its extracted parasitics at ss.
if {$stage eq "place"} {
  estimate_parasitics -placement
} elseif {$stage eq "routed"} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  set_propagated_clock [all_clocks]
  set_global_routing_layer_adjustment met1-met2 0.2
  set_global_routing_layer_adjustment met3-met4 0.05
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# CLASSES
# Each class is a set of start and end points; an empty side is left open. From release 1.8 the scoring
# unit holds its settings from a detection's first eigenvalue, so the slot pointer's path that ended at
# the score value ends at the held settings.
set classes {
  "slot pointer to held settings" {cells u_slots.solve_pointer*} {cells u_score.held_*}
  "angle unit into the lane"     {cells u_jacobi.u_cordic.sine*} {cells u_jacobi.gen_lane*.u_lane.sa_low*}
  "angle unit, any"              {cells u_jacobi.u_cordic.*}     {}
  "working array read muxes"     {}                              {cells u_jacobi.u_array.read_data_*}
  "working array writes"         {}                              {cells u_jacobi.u_array.gen_group*}
  "rotation lane"                {cells u_jacobi.gen_lane*}       {}
  "jacobi control"               {}                              {cells u_jacobi.*}
  "score"                        {}                              {cells u_score.*}
  "bank pipelines"               {}                              {cells g_bank*}
  "from the banks"               {cells g_bank*}                 {}
  "arbiter"                      {}                              {cells u_arbiter.*}
  "covariance MAC"               {}                              {cells u_cmac.*}
  "smoothing"                    {}                              {cells u_smooth.*}
  "slots"                        {}                              {cells u_slots.*}
  "stream"                       {}                              {cells u_stream.*}
  "registers"                    {}                              {cells u_regs.*}
  "north ports in"               {ports snap_valid snap_last snap_tag* snap_data*} {}
  "north ports out"              {}                              {ports snap_ready}
  "south ports in"               {ports res_ready}               {}
  "south ports out"              {}                              {ports res_valid res_last res_data*}
  "west ports in"                {ports s_axi_*}                 {}
  "west ports out"               {}                              {ports s_axi_*}
  "east ports in"                {ports frame_sync axi_clk_en}   {}
  "east ports out"               {}                              {ports irq}
}

proc point_objects {side} {
  if {[llength $side] == 0} {
    return {}
  }
  set kind [lindex $side 0]
  set objects {}
  foreach pattern [lrange $side 1 end] {
    if {$kind eq "cells"} {
      set found [get_cells -quiet $pattern]
    } else {
      set found [get_ports -quiet $pattern]
    }
    if {[llength $found] == 0} {
      error "no $kind match $pattern"
    }
    lappend objects {*}$found
  }
  return $objects
}

# REPORT
# Classes within 0.3 ns of failing get their worst path in full.
set detailed {}
set report [open $out/path_classes.rpt w]
puts $report [format "%-30s %10s %10s  %s" class "slack ns" "under 0" "worst path"]
foreach {name from to} $classes {
  set arguments [list -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set from_objects [point_objects $from]
  set to_objects [point_objects $to]
  if {[llength $from_objects]} {
    lappend arguments -from $from_objects
  }
  if {[llength $to_objects]} {
    lappend arguments -to $to_objects
  }
  set ends [find_timing_paths {*}$arguments]
  if {[llength $ends] == 0} {
    error "no path in class $name"
  }
  set worst ""
  set failing 0
  foreach end $ends {
    set slack [$end slack]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < [$worst slack]} {
      set worst $end
    }
  }
  set pins [lreverse [[$worst path] pins]]
  set start [lindex $pins 0]
  foreach pin $pins {
    if {[regexp {/(CLK|GCLK|clk0|clk1)$} [get_full_name $pin]]} {
      set start $pin
    }
  }
  set finish [lindex $pins end]
  puts $report [format "%-30s %10.3f %10d  %s -> %s" $name [sta::time_sta_ui [$worst slack]] $failing \
    [get_full_name $start] [get_full_name $finish]]
  if {[$worst slack] < [sta::time_ui_sta 0.3]} {
    lappend detailed $start $finish
  }
}
close $report
puts [exec cat $out/path_classes.rpt]
with_output_to_variable text {
  foreach {start finish} $detailed {
    report_checks -path_delay max -from $start -to $finish -fields {slew cap fanout} -digits 3
  }
}
set file [open $out/path_classes_paths.rpt w]
puts $file $text
close $file
