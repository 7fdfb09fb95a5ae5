source flow/settings.tcl
set out $::env(STAGE_DIR)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(STAGE_INPUT)

source flow/grid.tcl

# CHECKS
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $out/grid_$net.rpt
}

# CHECKPOINT
write_db $out/mos.odb
write_def $out/mos.def
