# LIBRARIES
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# run-time copy of the typical-only SRAM view, without its 0.04 ns pin slew limit
set sram_lib $::env(MACRO_VIEWS)/${sram_master}_TT_1p8V_25C.lib
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# FLOORPLAN
set die_box {0 0 3100 1006}
set core_inset 10
set corridor_width 25                ;# routing corridor west of column A
set gap_width 30                     ;# between columns B and C
set macro_halo 6
set sram_row_grid 6.9                ;# macro top edges sit this far above a multiple of the grid
set sram_row_lift 0.8
set mouth_depth 30                   ;# soft blockage at each channel opening into the logic
set mouth_openings {A:east B:west}

# Banks in instance-name order: bank 2k is the north bank of column k, bank 2k + 1 the south bank.
# The register block (about 2,600 cells) does not fit column A's channel beside two banks'
# pipelines, so it is left to the placer, which puts it by the west pins.
set fence_regs {}
set fence_banks {{g_bank*0*.u_bank.* g_bank*1*.u_bank.*} {g_bank*2*.u_bank.* g_bank*3*.u_bank.*} {g_bank*4*.u_bank.* g_bank*5*.u_bank.*}}

# PINS
set pin_span_x {728 1500}            ;# north and south pins, kept by the reduced outline too
set west_pin_reach 75                ;# from column A's channel centre line; the limit is 150
set pin_layer_vertical met2
set pin_layer_horizontal met3
set north_pins {scan_in* scan_en test_mode rst_n clk snap_valid snap_ready snap_last snap_tag* snap_data*}
set south_pins {res_valid res_ready res_last res_data* scan_out*}
set west_pins {axi_clk_en axi_rst_n s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
set east_pins {frame_sync irq}
set east_pin_pitch 6.8

# POWER
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap4_offset 13.57
# met5 straps continue the top-level grid across the block and are its supply pins
set strap5_width 3.2
set strap5_pitch 54.4
set strap5_offset 27.2

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4

# PLACEMENT
set place_density 0.60
set scan_chains 8
set scan_band 20                     ;# row band height of the chain's serpentine, um
set sync_first_stage {u_clock_reset.*.stage1*}

# CLOCK TREE
set cts_hold_margin 0.1              ;# hold margin of the repair after the tree, ns

# A level with an outline and macro of its own sets its differences in a file of its own, named by the
# make file that runs its stages.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
