# IRQ
# irq's clear pin leaves the tree's first level for its third, 190 um away, which takes two buffers off
# its path. Only metal and vias change.
eco_connect {u_regs.irq$_DFF_PP0_/RESET_B} reset_tree_axi_level3_buffer71/X

# BANK CLOCKS
# Half of the capacitance of bank 0's gated clock net is coupling to the bank's own nets beside it, which
# left its noise bound 0.023 of the supply inside the receiver's margin. Bank 0's and bank 1's gated
# clock nets are routed again with double spacing.
eco_space {g_bank[0].u_bank._0033_}
eco_space {g_bank[1].u_bank._033_}
