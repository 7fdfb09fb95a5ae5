source flow/settings.tcl
set out $::env(HANDOFF_DIR)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FINAL_DEF)

# NETLIST
# The top level joins VDD and VSS to its grid and runs LVS on the block, so every cell's supply
# pins are written. Fill and tap cells hold no devices and are left out. Decap cells hold devices, so they
# stay, though the final netlist leaves them out with the fill.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd)_} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical_cells $out/mos.v

# PARASITICS
# The technology LEF gives the cuts no resistance, so the kit's figures per cut are set here.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $out/mos_$corner.spef
}
