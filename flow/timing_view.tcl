source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $::env(FINAL_ODB)
read_spef $out/mos_$corner.spef

# CONSTRAINTS
# The view's SDC has no driving cells: the model would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -library_name mos_$corner $out/mos_$corner.lib

# SLACK AT THIS CORNER
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
