source flow/settings.tcl
source flow/procs.tcl

# Both resets assert through the flops' clear and preset arcs, which the timer leaves out unless asked, so
# repair would never see a late reset edge to a port or a register.
set sta_preset_clear_arcs_enabled 1
set out $::env(STAGE_DIR)
# run-time copy of the SRAM LEF with a gate area on every input pin
set sram_lef $::env(MACRO_VIEWS)/$sram_master.lef

# DESIGN
read_design_ss_ff
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]

# ANTENNA GATE AREAS
# The database keeps the SRAM master that it was floorplanned with, whose pins have no gate area,
# so the router would see no antenna rule at them. The areas of the run-time LEF copy go onto it.
set file [open $sram_lef]
set gate_areas {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
    dict set gate_areas $pin $area
  }
}
close $file
set sram [[ord::get_db] findMaster $sram_master]
dict for {pin area} $gate_areas {
  set mterm [$sram findMTerm $pin]
  if {![$mterm hasDefaultAntennaModel]} {
    [$mterm createDefaultAntennaModel] addGateAreaEntry $area
  }
}
set bare_pins {}
foreach mterm [$sram getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
    lappend bare_pins [$mterm getName]
  }
}
if {[llength $bare_pins] > 0} {
  error "SRAM input pins without antenna gate area: $bare_pins"
}

# GLOBAL ROUTING
# Signals stay on met1 to met4, since met5 carries only the top-level grid. A reserve of 0.45 on met1
# and 0.35 on met2 left too few horizontal tracks through channel B, and the nets to column C went round
# the banks along the die edges, up to 2 mm for 0.8 mm, and broke the slew limit once extracted.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1-met2 0.2
set_global_routing_layer_adjustment met3-met4 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc overflow {report} {
  set tracks 0
  set edges 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage missing]} {
        incr edges
        incr tracks $missing
      }
    }
    close $file
  }
  return [list $tracks $edges]
}

# Overflow here is counted against the derated capacity, so it eats into the reserve for pin access
# rather than into real tracks. It is reported, and the detailed router's markers decide.
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
lassign [overflow $out/congestion.rpt] first_overflow first_edges

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Long nets in the far channels came out 0.1 to 0.15 ns over the 1.5 ns slew limit once extracted with
# the maximum RC rules, and sign-off's extraction reads a few percent above the flow's. A net of 880 um
# from the arbiter into channel B read 25% more load extracted than estimated, so the repair keeps 40%
# of each slew limit and 30% of each capacitance limit in hand.
# The timer gives no slew on nets held constant by case analysis, so the scan enable's buffer tree is
# repaired with the case lifted, and a leaf of it reached 1.50 ns once extracted when it was not.
# Timing repair adds and sizes cells after that, so the electrical repair runs once more behind it.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin 40 -cap_margin 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -hold -hold_margin 0.1
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin 40 -cap_margin 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
join_fences_in_place
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt
lassign [overflow $out/congestion_repair.rpt] overflow_tracks overflow_edges

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose -report_file_name $out/placement.rpt

# DETAILED ROUTING
detailed_route -output_drc $out/drc.rpt -verbose 1
set markers [router_markers $out/drc.rpt]

# DECAP AND FILL
fill_rows
check_placement -verbose -report_file_name $out/placement_fill.rpt
source flow/decap_report.tcl
set antenna_nets [check_antennas -report_file $out/antenna.rpt]

# CHECKPOINT
# Written before extraction, which drops the router's patches, and named mos.odb only once the
# checks below pass.
write_db $out/routed.odb
write_def $out/routed.def

# FIGURES
lassign [layout_summary $out [list "overflow $first_overflow tracks on $first_edges gcell edges, $overflow_tracks on $overflow_edges after repair"] \
  $markers $antenna_nets] setup_wns hold_wns electrical

# FAILURES
# Every figure is written before the stage stops, so a failed run can be read.
if {$markers > 0} {
  error "$markers router markers left after the last iteration, see $out/drc.rpt"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules, see $out/antenna.rpt"
}
# Slew, capacitance and fanout violations are left to the ECO stage, which repairs them on these
# extracted parasitics.
if {$setup_wns < 0 || $hold_wns < 0} {
  error "timing fails after routing, see $out/timing.rpt"
}
file rename -force $out/routed.odb $out/mos.odb
file rename -force $out/routed.def $out/mos.def
