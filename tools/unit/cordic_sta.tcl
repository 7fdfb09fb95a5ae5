set root [file normalize [file join [file dirname [info script]] .. ..]]
set out [expr {[info exists ::env(CORDIC_BUILD)] ? $::env(CORDIC_BUILD) : "$root/build/unit_jacobi/cordic"}]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set goal [expr {[info exists ::env(CORDIC_GOAL)] ? $::env(CORDIC_GOAL) : "balanced"}]

# SCAN FLOPS
# Each flop of the synthesized netlist becomes its scan twin with the scan input held low, so that
# the data path goes through the scan mux as it will after insertion.
set source [open $out/mos_cordic_$goal.v]
set netlist [read $source]
close $source
foreach {plain scan} {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp} {
  regsub -all "sky130_fd_sc_hd__${plain}_(\[0-9\]) (\[^(\]+)\\(" $netlist \
    "sky130_fd_sc_hd__${scan}_\\1 \\2( .SCD(1'b0), .SCE(1'b0)," netlist
}
set target [open $out/mos_cordic_${goal}_scan.v w]
puts $target $netlist
close $target

read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $out/mos_cordic_${goal}_scan.v
link_design mos_cordic
read_sdc $root/tools/unit/cordic.sdc

# 5% on-chip variation, late paths slower and early paths faster
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# WIRES
# There is no layout yet: each net gets 2.5 fF and 2 fF for every pin that it drives, about
# 15 um plus 12 um a sink of met1 and met2.
foreach net [get_nets *] {
  set sinks [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set_load [expr {0.0025 + 0.002 * $sinks}] $net
}

report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 3
# the vectoring loop alone, register to register
report_checks -path_delay max -from [get_cells {x[* y[* step_select*}] -to [get_pins {x[*/D y[*/D}] -fields {fanout} -digits 3
# the rounded pair into the output registers
report_checks -path_delay max -from [get_cells {pair_cosine[* pair_sine[* step_select* y[*}] -to [get_pins {cosine[*/D sine[*/D}] -fields {fanout} -digits 3
report_checks -path_delay max -format end -group_path_count 8 -digits 3
report_wns -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
exit
