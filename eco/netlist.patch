# Revision 1 in metal: STATUS bit 1, the a-priori framing error, and REVISION 1
#
# Written by hand from eco/rtl.patch, for the base layers of release 2.1.
# Every line names one spare cell or one connection:
#
#   take CELL                 a spare cell that the change uses; it must be
#                             unused (inputs on its group's tie, output open)
#   join CELL/PIN NET         joins a pin to NET, which is one of
#                               new:NAME      a net that this patch makes
#                               pin:INST/PIN  the net on a pin of the base
#                               net:NAME      a net of the base by name
#                               port:NAME     the net of a top-level port
#   free INST/PIN             takes a pin of the base off its net
#   move INST/PIN INST/PIN    moves a driver's net from the first pin to the
#                             second (the revision ties)
#
# Spare flops are scan flops (SDFH, output QN only) already on a chain. Only
# their D input is joined here, so they stay on the chain and on their clock
# leaf. Signal names ending in _n are active low. A register whose RTL has a
# synchronous reset gets it from a gate on its region's reset: in the control
# region the reset copy register's QN (high during reset), in the middle
# stretch the buffered copy of middle_rst_n beside the splitter (place4892/Y,
# low during reset), whose loads are all near, where the copy register's QN
# is 110 um away and a load there failed the slew limit.
#
# Each cell is taken from the group nearest its inputs and loads, so that no
# new net is longer than it must be, and the timing of the count does not
# pass through a chain of groups: its carry terms are built from the count
# alone and the beat-used term joins them one gate before each bit's XOR.
# The spare inputs that the router could not reach under held M2 wires in a
# trial (group 2's BUFx4f output) are not used.

# Splitter: beat count modulo 810, two bits a group in groups 10 to 14 of the
# middle stretch (count[0..1] in group 10, [2..3] in 11, [4..5] in 12, [6..7]
# in 13, [8..9] in 14, each on its group's u_flop_0 and u_flop_1), and
# taken_last and framing_error in group 15 beside the apr_last port. The
# count's carries are built from the count alone, so the beat-used term joins
# each bit at its last gate but one: T[i] = use & count[0] & ... & count[i-1],
# and count[i] <= ~clear & (count[i] ^ T[i]).
take g_spare[10].u_group/u_flop_0
take g_spare[10].u_group/u_flop_1
take g_spare[11].u_group/u_flop_0
take g_spare[11].u_group/u_flop_1
take g_spare[12].u_group/u_flop_0
take g_spare[12].u_group/u_flop_1
take g_spare[13].u_group/u_flop_0
take g_spare[13].u_group/u_flop_1
take g_spare[14].u_group/u_flop_0
take g_spare[14].u_group/u_flop_1
take g_spare[15].u_group/u_flop_0
take g_spare[15].u_group/u_flop_1

# A spare flop's QN stays on its scan chain net, and the new loads join it.
# Below, cn[i] is count[i]'s QN (count_n).

# use = taken & (paired | taken_marked), from the base flops' QN, beside them,
# with a BUFx4f to its loads in groups 10 to 14
take g_spare[12].u_group/u_aoi21_0
join g_spare[12].u_group/u_aoi21_0/A1 pin:u_apr_splitter/paired$_SDFFE_PN0P_/QN
join g_spare[12].u_group/u_aoi21_0/A2 pin:u_apr_splitter/taken_marked$_SDFF_PN0_/QN
join g_spare[12].u_group/u_aoi21_0/B pin:u_apr_splitter/taken$_SDFF_PN0_/QN
join g_spare[12].u_group/u_aoi21_0/Y new:eco_use_raw
take g_spare[12].u_group/u_buf_1
join g_spare[12].u_group/u_buf_1/A new:eco_use_raw
join g_spare[12].u_group/u_buf_1/Y new:eco_use
take g_spare[12].u_group/u_inv_0
join g_spare[12].u_group/u_inv_0/A new:eco_use
join g_spare[12].u_group/u_inv_0/Y new:eco_use_n

# Prefixes of the count: P3 = count[0..2] all high, P4n, P6n and P6 for
# count[0..3] and [0..5], A34 = count[3..4], A345 = count[3..5],
# A67n = ~(count[6] & count[7]), A678 = count[6..8]
take g_spare[10].u_group/u_or2_0
join g_spare[10].u_group/u_or2_0/A pin:g_spare[10].u_group/u_flop_0/QN
join g_spare[10].u_group/u_or2_0/B pin:g_spare[10].u_group/u_flop_1/QN
join g_spare[10].u_group/u_or2_0/Y new:eco_p2_n
take g_spare[10].u_group/u_nor3_0
join g_spare[10].u_group/u_nor3_0/A pin:g_spare[10].u_group/u_flop_0/QN
join g_spare[10].u_group/u_nor3_0/B pin:g_spare[10].u_group/u_flop_1/QN
join g_spare[10].u_group/u_nor3_0/C pin:g_spare[11].u_group/u_flop_0/QN
join g_spare[10].u_group/u_nor3_0/Y new:eco_p3
take g_spare[11].u_group/u_inv_0
join g_spare[11].u_group/u_inv_0/A pin:g_spare[11].u_group/u_flop_1/QN
join g_spare[11].u_group/u_inv_0/Y new:eco_count3
take g_spare[11].u_group/u_nand2_1
join g_spare[11].u_group/u_nand2_1/A new:eco_p3
join g_spare[11].u_group/u_nand2_1/B new:eco_count3
join g_spare[11].u_group/u_nand2_1/Y new:eco_p4_n
take g_spare[12].u_group/u_nor2_2
join g_spare[12].u_group/u_nor2_2/A pin:g_spare[11].u_group/u_flop_1/QN
join g_spare[12].u_group/u_nor2_2/B pin:g_spare[12].u_group/u_flop_0/QN
join g_spare[12].u_group/u_nor2_2/Y new:eco_a34
take g_spare[12].u_group/u_nor3_0
join g_spare[12].u_group/u_nor3_0/A pin:g_spare[11].u_group/u_flop_1/QN
join g_spare[12].u_group/u_nor3_0/B pin:g_spare[12].u_group/u_flop_0/QN
join g_spare[12].u_group/u_nor3_0/C pin:g_spare[12].u_group/u_flop_1/QN
join g_spare[12].u_group/u_nor3_0/Y new:eco_a345
take g_spare[12].u_group/u_nand2_0
join g_spare[12].u_group/u_nand2_0/A new:eco_p3
join g_spare[12].u_group/u_nand2_0/B new:eco_a345
join g_spare[12].u_group/u_nand2_0/Y new:eco_p6_n
take g_spare[13].u_group/u_inv_0
join g_spare[13].u_group/u_inv_0/A new:eco_p6_n
join g_spare[13].u_group/u_inv_0/Y new:eco_p6
take g_spare[13].u_group/u_or2_0
join g_spare[13].u_group/u_or2_0/A pin:g_spare[13].u_group/u_flop_0/QN
join g_spare[13].u_group/u_or2_0/B pin:g_spare[13].u_group/u_flop_1/QN
join g_spare[13].u_group/u_or2_0/Y new:eco_a67_n
take g_spare[14].u_group/u_nor2_1
join g_spare[14].u_group/u_nor2_1/A new:eco_a67_n
join g_spare[14].u_group/u_nor2_1/B pin:g_spare[14].u_group/u_flop_0/QN
join g_spare[14].u_group/u_nor2_1/Y new:eco_a678

# Toggle terms, T[i] high or low (_n) as its bit's XOR takes it:
# sum_n[i] = ~(count[i] ^ T[i]) = XOR(cn[i], T[i]) = XNOR(cn[i], T_n[i])
take g_spare[10].u_group/u_nor2_1
join g_spare[10].u_group/u_nor2_1/A new:eco_use_n
join g_spare[10].u_group/u_nor2_1/B pin:g_spare[10].u_group/u_flop_0/QN
join g_spare[10].u_group/u_nor2_1/Y new:eco_t[1]
take g_spare[11].u_group/u_nor2_0
join g_spare[11].u_group/u_nor2_0/A new:eco_use_n
join g_spare[11].u_group/u_nor2_0/B new:eco_p2_n
join g_spare[11].u_group/u_nor2_0/Y new:eco_t[2]
take g_spare[11].u_group/u_nand2_0
join g_spare[11].u_group/u_nand2_0/A new:eco_use
join g_spare[11].u_group/u_nand2_0/B new:eco_p3
join g_spare[11].u_group/u_nand2_0/Y new:eco_t_n[3]
take g_spare[12].u_group/u_nor2_0
join g_spare[12].u_group/u_nor2_0/A new:eco_use_n
join g_spare[12].u_group/u_nor2_0/B new:eco_p4_n
join g_spare[12].u_group/u_nor2_0/Y new:eco_t[4]
take g_spare[12].u_group/u_nand3_0
join g_spare[12].u_group/u_nand3_0/A new:eco_use
join g_spare[12].u_group/u_nand3_0/B new:eco_p3
join g_spare[12].u_group/u_nand3_0/C new:eco_a34
join g_spare[12].u_group/u_nand3_0/Y new:eco_t_n[5]
take g_spare[13].u_group/u_nor2_0
join g_spare[13].u_group/u_nor2_0/A new:eco_use_n
join g_spare[13].u_group/u_nor2_0/B new:eco_p6_n
join g_spare[13].u_group/u_nor2_0/Y new:eco_t[6]
take g_spare[13].u_group/u_nor3_0
join g_spare[13].u_group/u_nor3_0/A new:eco_use_n
join g_spare[13].u_group/u_nor3_0/B new:eco_p6_n
join g_spare[13].u_group/u_nor3_0/C pin:g_spare[13].u_group/u_flop_0/QN
join g_spare[13].u_group/u_nor3_0/Y new:eco_t[7]
take g_spare[14].u_group/u_nor3_0
join g_spare[14].u_group/u_nor3_0/A new:eco_use_n
join g_spare[14].u_group/u_nor3_0/B new:eco_p6_n
join g_spare[14].u_group/u_nor3_0/C new:eco_a67_n
join g_spare[14].u_group/u_nor3_0/Y new:eco_t[8]
take g_spare[14].u_group/u_nand3_0
join g_spare[14].u_group/u_nand3_0/A new:eco_use
join g_spare[14].u_group/u_nand3_0/B new:eco_p6
join g_spare[14].u_group/u_nand3_0/C new:eco_a678
join g_spare[14].u_group/u_nand3_0/Y new:eco_t_n[9]

# Sums (sum_n, except bit 5's, which is high-true)
take g_spare[10].u_group/u_xor2_0
join g_spare[10].u_group/u_xor2_0/A pin:g_spare[10].u_group/u_flop_0/QN
join g_spare[10].u_group/u_xor2_0/B new:eco_use
join g_spare[10].u_group/u_xor2_0/Y new:eco_sum_n[0]
take g_spare[10].u_group/u_xor2_1
join g_spare[10].u_group/u_xor2_1/A pin:g_spare[10].u_group/u_flop_1/QN
join g_spare[10].u_group/u_xor2_1/B new:eco_t[1]
join g_spare[10].u_group/u_xor2_1/Y new:eco_sum_n[1]
take g_spare[11].u_group/u_xor2_0
join g_spare[11].u_group/u_xor2_0/A pin:g_spare[11].u_group/u_flop_0/QN
join g_spare[11].u_group/u_xor2_0/B new:eco_t[2]
join g_spare[11].u_group/u_xor2_0/Y new:eco_sum_n[2]
take g_spare[11].u_group/u_xnor2_0
join g_spare[11].u_group/u_xnor2_0/A pin:g_spare[11].u_group/u_flop_1/QN
join g_spare[11].u_group/u_xnor2_0/B new:eco_t_n[3]
join g_spare[11].u_group/u_xnor2_0/Y new:eco_sum_n[3]
take g_spare[12].u_group/u_xor2_0
join g_spare[12].u_group/u_xor2_0/A pin:g_spare[12].u_group/u_flop_0/QN
join g_spare[12].u_group/u_xor2_0/B new:eco_t[4]
join g_spare[12].u_group/u_xor2_0/Y new:eco_sum_n[4]
take g_spare[12].u_group/u_xor2_1
join g_spare[12].u_group/u_xor2_1/A pin:g_spare[12].u_group/u_flop_1/QN
join g_spare[12].u_group/u_xor2_1/B new:eco_t_n[5]
join g_spare[12].u_group/u_xor2_1/Y new:eco_sum[5]
take g_spare[13].u_group/u_xor2_0
join g_spare[13].u_group/u_xor2_0/A pin:g_spare[13].u_group/u_flop_0/QN
join g_spare[13].u_group/u_xor2_0/B new:eco_t[6]
join g_spare[13].u_group/u_xor2_0/Y new:eco_sum_n[6]
take g_spare[13].u_group/u_xor2_1
join g_spare[13].u_group/u_xor2_1/A pin:g_spare[13].u_group/u_flop_1/QN
join g_spare[13].u_group/u_xor2_1/B new:eco_t[7]
join g_spare[13].u_group/u_xor2_1/Y new:eco_sum_n[7]
take g_spare[14].u_group/u_xor2_0
join g_spare[14].u_group/u_xor2_0/A pin:g_spare[14].u_group/u_flop_0/QN
join g_spare[14].u_group/u_xor2_0/B new:eco_t[8]
join g_spare[14].u_group/u_xor2_0/Y new:eco_sum_n[8]
take g_spare[14].u_group/u_xnor2_0
join g_spare[14].u_group/u_xnor2_0/A pin:g_spare[14].u_group/u_flop_1/QN
join g_spare[14].u_group/u_xnor2_0/B new:eco_t_n[9]
join g_spare[14].u_group/u_xnor2_0/Y new:eco_sum_n[9]

# beat_final = (count == 809): count[9,8,5,3,0] high, count[7,6,4,2,1] low
take g_spare[15].u_group/u_nor2_0
join g_spare[15].u_group/u_nor2_0/A pin:g_spare[14].u_group/u_flop_1/QN
join g_spare[15].u_group/u_nor2_0/B pin:g_spare[14].u_group/u_flop_0/QN
join g_spare[15].u_group/u_nor2_0/Y new:eco_high_98
take g_spare[11].u_group/u_nor3_0
join g_spare[11].u_group/u_nor3_0/A pin:g_spare[12].u_group/u_flop_1/QN
join g_spare[11].u_group/u_nor3_0/B pin:g_spare[11].u_group/u_flop_1/QN
join g_spare[11].u_group/u_nor3_0/C pin:g_spare[10].u_group/u_flop_0/QN
join g_spare[11].u_group/u_nor3_0/Y new:eco_high_530
take g_spare[13].u_group/u_nand2_0
join g_spare[13].u_group/u_nand2_0/A new:eco_high_98
join g_spare[13].u_group/u_nand2_0/B new:eco_high_530
join g_spare[13].u_group/u_nand2_0/Y new:eco_high_n
take g_spare[13].u_group/u_nand3_0
join g_spare[13].u_group/u_nand3_0/A pin:g_spare[13].u_group/u_flop_1/QN
join g_spare[13].u_group/u_nand3_0/B pin:g_spare[13].u_group/u_flop_0/QN
join g_spare[13].u_group/u_nand3_0/C pin:g_spare[12].u_group/u_flop_0/QN
join g_spare[13].u_group/u_nand3_0/Y new:eco_low_764_n
take g_spare[11].u_group/u_nand2_2
join g_spare[11].u_group/u_nand2_2/A pin:g_spare[11].u_group/u_flop_0/QN
join g_spare[11].u_group/u_nand2_2/B pin:g_spare[10].u_group/u_flop_1/QN
join g_spare[11].u_group/u_nand2_2/Y new:eco_low_21_n
take g_spare[15].u_group/u_nor3_0
join g_spare[15].u_group/u_nor3_0/A new:eco_high_n
join g_spare[15].u_group/u_nor3_0/B new:eco_low_764_n
join g_spare[15].u_group/u_nor3_0/C new:eco_low_21_n
join g_spare[15].u_group/u_nor3_0/Y new:eco_final
take g_spare[15].u_group/u_inv_0
join g_spare[15].u_group/u_inv_0/A new:eco_final
join g_spare[15].u_group/u_inv_0/Y new:eco_final_n

# Clear on wrap or reset: clear = ~rst_n | (use & final), with rst_n the
# middle region's buffered reset copy (active low) beside the splitter, and
# a BUFx4f to the ten bits
take g_spare[13].u_group/u_oai21_0
join g_spare[13].u_group/u_oai21_0/A1 new:eco_use_n
join g_spare[13].u_group/u_oai21_0/A2 new:eco_final_n
join g_spare[13].u_group/u_oai21_0/B pin:place4892/Y
join g_spare[13].u_group/u_oai21_0/Y new:eco_clear_raw
take g_spare[13].u_group/u_buf_1
join g_spare[13].u_group/u_buf_1/A new:eco_clear_raw
join g_spare[13].u_group/u_buf_1/Y new:eco_clear
take g_spare[12].u_group/u_inv_1
join g_spare[12].u_group/u_inv_1/A new:eco_clear
join g_spare[12].u_group/u_inv_1/Y new:eco_clear_n

# Next count: count[i] <= NOR(sum_n[i], clear), bit 5 AND(sum[5], ~clear)
take g_spare[10].u_group/u_nor2_0
join g_spare[10].u_group/u_nor2_0/A new:eco_sum_n[0]
join g_spare[10].u_group/u_nor2_0/B new:eco_clear
join g_spare[10].u_group/u_nor2_0/Y new:eco_count_d[0]
join g_spare[10].u_group/u_flop_0/D new:eco_count_d[0]
take g_spare[10].u_group/u_nor2_2
join g_spare[10].u_group/u_nor2_2/A new:eco_sum_n[1]
join g_spare[10].u_group/u_nor2_2/B new:eco_clear
join g_spare[10].u_group/u_nor2_2/Y new:eco_count_d[1]
join g_spare[10].u_group/u_flop_1/D new:eco_count_d[1]
take g_spare[11].u_group/u_nor2_1
join g_spare[11].u_group/u_nor2_1/A new:eco_sum_n[2]
join g_spare[11].u_group/u_nor2_1/B new:eco_clear
join g_spare[11].u_group/u_nor2_1/Y new:eco_count_d[2]
join g_spare[11].u_group/u_flop_0/D new:eco_count_d[2]
take g_spare[11].u_group/u_nor2_2
join g_spare[11].u_group/u_nor2_2/A new:eco_sum_n[3]
join g_spare[11].u_group/u_nor2_2/B new:eco_clear
join g_spare[11].u_group/u_nor2_2/Y new:eco_count_d[3]
join g_spare[11].u_group/u_flop_1/D new:eco_count_d[3]
take g_spare[12].u_group/u_nor2_1
join g_spare[12].u_group/u_nor2_1/A new:eco_sum_n[4]
join g_spare[12].u_group/u_nor2_1/B new:eco_clear
join g_spare[12].u_group/u_nor2_1/Y new:eco_count_d[4]
join g_spare[12].u_group/u_flop_0/D new:eco_count_d[4]
take g_spare[12].u_group/u_and2_0
join g_spare[12].u_group/u_and2_0/A new:eco_sum[5]
join g_spare[12].u_group/u_and2_0/B new:eco_clear_n
join g_spare[12].u_group/u_and2_0/Y new:eco_count_d[5]
join g_spare[12].u_group/u_flop_1/D new:eco_count_d[5]
take g_spare[13].u_group/u_nor2_1
join g_spare[13].u_group/u_nor2_1/A new:eco_sum_n[6]
join g_spare[13].u_group/u_nor2_1/B new:eco_clear
join g_spare[13].u_group/u_nor2_1/Y new:eco_count_d[6]
join g_spare[13].u_group/u_flop_0/D new:eco_count_d[6]
take g_spare[13].u_group/u_nor2_2
join g_spare[13].u_group/u_nor2_2/A new:eco_sum_n[7]
join g_spare[13].u_group/u_nor2_2/B new:eco_clear
join g_spare[13].u_group/u_nor2_2/Y new:eco_count_d[7]
join g_spare[13].u_group/u_flop_1/D new:eco_count_d[7]
take g_spare[14].u_group/u_nor2_0
join g_spare[14].u_group/u_nor2_0/A new:eco_sum_n[8]
join g_spare[14].u_group/u_nor2_0/B new:eco_clear
join g_spare[14].u_group/u_nor2_0/Y new:eco_count_d[8]
join g_spare[14].u_group/u_flop_0/D new:eco_count_d[8]
take g_spare[14].u_group/u_nor2_2
join g_spare[14].u_group/u_nor2_2/A new:eco_sum_n[9]
join g_spare[14].u_group/u_nor2_2/B new:eco_clear
join g_spare[14].u_group/u_nor2_2/Y new:eco_count_d[9]
join g_spare[14].u_group/u_flop_1/D new:eco_count_d[9]

# taken_last <= apr_last, the port that revision 0 leaves unread: its port
# buffer in group 14, then three buffers through groups 15 and 16 that
# delay it for hold (the flop's clock leaf is later than the port budget's
# reference register), to group 15's u_flop_1
take g_spare[14].u_group/u_buf_0
join g_spare[14].u_group/u_buf_0/A port:apr_last
join g_spare[14].u_group/u_buf_0/Y new:eco_last[1]
take g_spare[15].u_group/u_buf_0
join g_spare[15].u_group/u_buf_0/A new:eco_last[1]
join g_spare[15].u_group/u_buf_0/Y new:eco_last[2]
take g_spare[16].u_group/u_buf_0
join g_spare[16].u_group/u_buf_0/A new:eco_last[2]
join g_spare[16].u_group/u_buf_0/Y new:eco_last[3]
take g_spare[16].u_group/u_buf_1
join g_spare[16].u_group/u_buf_1/A new:eco_last[3]
join g_spare[16].u_group/u_buf_1/Y new:eco_last[4]
join g_spare[15].u_group/u_flop_1/D new:eco_last[4]

# framing_error <= rst_n & use & (taken_last ^ final), where
# agree = XOR(taken_last_n, final) is high when they agree
take g_spare[15].u_group/u_xor2_0
join g_spare[15].u_group/u_xor2_0/A pin:g_spare[15].u_group/u_flop_1/QN
join g_spare[15].u_group/u_xor2_0/B new:eco_final
join g_spare[15].u_group/u_xor2_0/Y new:eco_agree
take g_spare[12].u_group/u_nand2_2
join g_spare[12].u_group/u_nand2_2/A new:eco_use
join g_spare[12].u_group/u_nand2_2/B pin:place4892/Y
join g_spare[12].u_group/u_nand2_2/Y new:eco_use_live_n
take g_spare[15].u_group/u_nor2_1
join g_spare[15].u_group/u_nor2_1/A new:eco_agree
join g_spare[15].u_group/u_nor2_1/B new:eco_use_live_n
join g_spare[15].u_group/u_nor2_1/Y new:eco_error_d
join g_spare[15].u_group/u_flop_0/D new:eco_error_d

# The error pulse to the control region, a BUFx4f about every 85 um
take g_spare[15].u_group/u_buf_1
join g_spare[15].u_group/u_buf_1/A pin:g_spare[15].u_group/u_flop_0/QN
join g_spare[15].u_group/u_buf_1/Y new:eco_error_n[1]
take g_spare[10].u_group/u_buf_1
join g_spare[10].u_group/u_buf_1/A new:eco_error_n[1]
join g_spare[10].u_group/u_buf_1/Y new:eco_error_n[2]
take g_spare[7].u_group/u_buf_1
join g_spare[7].u_group/u_buf_1/A new:eco_error_n[2]
join g_spare[7].u_group/u_buf_1/Y new:eco_error_n[3]
take g_spare[6].u_group/u_buf_1
join g_spare[6].u_group/u_buf_1/A new:eco_error_n[3]
join g_spare[6].u_group/u_buf_1/Y new:eco_error_n[4]
take g_spare[5].u_group/u_buf_1
join g_spare[5].u_group/u_buf_1/A new:eco_error_n[4]
join g_spare[5].u_group/u_buf_1/Y new:eco_error_n[5]
take g_spare[4].u_group/u_buf_1
join g_spare[4].u_group/u_buf_1/A new:eco_error_n[5]
join g_spare[4].u_group/u_buf_1/Y new:eco_error_n[6]
take g_spare[3].u_group/u_buf_1
join g_spare[3].u_group/u_buf_1/A new:eco_error_n[6]
join g_spare[3].u_group/u_buf_1/Y new:eco_error_n[7]

# Registers: STATUS bit 1 in groups 0 and 2 of the control region
# select = execute & (request_addr == STATUS), from the base's own decode:
# u_regs/_441_ gives ~addr[1], _526_ addr[0] | addr[8] | addr[9], _457_ the OR
# of addr[3..7], and _439_ ~execute
take g_spare[0].u_group/u_nor2_0
join g_spare[0].u_group/u_nor2_0/A pin:u_regs/_441_/Y
join g_spare[0].u_group/u_nor2_0/B pin:u_regs/_526_/Y
join g_spare[0].u_group/u_nor2_0/Y new:eco_select_a
take g_spare[0].u_group/u_nor3_0
join g_spare[0].u_group/u_nor3_0/A net:ring_request_addr[2]
join g_spare[0].u_group/u_nor3_0/B pin:u_regs/_457_/Y
join g_spare[0].u_group/u_nor3_0/C pin:u_regs/_439_/Y
join g_spare[0].u_group/u_nor3_0/Y new:eco_select_b
take g_spare[0].u_group/u_and2_0
join g_spare[0].u_group/u_and2_0/A new:eco_select_a
join g_spare[0].u_group/u_and2_0/B new:eco_select_b
join g_spare[0].u_group/u_and2_0/Y new:eco_select

# The status flag: set by the error, cleared by writing 1 to bit 1, and a new
# error wins. flag <= ~reset & (error | flag & ~(select & write & data[1]))
take g_spare[0].u_group/u_flop_0
take g_spare[0].u_group/u_nand3_0
join g_spare[0].u_group/u_nand3_0/A new:eco_select
join g_spare[0].u_group/u_nand3_0/B net:ring_request_write
join g_spare[0].u_group/u_nand3_0/C net:ring_request_data[1]
join g_spare[0].u_group/u_nand3_0/Y new:eco_clear_bit_n
take g_spare[0].u_group/u_inv_1
join g_spare[0].u_group/u_inv_1/A pin:g_spare[0].u_group/u_flop_0/QN
join g_spare[0].u_group/u_inv_1/Y new:eco_flag
take g_spare[0].u_group/u_nand2_1
join g_spare[0].u_group/u_nand2_1/A new:eco_flag
join g_spare[0].u_group/u_nand2_1/B new:eco_clear_bit_n
join g_spare[0].u_group/u_nand2_1/Y new:eco_hold_n
# flag_d = ~reset & (error | hold) = AOI21(error_n, hold_n, reset)
take g_spare[0].u_group/u_aoi21_0
join g_spare[0].u_group/u_aoi21_0/A1 new:eco_error_n[7]
join g_spare[0].u_group/u_aoi21_0/A2 new:eco_hold_n
join g_spare[0].u_group/u_aoi21_0/B pin:u_control_reset/rst_n_out$_DFF_P_/QN
join g_spare[0].u_group/u_aoi21_0/Y new:eco_flag_d
join g_spare[0].u_group/u_flop_0/D new:eco_flag_d

# Read: acknowledge_data[1] also loads the flag on a read of STATUS.
# d = d_base | (select & ~write & flag & ~reset), where d_base is 0 then.
take g_spare[0].u_group/u_nor2_1
join g_spare[0].u_group/u_nor2_1/A pin:g_spare[0].u_group/u_flop_0/QN
join g_spare[0].u_group/u_nor2_1/B pin:u_control_reset/rst_n_out$_DFF_P_/QN
join g_spare[0].u_group/u_nor2_1/Y new:eco_flag_live
take g_spare[2].u_group/u_nand3_0
join g_spare[2].u_group/u_nand3_0/A new:eco_select
join g_spare[2].u_group/u_nand3_0/B new:eco_flag_live
join g_spare[2].u_group/u_nand3_0/C pin:u_regs/_593_/Y
join g_spare[2].u_group/u_nand3_0/Y new:eco_read_bit_n
take g_spare[0].u_group/u_inv_0
join g_spare[0].u_group/u_inv_0/A pin:u_regs/acknowledge_data[1]$_SDFFE_PN0P_/D
free u_regs/acknowledge_data[1]$_SDFFE_PN0P_/D
join g_spare[0].u_group/u_inv_0/Y new:eco_ack_base_n
take g_spare[0].u_group/u_nand2_0
join g_spare[0].u_group/u_nand2_0/A new:eco_ack_base_n
join g_spare[0].u_group/u_nand2_0/B new:eco_read_bit_n
join g_spare[0].u_group/u_nand2_0/Y new:eco_ack_d[1]
join u_regs/acknowledge_data[1]$_SDFFE_PN0P_/D new:eco_ack_d[1]

# REVISION 1: bit 0 moves from its low tie to the high tie beside it
move u_regs/u_revision/g_bit[0].u_low/L u_regs/u_revision/g_bit[0].u_high/H
