# CORE CLOCK, 90 MHz grade
create_clock -name clk -period 11.111 [get_ports clk]
set_clock_uncertainty -setup 0.333 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI4-LITE CLOCK
# The gate is found by cell type and instance name, so that one query serves every netlist.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp* && full_name =~ *u_axi_gate*"]
if {[llength $axi_gate] != 1} {
  error "expected one AXI4-Lite clock gate, found [llength $axi_gate]"
}
# The register port runs on clk gated by axi_clk_en, which the SoC raises in every second core cycle, so
# the gate passes one clk pulse in two and axi_clk rises at edges 1, 5, 9 of clk (period 22.222 ns).
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]
set_clock_uncertainty -setup 0.667 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# MODE
# Functional mode holds scan shift off, since the chains carry no data in use.
set_case_analysis 0 [get_ports scan_en]
# Test mode stays off in use: it opens every clock gate and bypasses both reset synchronisers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mos_common.sdc]

# SCAN PORTS
# The scan ports carry nothing in this mode. They get the east pins' budget so that no endpoint is left
# unconstrained once the chains are stitched.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 6.7 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 6.7 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
