# Trial of a metal-only change on muskie_sync_512 of release 4.0: revision 0x50 to 0x51, as on the
# main product. The derivative's revision ties stand 220 um east and 76 um north of the main
# product's, so the nearest spare group is 56 (its buffer 69 um east and 34 um south of the tie-high).
# The tie-high drives the buffer, the buffer drives bit 0's net, and the tie-low takes the idle net
# of the tie-high.

spare spare_56_buf_4_14
new net eco_revision_0
disconnect u_config.g_revision[0].u_revision_bit.u_high/L_HI
disconnect u_config.g_revision[0].u_revision_bit.u_low/L_LO
disconnect spare_56_buf_4_14/A
connect u_config.g_revision[0].u_revision_bit.u_high/L_HI eco_revision_0
connect spare_56_buf_4_14/A eco_revision_0
connect spare_56_buf_4_14/X @u_config.g_revision[0].u_revision_bit.u_low/L_LO
connect u_config.g_revision[0].u_revision_bit.u_low/L_LO @u_config.g_revision[0].u_revision_bit.u_high/L_HI
