# Trial of a metal-only change on release 4.0: revision 0x50 to 0x51. Bit 0 goes from 0 to 1
# through the buffer of spare group 55, the group nearest the revision ties (its buffer 86 um east
# and 42 um north of the tie-high): the bit's tie-high drives the buffer, and the buffer drives the
# bit's net. The tie-low takes the idle net of the tie-high, so that a later change can undo it.

spare spare_55_buf_4_14
new net eco_revision_0
disconnect u_config.g_revision[0].u_revision_bit.u_high/L_HI
disconnect u_config.g_revision[0].u_revision_bit.u_low/L_LO
disconnect spare_55_buf_4_14/A
connect u_config.g_revision[0].u_revision_bit.u_high/L_HI eco_revision_0
connect spare_55_buf_4_14/A eco_revision_0
connect spare_55_buf_4_14/X @u_config.g_revision[0].u_revision_bit.u_low/L_LO
connect u_config.g_revision[0].u_revision_bit.u_low/L_LO @u_config.g_revision[0].u_revision_bit.u_high/L_HI
