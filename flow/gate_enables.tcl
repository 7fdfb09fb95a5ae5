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

# GATES
# Every integrated clock gate, grouped by its instance name with indices taken out, with the worst
# setup slack of its enable and how many of the group fail.
set groups {}
set count 0
foreach inst [get_cells -hierarchical *] {
  if {![string match *sdlclkp* [get_property $inst ref_name]]} {
    continue
  }
  incr count
  set name [get_full_name $inst]
  set group [regsub -all {\[[0-9]+\]} [regsub {\.u_cell$} $name {}] {[*]}]
  set paths [find_timing_paths -path_delay max -to [get_pins $name/GATE]]
  if {[llength $paths] == 0} {
    error "gate enables: no path ends at $name/GATE"
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $slack 0 $name]
  }
  lassign [dict get $groups $group] gates worst failing worst_name
  incr gates
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_name $name
  }
  dict set groups $group [list $gates $worst $failing $worst_name]
}
if {$count == 0} {
  error "gate enables: no clock gate in the design"
}

set report [open $out/gate_enables.rpt w]
puts $report [format "%-52s %5s %10s %7s  %s" "gate group" gates "slack ns" "under 0" "worst gate"]
set worst_all ""
dict for {group entry} $groups {
  lassign $entry gates worst failing worst_name
  puts $report [format "%-52s %5d %10.3f %7d  %s" $group $gates $worst $failing $worst_name]
  if {$worst_all eq "" || $worst < $worst_all} {
    set worst_all $worst
  }
}
puts $report [format "gate enables: %d gates, worst slack %.3f ns at %s" $count $worst_all $stage]
close $report
puts [exec cat $out/gate_enables.rpt]
