# LIBRARIES
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
set sram_lib $::env(MACRO_VIEWS)/${sram_master}_TT_1p8V_25C.lib

# FLOORPLAN
# 41% utilisation at the first placement. The height puts the north banks' top edges within a row of the
# core's north edge, with the banks' top edges on the 6.9 um grid.
set die_box {0 0 2750 951.2}

# PINS
# North and south pins end at the logic region's east edge, so that clk, near the span's west end, sits
# above the middle of the logic region, where the clock tree branches.
set pin_span_x {975 1747}

# SPARES
# Register islands by the median of their unit's cells in the first placement.
set register_islands {
  regs    {u_regs.*}                 {609 403}
  score   {u_score.*}                {752 568}
  stream  {u_stream.*}               {874 133}
  control {u_jacobi.* u_arbiter.*}   {1242 445}
}                                      ;# control: midway between u_jacobi and u_arbiter
