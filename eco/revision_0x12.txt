# Trial of a metal-only change on release 1.1: revision 0x11 to 0x12. Bit 0 goes from 1 to 0 by
# moving its net from the tie-high to the tie-low of its pair; bit 1 goes from 0 to 1 through the
# buffer of spare group 68, the group nearest the revision ties (65 um). The idle tie of each
# pair takes the idle net of the other, so that a later change can swap them back.

# Bit 0: the bit's net onto the tie-low. A clock leaf wire of the released routing runs on Metal2
# over the tie-low's output pin, which only an idle net used before, so that leaf net is routed
# anew too.
net clknet_leaf_727_core_clk
disconnect u_config.g_revision[0].u_revision_bit.u_low/L_LO
disconnect u_config.g_revision[0].u_revision_bit.u_high/L_HI
connect u_config.g_revision[0].u_revision_bit.u_low/L_LO @u_config.g_revision[0].u_revision_bit.u_high/L_HI
connect u_config.g_revision[0].u_revision_bit.u_high/L_HI @u_config.g_revision[0].u_revision_bit.u_low/L_LO

# Bit 1: the tie-high drives the spare buffer, and the buffer drives the bit's net
spare spare_68_buf_4_14
new net eco_revision_1
disconnect u_config.g_revision[1].u_revision_bit.u_high/L_HI
disconnect u_config.g_revision[1].u_revision_bit.u_low/L_LO
disconnect spare_68_buf_4_14/A
connect u_config.g_revision[1].u_revision_bit.u_high/L_HI eco_revision_1
connect spare_68_buf_4_14/A eco_revision_1
connect spare_68_buf_4_14/X @u_config.g_revision[1].u_revision_bit.u_low/L_LO
connect u_config.g_revision[1].u_revision_bit.u_low/L_LO @u_config.g_revision[1].u_revision_bit.u_high/L_HI
