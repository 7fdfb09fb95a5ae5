# IRQ
# irq's clear pin leaves the tree's first level for its third, 110 um away, which takes two buffers off
# its path. Only metal and vias change.
eco_connect {u_regs.irq$_DFF_PP0_/RESET_B} reset_tree_axi_level3_buffer62/X
