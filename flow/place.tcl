source flow/settings.tcl
source flow/procs.tcl

# Both resets assert through the flops' clear and preset arcs, which the timer leaves out unless asked, so
# repair would never see a late reset edge to a port or a register.
set sta_preset_clear_arcs_enabled 1
set out $::env(STAGE_DIR)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SPARE CELLS
source flow/spares.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# RESET TREES
source flow/reset_tree.tcl

# CONSTRAINT CHECKS
# Open SCD pins count as unconstrained, so this waits for the stitch.
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set report [open $out/unconstrained.rpt]
set unconstrained [read $report]
close $report
if {[regexp {Warning: There (is|are) (\d+) unconstrained} $unconstrained -> verb number]} {
  error "$number unconstrained endpoints, see $out/unconstrained.rpt"
}

# REPAIR AND LEGALISATION
# Repair buffers scan_en for load like any other net. Its own balanced tree comes with the clock tree.
estimate_parasitics -placement
repair_design
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
join_fences_in_place
detailed_placement
check_placement -verbose -report_file_name $out/placement.rpt

# Every supply pin of every cell must sit on its net.
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins left unconnected"
}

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
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $out/timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $out/timing.rpt
report_design_area

# CHECKPOINT
write_db $out/mos.odb
write_def $out/mos.def
write_verilog -remove_cells $tap_master $out/mos.v
