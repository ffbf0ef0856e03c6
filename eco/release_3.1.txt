# Release 3.1 on the layout of release 3.0, by metal alone and from spare cells. A thresholds packet
# whose timing or frequency ratio in the staged first word is 16 or less is rejected like a bad
# data_symbols field, the eight threshold bits whose default changes are loaded inverted and read
# inverted by their consumers, and the revision goes from 0x40 to 0x42. No cell is added.
#
# Spare groups, with cell to cell distances on the released placement: spare_54 is the nearest to
# the join (92 um to _068311_) and to the frequency half of threshold_word1 (61 to 131 um), and
# spare_53 the next one to the timing half (107 to 174 um) and to thr_coarse[6] (44 um). spare_52
# lies 20 to 27 um from the energy_floor flops, and spare_61 is the nearest group with free cells
# for the search's consumers of thr_timing and thr_freq (220 to 308 um from their flops).

# Revision bit 1 from 0 to 1: the bit's net moves from the tie-low to the tie-high of its pair,
# and the tie-low takes the tie-high's idle net, so that a later change can swap them back
disconnect u_config.g_revision[1].u_revision_bit.u_low/L_LO
disconnect u_config.g_revision[1].u_revision_bit.u_high/L_HI
connect u_config.g_revision[1].u_revision_bit.u_high/L_HI @u_config.g_revision[1].u_revision_bit.u_low/L_LO
connect u_config.g_revision[1].u_revision_bit.u_low/L_LO @u_config.g_revision[1].u_revision_bit.u_high/L_HI

# Ratio floor, timing half: threshold_word1[21:14] <= 16, in spare_53 (107 to 174 um from the
# eight flops). Its result crosses to spare_54 on an inverter, 198 um.
spare spare_53_nor2_1_2                 # bits 17 and 16 clear
new net eco_timing_zero_3_2
disconnect spare_53_nor2_1_2/A
connect spare_53_nor2_1_2/A u_config.threshold_word1[17]
disconnect spare_53_nor2_1_2/B
connect spare_53_nor2_1_2/B u_config.threshold_word1[16]
connect spare_53_nor2_1_2/Y eco_timing_zero_3_2

spare spare_53_nor2_1_3                 # bits 15 and 14 clear
new net eco_timing_zero_1_0
disconnect spare_53_nor2_1_3/A
connect spare_53_nor2_1_3/A u_config.threshold_word1[15]
disconnect spare_53_nor2_1_3/B
connect spare_53_nor2_1_3/B u_config.threshold_word1[14]
connect spare_53_nor2_1_3/Y eco_timing_zero_1_0

spare spare_53_nand2_1_0                # any of bits 17 to 14
new net eco_timing_nonzero_3_0
disconnect spare_53_nand2_1_0/A
connect spare_53_nand2_1_0/A eco_timing_zero_3_2
disconnect spare_53_nand2_1_0/B
connect spare_53_nand2_1_0/B eco_timing_zero_1_0
connect spare_53_nand2_1_0/Y eco_timing_nonzero_3_0

spare spare_53_a21oi_1_6                # [19:14] <= 16: bit 19 clear, and bit 18 only with [17:14] zero
new net eco_timing_low_at_most_16
disconnect spare_53_a21oi_1_6/A1
connect spare_53_a21oi_1_6/A1 u_config.threshold_word1[18]
disconnect spare_53_a21oi_1_6/A2
connect spare_53_a21oi_1_6/A2 eco_timing_nonzero_3_0
disconnect spare_53_a21oi_1_6/B1
connect spare_53_a21oi_1_6/B1 u_config.threshold_word1[19]
connect spare_53_a21oi_1_6/Y eco_timing_low_at_most_16

spare spare_53_or2_1_5                  # bit 21 or bit 20
new net eco_timing_bit_7_or_6
disconnect spare_53_or2_1_5/A
connect spare_53_or2_1_5/A u_config.threshold_word1[21]
disconnect spare_53_or2_1_5/B
connect spare_53_or2_1_5/B u_config.threshold_word1[20]
connect spare_53_or2_1_5/X eco_timing_bit_7_or_6

# A1 stays on the group's tie-low, so the multiplexer is an AND with the select inverted
spare spare_53_mux2_1_11                # threshold_word1[21:14] <= 16
new net eco_timing_at_most_16
disconnect spare_53_mux2_1_11/S
connect spare_53_mux2_1_11/S eco_timing_bit_7_or_6
disconnect spare_53_mux2_1_11/A0
connect spare_53_mux2_1_11/A0 eco_timing_low_at_most_16
connect spare_53_mux2_1_11/X eco_timing_at_most_16

spare spare_53_inv_2_12                 # threshold_word1[21:14] > 16, driven to spare_54
new net eco_timing_above_16
disconnect spare_53_inv_2_12/A
connect spare_53_inv_2_12/A eco_timing_at_most_16
connect spare_53_inv_2_12/Y eco_timing_above_16

# Ratio floor, frequency half: threshold_word1[13:6] <= 16, in spare_54 (61 to 131 um from the
# eight flops), and the join into the data_symbols term of body_field_bad
spare spare_54_nor2_1_2                 # bits 9 and 8 clear
new net eco_freq_zero_3_2
disconnect spare_54_nor2_1_2/A
connect spare_54_nor2_1_2/A u_config.threshold_word1[9]
disconnect spare_54_nor2_1_2/B
connect spare_54_nor2_1_2/B u_config.threshold_word1[8]
connect spare_54_nor2_1_2/Y eco_freq_zero_3_2

spare spare_54_nor2_1_3                 # bits 7 and 6 clear
new net eco_freq_zero_1_0
disconnect spare_54_nor2_1_3/A
connect spare_54_nor2_1_3/A u_config.threshold_word1[7]
disconnect spare_54_nor2_1_3/B
connect spare_54_nor2_1_3/B u_config.threshold_word1[6]
connect spare_54_nor2_1_3/Y eco_freq_zero_1_0

spare spare_54_nand2_1_0                # any of bits 9 to 6
new net eco_freq_nonzero_3_0
disconnect spare_54_nand2_1_0/A
connect spare_54_nand2_1_0/A eco_freq_zero_3_2
disconnect spare_54_nand2_1_0/B
connect spare_54_nand2_1_0/B eco_freq_zero_1_0
connect spare_54_nand2_1_0/Y eco_freq_nonzero_3_0

spare spare_54_a21oi_1_6                # [11:6] <= 16: bit 11 clear, and bit 10 only with [9:6] zero
new net eco_freq_low_at_most_16
disconnect spare_54_a21oi_1_6/A1
connect spare_54_a21oi_1_6/A1 u_config.threshold_word1[10]
disconnect spare_54_a21oi_1_6/A2
connect spare_54_a21oi_1_6/A2 eco_freq_nonzero_3_0
disconnect spare_54_a21oi_1_6/B1
connect spare_54_a21oi_1_6/B1 u_config.threshold_word1[11]
connect spare_54_a21oi_1_6/Y eco_freq_low_at_most_16

spare spare_54_inv_2_12                 # bit 13 clear
new net eco_freq_bit_7_clear
disconnect spare_54_inv_2_12/A
connect spare_54_inv_2_12/A u_config.threshold_word1[13]
connect spare_54_inv_2_12/Y eco_freq_bit_7_clear

spare spare_54_nand2_1_1                # bit 13 set or [11:6] > 16
new net eco_freq_above_16_but_bit_6
disconnect spare_54_nand2_1_1/A
connect spare_54_nand2_1_1/A eco_freq_bit_7_clear
disconnect spare_54_nand2_1_1/B
connect spare_54_nand2_1_1/B eco_freq_low_at_most_16
connect spare_54_nand2_1_1/Y eco_freq_above_16_but_bit_6

# _022033_ is the data_symbols check (rx_data[3:0] 0 or above 8), which also loads packet_last[3].
# It takes the select, so the condition passes two cells. A1 stays on the group's tie-low.
spare spare_54_mux2_1_11                # data_symbols good and threshold_word1[21:14] > 16
new net eco_symbols_good_timing_above_16
disconnect spare_54_mux2_1_11/S
connect spare_54_mux2_1_11/S _022033_
disconnect spare_54_mux2_1_11/A0
connect spare_54_mux2_1_11/A0 eco_timing_above_16
connect spare_54_mux2_1_11/X eco_symbols_good_timing_above_16

spare spare_54_o21ai_1_7                # data_symbols bad or ratio_floor_bad, 92 um to _068311_
new net eco_symbols_or_ratio_bad
disconnect spare_54_o21ai_1_7/A1
connect spare_54_o21ai_1_7/A1 u_config.threshold_word1[12]
disconnect spare_54_o21ai_1_7/A2
connect spare_54_o21ai_1_7/A2 eco_freq_above_16_but_bit_6
disconnect spare_54_o21ai_1_7/B1
connect spare_54_o21ai_1_7/B1 eco_symbols_good_timing_above_16
connect spare_54_o21ai_1_7/Y eco_symbols_or_ratio_bad
disconnect _068311_/C
connect _068311_/C eco_symbols_or_ratio_bad

# Load side: the data branch of each hold multiplexer is inverted (new value XOR mask), where it
# can be in the group that already reads its source. A branch pre-ANDed with the load select is
# inverted ahead of the AND, and the hold input and the scan connections stay on Q.
spare spare_53_o21ai_1_7                # thr_coarse[6] from ~threshold_word1[28], 24 um to _081151_
new net eco_thr_coarse_6_load
disconnect spare_53_o21ai_1_7/A1
connect spare_53_o21ai_1_7/A1 u_config.threshold_word1[28]
disconnect spare_53_o21ai_1_7/A2
connect spare_53_o21ai_1_7/A2 u_config.threshold_word1[28]
disconnect spare_53_o21ai_1_7/B1
connect spare_53_o21ai_1_7/B1 u_config.threshold_word1[28]
connect spare_53_o21ai_1_7/Y eco_thr_coarse_6_load
disconnect _081151_/B_N
connect _081151_/B_N eco_thr_coarse_6_load

spare spare_53_nand2_1_1                # thr_timing[5] from ~threshold_word1[19], 163 um to _081356_
new net eco_thr_timing_5_load
disconnect spare_53_nand2_1_1/A
connect spare_53_nand2_1_1/A u_config.threshold_word1[19]
disconnect spare_53_nand2_1_1/B
connect spare_53_nand2_1_1/B u_config.threshold_word1[19]
connect spare_53_nand2_1_1/Y eco_thr_timing_5_load
disconnect _081356_/A2
connect _081356_/A2 eco_thr_timing_5_load

spare spare_53_inv_2_13                 # thr_timing[2] from ~threshold_word1[16], 164 um to _081351_
new net eco_thr_timing_2_load
disconnect spare_53_inv_2_13/A
connect spare_53_inv_2_13/A u_config.threshold_word1[16]
connect spare_53_inv_2_13/Y eco_thr_timing_2_load
disconnect _081351_/B1
connect _081351_/B1 eco_thr_timing_2_load

# spare_54 has no inverter left. Bit 11 has the shortest path through the floor, so its net is the
# one drawn out to a far group.
spare spare_61_inv_2_12                 # thr_freq[5] from ~threshold_word1[11], 207 um to _081342_
new net eco_thr_freq_5_load
disconnect spare_61_inv_2_12/A
connect spare_61_inv_2_12/A u_config.threshold_word1[11]
connect spare_61_inv_2_12/Y eco_thr_freq_5_load
disconnect _081342_/B1
connect _081342_/B1 eco_thr_freq_5_load

spare spare_54_inv_2_13                 # thr_freq[2] from ~threshold_word1[8], 57 um to _081337_
new net eco_thr_freq_2_load
disconnect spare_54_inv_2_13/A
connect spare_54_inv_2_13/A u_config.threshold_word1[8]
connect spare_54_inv_2_13/Y eco_thr_freq_2_load
disconnect _081337_/B1
connect _081337_/B1 eco_thr_freq_2_load

spare spare_52_inv_2_12                 # energy_floor[4] from ~rx_data[20], 37 um to _081600_
new net eco_energy_floor_4_load
disconnect spare_52_inv_2_12/A
connect spare_52_inv_2_12/A u_host_link.rx_word_core[20]
connect spare_52_inv_2_12/Y eco_energy_floor_4_load
disconnect _081600_/A
connect _081600_/A eco_energy_floor_4_load

spare spare_52_inv_2_13                 # energy_floor[3] from ~rx_data[19], 33 um to _081598_
new net eco_energy_floor_3_load
disconnect spare_52_inv_2_13/A
connect spare_52_inv_2_13/A u_host_link.rx_word_core[19]
connect spare_52_inv_2_13/Y eco_energy_floor_3_load
disconnect _081598_/B1
connect _081598_/B1 eco_energy_floor_3_load

spare spare_52_nand2_1_0                # energy_floor[1] from ~rx_data[17], 49 um to _081594_
new net eco_energy_floor_1_load
disconnect spare_52_nand2_1_0/A
connect spare_52_nand2_1_0/A u_host_link.rx_word_core[17]
disconnect spare_52_nand2_1_0/B
connect spare_52_nand2_1_0/B u_host_link.rx_word_core[17]
connect spare_52_nand2_1_0/Y eco_energy_floor_1_load
disconnect _081594_/B_N
connect _081594_/B_N eco_energy_floor_1_load

# Consumer side: a consumer that read Q reads it through a spare inverter (register XOR mask).
# One that read the flop's own inverted copy, which the hold multiplexer shares, moves onto Q.
# The consumers' paths keep over 3.9 ns of setup slack, so the far groups serve here.
spare spare_52_o21ai_1_7                # thr_coarse_value[6] to thr_held[6], 190 um
new net eco_thr_coarse_6_value
disconnect spare_52_o21ai_1_7/A1
connect spare_52_o21ai_1_7/A1 u_config.thr_coarse[6]
disconnect spare_52_o21ai_1_7/A2
connect spare_52_o21ai_1_7/A2 u_config.thr_coarse[6]
disconnect spare_52_o21ai_1_7/B1
connect spare_52_o21ai_1_7/B1 u_config.thr_coarse[6]
connect spare_52_o21ai_1_7/Y eco_thr_coarse_6_value
disconnect u_coarse.thr_held[6]$_DFF_PP0_/D
connect u_coarse.thr_held[6]$_DFF_PP0_/D eco_thr_coarse_6_value

spare spare_61_nand2_1_0                # thr_timing_value[5] to the ratio product, 224 um
new net eco_thr_timing_5_value
disconnect spare_61_nand2_1_0/A
connect spare_61_nand2_1_0/A _000009_
disconnect spare_61_nand2_1_0/B
connect spare_61_nand2_1_0/B _000009_
connect spare_61_nand2_1_0/Y eco_thr_timing_5_value
disconnect _066142_/A1
connect _066142_/A1 eco_thr_timing_5_value

spare spare_61_inv_2_13                 # thr_timing_value[2] to the ratio product, 266 um
new net eco_thr_timing_2_value
disconnect spare_61_inv_2_13/A
connect spare_61_inv_2_13/A u_config.thr_timing[2]
connect spare_61_inv_2_13/Y eco_thr_timing_2_value
disconnect _066133_/B
connect _066133_/B eco_thr_timing_2_value

# thr_freq_value[5] is the flop's Q (_000007_), which this consumer read inverted through _054898_
disconnect _066141_/A2
connect _066141_/A2 _000007_

spare spare_61_nand2_1_1                # thr_freq_value[2] to the ratio product, 237 um
new net eco_thr_freq_2_value
disconnect spare_61_nand2_1_1/A
connect spare_61_nand2_1_1/A u_config.thr_freq[2]
disconnect spare_61_nand2_1_1/B
connect spare_61_nand2_1_1/B u_config.thr_freq[2]
connect spare_61_nand2_1_1/Y eco_thr_freq_2_value
disconnect _066134_/B1
connect _066134_/B1 eco_thr_freq_2_value

spare spare_52_nand2_1_1                # energy_floor_value[4] to floor_ok, 25 um
new net eco_energy_floor_4_value
disconnect spare_52_nand2_1_1/A
connect spare_52_nand2_1_1/A u_config.energy_floor[4]
disconnect spare_52_nand2_1_1/B
connect spare_52_nand2_1_1/B u_config.energy_floor[4]
connect spare_52_nand2_1_1/Y eco_energy_floor_4_value
disconnect _078067_/B2
connect _078067_/B2 eco_energy_floor_4_value

# This consumer read energy_floor[4] inverted through _054998_, which the hold multiplexer shares
disconnect _078068_/A1
connect _078068_/A1 u_config.energy_floor[4]

spare spare_52_nor2_1_2                 # energy_floor_value[3] to floor_ok, 23 um
new net eco_energy_floor_3_value
disconnect spare_52_nor2_1_2/A
connect spare_52_nor2_1_2/A u_config.energy_floor[3]
disconnect spare_52_nor2_1_2/B
connect spare_52_nor2_1_2/B u_config.energy_floor[3]
connect spare_52_nor2_1_2/Y eco_energy_floor_3_value
disconnect _055025_/B
connect _055025_/B eco_energy_floor_3_value
disconnect _078067_/A2
connect _078067_/A2 eco_energy_floor_3_value

spare spare_52_nor2_1_3                 # energy_floor_value[1] to floor_ok, 31 um
new net eco_energy_floor_1_value
disconnect spare_52_nor2_1_3/A
connect spare_52_nor2_1_3/A u_config.energy_floor[1]
disconnect spare_52_nor2_1_3/B
connect spare_52_nor2_1_3/B u_config.energy_floor[1]
connect spare_52_nor2_1_3/Y eco_energy_floor_1_value
disconnect _055023_/B_N
connect _055023_/B_N eco_energy_floor_1_value
disconnect _067045_/A_N
connect _067045_/A_N eco_energy_floor_1_value
