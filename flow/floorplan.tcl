source flow/settings.tcl
set out $::env(STAGE_DIR)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $::env(NETLIST)
link_design mos
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/procs.tcl
source flow/outline.tcl

# SCAN
source flow/scan_swap.tcl

# CHECKPOINT
write_db $out/mos.odb
write_def $out/mos.def
write_verilog $out/mos.v
report_design_area
