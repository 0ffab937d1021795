# spare pin net
# net:INST/PIN is the net at that pin of release 2.0's engine and new:NAME a
# new net. a move line takes a register pin off its net onto another

# label bits 4 to 6, 8, 10, 12, 14 and 15
spare_c05_nor0 A net:_12875_/Y
spare_c05_nor0 B net:_12883_/Y
spare_c05_nor0 Y new:eco_zero_4_8
spare_c05_nor1 A net:_12877_/Y
spare_c05_nor1 B net:_12879_/Y
spare_c05_nor1 Y new:eco_zero_5_6
spare_c05_oai0 A1 net:_12895_/Y
spare_c05_oai0 A2 net:_12897_/Y
spare_c05_oai0 B1 net:_12895_/Y
spare_c05_oai0 B2 net:_12897_/Y
spare_c05_oai0 Y new:eco_zero_14_15
spare_c05_inv0 A net:_12891_/Y
spare_c05_inv0 Y new:eco_zero_12
spare_c05_inv1 A net:_12887_/Y
spare_c05_inv1 Y new:eco_zero_10
spare_c05_and0 A new:eco_zero_10
spare_c05_and0 B new:eco_zero_12
spare_c05_and0 Y new:eco_zero_10_12
spare_c05_nand0 A new:eco_zero_4_8
spare_c05_nand0 B new:eco_zero_5_6
spare_c05_nand0 Y new:eco_any_west_1
spare_c05_nand1 A new:eco_zero_14_15
spare_c05_nand1 B new:eco_zero_10_12
spare_c05_nand1 Y new:eco_any_west_2
spare_c05_or0 A new:eco_any_west_1
spare_c05_or0 B new:eco_any_west_2
spare_c05_or0 Y new:eco_any_west

# label bits 7, 9, 11, 13 and 16 to 19, with the S bit
spare_c03_nor0 A net:_12885_/Y
spare_c03_nor0 B net:_12899_/Y
spare_c03_nor0 Y new:eco_zero_9_16
spare_c03_nor1 A net:_12893_/Y
spare_c03_nor1 B net:_12881_/Y
spare_c03_nor1 Y new:eco_zero_13_7
spare_c03_oai0 A1 net:_12889_/Y
spare_c03_oai0 A2 net:_12903_/Y
spare_c03_oai0 B1 net:_12889_/Y
spare_c03_oai0 B2 net:_12903_/Y
spare_c03_oai0 Y new:eco_zero_11_18
spare_c03_ao0 A1 net:_12901_/Y
spare_c03_ao0 A2 net:_12901_/Y
spare_c03_ao0 B1 net:_12905_/Y
spare_c03_ao0 B2 net:_12905_/Y
spare_c03_ao0 Y new:eco_any_17_19
spare_c03_inv0 A new:eco_any_17_19
spare_c03_inv0 Y new:eco_zero_17_19
spare_c03_and0 A new:eco_zero_9_16
spare_c03_and0 B net:_13104_/Y
spare_c03_and0 Y new:eco_last_zero_9_16
spare_c03_nand0 A new:eco_last_zero_9_16
spare_c03_nand0 B new:eco_zero_13_7
spare_c03_nand0 Y new:eco_kept_east_1
spare_c03_nand1 A new:eco_zero_11_18
spare_c03_nand1 B new:eco_zero_17_19
spare_c03_nand1 Y new:eco_any_east_2
spare_c03_or0 A new:eco_kept_east_1
spare_c03_or0 B new:eco_any_east_2
spare_c03_or0 Y new:eco_kept_east

# context kept unless the label is reserved at the bottom
spare_c07_or0 A new:eco_any_west
spare_c07_or0 B new:eco_kept_east
spare_c07_or0 Y new:eco_kept
spare_c00_or0 A new:eco_any_west
spare_c00_or0 B new:eco_kept_east
spare_c00_or0 Y new:eco_kept_south

# context gates
spare_c07_ao0 A1 net:u_issue.issue_context[0]$_DFF_P_/D
spare_c07_ao0 A2 new:eco_any_west
spare_c07_ao0 B1 net:u_issue.issue_context[0]$_DFF_P_/D
spare_c07_ao0 B2 new:eco_kept_east
spare_c07_ao0 Y new:eco_context_0
spare_c07_and0 A net:u_issue.issue_context[5]$_DFF_P_/D
spare_c07_and0 B new:eco_kept
spare_c07_and0 Y new:eco_context_5
spare_c07_nand0 A net:u_issue.issue_context[2]$_DFF_P_/D
spare_c07_nand0 B new:eco_kept
spare_c07_nand0 Y new:eco_context_n_2
spare_c07_inv0 A new:eco_context_n_2
spare_c07_inv0 Y new:eco_context_2
spare_c07_nand1 A net:u_issue.issue_context[1]$_DFF_P_/D
spare_c07_nand1 B new:eco_kept
spare_c07_nand1 Y new:eco_context_n_1
spare_c07_inv1 A new:eco_context_n_1
spare_c07_inv1 Y new:eco_context_1
spare_c08_and0 A net:u_issue.issue_context[4]$_DFF_P_/D
spare_c08_and0 B new:eco_kept_south
spare_c08_and0 Y new:eco_context_4
spare_c08_nand0 A net:u_issue.issue_context[3]$_DFF_P_/D
spare_c08_nand0 B new:eco_kept_south
spare_c08_nand0 Y new:eco_context_n_3
spare_c08_inv0 A new:eco_context_n_3
spare_c08_inv0 Y new:eco_context_3
spare_c08_nand1 A net:u_issue.issue_context[9]$_DFF_P_/D
spare_c08_nand1 B new:eco_kept_south
spare_c08_nand1 Y new:eco_context_n_9
spare_c08_inv1 A new:eco_context_n_9
spare_c08_inv1 Y new:eco_context_9
spare_c00_ao0 A1 new:eco_any_west
spare_c00_ao0 A2 new:eco_any_west
spare_c00_ao0 B1 new:eco_kept_east
spare_c00_ao0 B2 new:eco_kept_east
spare_c00_ao0 Y new:eco_kept_south_near
spare_c00_and0 A net:u_issue.issue_context[8]$_DFF_P_/D
spare_c00_and0 B new:eco_kept_south_near
spare_c00_and0 Y new:eco_context_8
spare_c00_nand0 A net:u_issue.issue_context[7]$_DFF_P_/D
spare_c00_nand0 B new:eco_kept_south_near
spare_c00_nand0 Y new:eco_context_n_7
spare_c00_inv0 A new:eco_context_n_7
spare_c00_inv0 Y new:eco_context_7
spare_c00_nand1 A net:u_issue.issue_context[6]$_DFF_P_/D
spare_c00_nand1 B new:eco_kept_south_near
spare_c00_nand1 Y new:eco_context_n_6
spare_c00_inv1 A new:eco_context_n_6
spare_c00_inv1 Y new:eco_context_6

# context registers onto the gated values
move u_issue.issue_context[0]$_DFF_P_ D new:eco_context_0
move u_issue.issue_context[1]$_DFF_P_ D new:eco_context_1
move u_issue.issue_context[2]$_DFF_P_ D new:eco_context_2
move u_issue.issue_context[3]$_DFF_P_ D new:eco_context_3
move u_issue.issue_context[4]$_DFF_P_ D new:eco_context_4
move u_issue.issue_context[5]$_DFF_P_ D new:eco_context_5
move u_issue.issue_context[6]$_DFF_P_ D new:eco_context_6
move u_issue.issue_context[7]$_DFF_P_ D new:eco_context_7
move u_issue.issue_context[8]$_DFF_P_ D new:eco_context_8
move u_issue.issue_context[9]$_DFF_P_ D new:eco_context_9
