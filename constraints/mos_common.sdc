# ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs (the 2 KB macro, or the 1 KB macro of the derivative) have only a typical view, so their arcs
# carry twice the derate of the cells.
set sram_cell [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late 1.10 -cell_delay $sram_cell

# TRANSITION LIMIT
# The SRAM view limits addr and wmask to 0.04 ns, which no driver meets at the slow corner. OpenSTA takes
# a transition limit on the design, not on pins, so sign-off holds the banks' pins to the cells' own 1.5 ns
# from here. The flow reads a copy of the view with the limit raised to 0.5 ns.
set_max_transition 1.5 [current_design]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Snapshot stream, north
set snap_inputs [get_ports {snap_valid snap_data* snap_last snap_tag*}]
set_input_delay {*}$core_outside -max 5.3 $snap_inputs
set_input_delay {*}$core_outside -min 0 $snap_inputs
set_output_delay {*}$core_outside -max 5.3 [get_ports snap_ready]
set_output_delay {*}$core_outside -min 0 [get_ports snap_ready]

# Result stream, south
set res_outputs [get_ports {res_valid res_data* res_last}]
set_input_delay {*}$core_outside -max 6.0 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 6.0 $res_outputs
set_output_delay {*}$core_outside -min 0 $res_outputs

# Register port, west, on axi_clk
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                           s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
                            s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 14.7 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 14.7 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Frame, interrupt and AXI4-Lite clock phase, east and west
set_input_delay {*}$core_outside -max 6.7 [get_ports {frame_sync axi_clk_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {frame_sync axi_clk_en}]
set_output_delay {*}$core_outside -max 6.7 [get_ports irq]
set_output_delay {*}$core_outside -min 0 [get_ports irq]

# RESETS
# Both resets enter two-stage synchronisers without a reset of their own, so they are timed as data and
# take no exception. rst_n gets the control pins' budget on clk. axi_rst_n comes from the SoC's
# AXI4-Lite domain and gets the register port's budget on axi_clk.
set_input_delay {*}$core_outside -max 6.7 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max 14.7 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]
