# Change list of metal-only revision 3

# Spares in use, all of island spare_i001
metal_spare spare_i001_dff_0
metal_spare spare_i001_mux2_0
metal_spare spare_i001_xor2_0
metal_spare spare_i001_and2_0
metal_spare spare_i001_or2_0

# New nets
metal_net irq_active_low
metal_net irq_active_low_next
metal_net irq_pin_next
metal_net irq_read_term
metal_net irq_read_merge

# Polarity register and its load multiplexer. eco_net_461 is low in a
# write of IRQ_ENABLE, so A0 takes the write data.
metal_connect spare_i001_mux2_0 A0 _0270_
metal_connect spare_i001_mux2_0 A1 irq_active_low
metal_connect spare_i001_mux2_0 S eco_net_461
metal_connect spare_i001_mux2_0 X irq_active_low_next
metal_connect spare_i001_dff_0 D irq_active_low_next
metal_connect spare_i001_dff_0 Q irq_active_low

# Clock leaf and reset of the polarity register, and its place in chain 1
# after a register of the same leaf
metal_connect spare_i001_dff_0 CLK clknet_leaf_56__0505_
metal_connect spare_i001_dff_0 RESET_B net5476
metal_stitch spare_i001_dff_0 {u_spi.bus_request$_DFF_PN0_} 1

# Pin polarity
metal_connect spare_i001_xor2_0 A eco_net_470
metal_connect spare_i001_xor2_0 B irq_active_low
metal_connect spare_i001_xor2_0 X irq_pin_next
metal_connect {u_regs.irq_pin$_DFF_PN0_} D irq_pin_next

# Read bit 7 at IRQ_ENABLE
metal_connect spare_i001_and2_0 A revision_net_21
metal_connect spare_i001_and2_0 B irq_active_low
metal_connect spare_i001_and2_0 X irq_read_term
metal_connect spare_i001_or2_0 A net15285
metal_connect spare_i001_or2_0 B irq_read_term
metal_connect spare_i001_or2_0 X irq_read_merge
metal_connect revision_cell_375 A1 irq_read_merge

# Revision 3: bit 0 to its tie-high
metal_tie revision_net_69 revision_bit_0 {u_regs.gen_revision\[0\].u_revision.u_high} L_HI
