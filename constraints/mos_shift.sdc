# CORE CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI4-LITE CLOCK
# The gate is found by cell type and instance name, so that one query serves every netlist.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp* && full_name =~ *u_axi_gate*"]
if {[llength $axi_gate] != 1} {
  error "expected one AXI4-Lite clock gate, found [llength $axi_gate]"
}
# test_mode holds the register-port gate open during shift, so axi_clk follows every clk pulse. It keeps its
# own name so that the register port's budgets read as in the functional mode.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
  [get_pins -of_objects $axi_gate -filter "direction == output"]
set_clock_uncertainty -setup 1.2 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and bypasses both reset synchronisers, as the tester needs during shift.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mos_common.sdc]

# SCAN PORTS
# The block keeps 16 ns (40% of the shift period) for each scan port path. The other 24 ns cover the
# neighbour's own 16 ns at the top level, 6.8 ns of wiring between the two and the 1.2 ns uncertainty.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 24.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 24.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
