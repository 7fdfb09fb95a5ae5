set root [file normalize [file join [file dirname [info script]] .. ..]]
set out [expr {[info exists ::env(CORDIC_BUILD)] ? $::env(CORDIC_BUILD) : "$root/build/unit_jacobi/cordic"}]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
file mkdir $out
set goal [expr {[llength $argv] > 0 ? [lindex $argv 0] : "balanced"}]

set_thread_count 4

read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $cells/lef/sky130_fd_sc_hd.lef

set_design_rules -same_polarity
read_rtl -top mos_cordic $root/rtl/mos_cordic.sv
link_design mos_cordic
read_sdc $root/tools/unit/cordic.sdc

# The timer adds 5% derates and the scan mux of every flop, which synthesis does not see.
set_clock_uncertainty -setup 1.4 [get_clocks clk]

synthesize -effort high -goal $goal
report_results
report_cell_usage
report_checks -path_count 1
write_verilog -noattr $out/mos_cordic_$goal.v
