# ACTIVE SETS
# The set and clear pins of the active sets' criterion and floor shift sat beside the tree's top buffer but
# were reached through all five levels. Three move onto that buffer, which takes four buffers and 560 um
# of tree off their paths; set_floor_shift[9] follows at the end.
eco_connect {u_regs.set_floor_shift[4]$_DFFE_PP1P_/SET_B
  u_regs.set_criterion[0]$_DFFE_PP0P_/RESET_B u_regs.set_criterion[1]$_DFFE_PP0P_/RESET_B} \
  reset_tree_axi_level5_buffer78/X

# IRQ
# irq's flop sits at its pin on the east edge, 2,270 um from the synchroniser, and its clear pin was fed
# through four levels of the tree and four repeaters. One buf_16 in column B's channel band now carries
# it from the tree's top buffer in two spans of about 1,130 um; two or three buffers came out slower.
eco_buffer clear_eco_irq_1 sky130_fd_sc_hd__buf_16 1980.0 557.0 reset_tree_axi_level1_buffer65/X {u_regs.irq$_DFF_PP0_/RESET_B}
eco_connect {clear_eco_irq_1/A} reset_tree_axi_level5_buffer78/X

# The repeaters and the first-level buffer that fed irq alone are left without a load, and go.
foreach buffer {reset_tree_axi_level1_buffer65 reset_repeater_irq_47065 reset_repeater_irq_37066
    reset_repeater_irq_27067 reset_repeater_irq_17068} {
  eco_remove_buffer $buffer
}

# The test-mode mux at the tree's root drove the tree at 0.81 ns; a mux2_4 takes 0.24 ns off every branch.
eco_resize u_regs._1733_ sky130_fd_sc_hd__mux2_4

# irq's flop drove a buffer 250 um west beside its port buffer, which slowed its clear arc by 0.4 ns.
# That buffer moves beside the flop, and the port buffer is sized up.
eco_move load_slew5193 3060.0 503.2
eco_resize output5434 sky130_fd_sc_hd__buf_4

# set_floor_shift[9] moves onto the tree's second level, 80 um away. On the top buffer's net the router
# set a contact on its set pin across the cell's own, which broke ct.1_b.
eco_connect {u_regs.set_floor_shift[9]$_DFFE_PP1P_/SET_B} reset_tree_axi_level2_buffer70/X
