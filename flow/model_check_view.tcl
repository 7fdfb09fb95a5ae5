source flow/settings.tcl
set corner $::env(MODEL_CORNER)
set handoff $::env(HANDOFF_DIR)
set out $::env(CHECK_DIR)

# DESIGN
# The session that writes the model, without writing it: the hand-off netlist, that corner's
# parasitics and the view's constraints, which have no driving cells.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_verilog $handoff/mos.v
link_design mos
read_spef $handoff/mos_$corner.spef

set ::clock_tree_built 1
read_sdc $handoff/work/view.sdc
set_propagated_clock [all_clocks]

# HOLD AS THE MODEL SESSION SEES IT
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 4 > $out/view_hold.rpt

# Each port's hold with an ideal driver, the block's own margin against its budget
source flow/model_check_ports.tcl
write_port_slacks $out/view_ports.tsv
