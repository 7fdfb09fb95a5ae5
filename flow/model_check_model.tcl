set corner $::env(MODEL_CORNER)
set out $::env(CHECK_DIR)
set wrapper $::env(WRAPPER_DIR)

# WRAPPER
# The model stands for the block inside a wrapper with the same ports. The cell library gives the
# ports' driving cell.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(MODEL_LIB)
read_verilog $wrapper/wrapper.v
link_design mos_wrapper

# CONSTRAINTS
read_sdc $wrapper/wrapper.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# PORT SLACK
source flow/model_check_ports.tcl
set names [write_port_slacks $out/model_ports.tsv]
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 4 > $out/model_hold.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4 > $out/model_setup.rpt
puts "model_check model: [llength $names] ports, $out/model_ports.tsv"
