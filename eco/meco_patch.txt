# Revision 0x02 on the spare cells of the 850 MHz revision
#
# One line a spare cell or a rewired pin. 'low' is the group's tie-low net, 'high'
# the net of the group's tie-high cell, and nets named meco_* are new. Existing
# nets carry their netlist names; eco/meco_targets.py gives the function of each,
# as eco/net_match.py found it in the routed netlist. Equivalence with the fixed
# RTL's synthesis proves the whole patch.
#
# instance               pins                                                                                               function

# Counter bank 0: nomination at 4095, group 15
spare_15_nand2x1_0       A=_46518_ B=_46524_ Y=meco_bank0_count_1_0_n                                                     | count bits 1:0 not both set
spare_15_nand2x1_1       A=_46533_ B=_46541_ Y=meco_bank0_count_3_2_n                                                     | count bits 3:2 not both set
spare_15_nand2x1_2       A=_46512_ B=_46515_ Y=meco_bank0_count_5_4_n                                                     | count bits 5:4 not both set
spare_15_nand2x1_3       A=_46544_ B=_46549_ Y=meco_bank0_count_7_6_n                                                     | count bits 7:6 not both set
spare_15_aoi21x1_0       A1=_46529_ A2=_46520_ B=low Y=meco_bank0_count_9_8_n                                             | count bits 9:8 not both set
spare_15_aoi21x1_1       A1=_46527_ A2=_46535_ B=low Y=meco_bank0_count_11_10_n                                           | count bits 11:10 not both set
spare_15_nor2x1_0        A=meco_bank0_count_1_0_n B=meco_bank0_count_3_2_n Y=meco_bank0_count_3_0                         | count bits 3:0 set
spare_15_nor2x1_1        A=meco_bank0_count_5_4_n B=meco_bank0_count_7_6_n Y=meco_bank0_count_7_4                         | count bits 7:4 set
spare_15_nor2x1_2        A=meco_bank0_count_9_8_n B=meco_bank0_count_11_10_n Y=meco_bank0_count_11_8                      | count bits 11:8 set
spare_15_nor2x1_3        A=_10663_ B=_00220_ Y=meco_bank0_fresh_migrate                                                   | fresh count and migrate enabled
spare_15_ao21x1_0        A1=meco_bank0_count_3_0 A2=meco_bank0_count_7_4 B=low Y=meco_bank0_count_7_0                     | count bits 7:0 set
spare_15_ao21x1_1        A1=meco_bank0_count_11_8 A2=meco_bank0_fresh_migrate B=low Y=meco_bank0_count_11_8_fresh         | count bits 11:8 set, fresh, migrate
spare_15_ao22x1_0        A1=meco_bank0_count_7_0 A2=meco_bank0_count_11_8_fresh B1=low B2=low Y=meco_bank0_saturated      | fresh count of 4095, migrate enabled
spare_15_ao22x1_1        A1=meco_bank0_saturated A2=net5481 B1=_16290_ B2=high Y=meco_bank0_nominate                      | threshold set, out of reset; or the old nomination
rewire                   counter[0].counts.nominate_valid$_SDFF_PN0_ D=meco_bank0_nominate                                | nomination register takes the new next state

# Counter bank 1: nomination at 4095, group 6
spare_6_nand2x1_0        A=_46283_ B=_46295_ Y=meco_bank1_count_1_0_n                                                     | count bits 1:0 not both set
spare_6_nand2x1_1        A=_46286_ B=_46308_ Y=meco_bank1_count_3_2_n                                                     | count bits 3:2 not both set
spare_6_nand2x1_2        A=_46288_ B=_46292_ Y=meco_bank1_count_5_4_n                                                     | count bits 5:4 not both set
spare_6_nand2x1_3        A=_46270_ B=_46298_ Y=meco_bank1_count_7_6_n                                                     | count bits 7:6 not both set
spare_6_aoi21x1_0        A1=_46275_ A2=_46280_ B=low Y=meco_bank1_count_9_8_n                                             | count bits 9:8 not both set
spare_6_aoi21x1_1        A1=_46273_ A2=_46302_ B=low Y=meco_bank1_count_11_10_n                                           | count bits 11:10 not both set
spare_6_nor2x1_0         A=meco_bank1_count_1_0_n B=meco_bank1_count_3_2_n Y=meco_bank1_count_3_0                         | count bits 3:0 set
spare_6_nor2x1_1         A=meco_bank1_count_5_4_n B=meco_bank1_count_7_6_n Y=meco_bank1_count_7_4                         | count bits 7:4 set
spare_6_nor2x1_2         A=meco_bank1_count_9_8_n B=meco_bank1_count_11_10_n Y=meco_bank1_count_11_8                      | count bits 11:8 set
spare_6_nor2x1_3         A=_00364_ B=_00220_ Y=meco_bank1_fresh_migrate                                                   | fresh count and migrate enabled
spare_6_ao21x1_0         A1=meco_bank1_count_3_0 A2=meco_bank1_count_7_4 B=low Y=meco_bank1_count_7_0                     | count bits 7:0 set
spare_6_ao21x1_1         A1=meco_bank1_count_11_8 A2=meco_bank1_fresh_migrate B=low Y=meco_bank1_count_11_8_fresh         | count bits 11:8 set, fresh, migrate
spare_6_ao22x1_0         A1=meco_bank1_count_7_0 A2=meco_bank1_count_11_8_fresh B1=low B2=low Y=meco_bank1_saturated      | fresh count of 4095, migrate enabled
spare_6_ao22x1_1         A1=meco_bank1_saturated A2=net5481 B1=_16196_ B2=high Y=meco_bank1_nominate                      | threshold set, out of reset; or the old nomination
rewire                   counter[1].counts.nominate_valid$_SDFF_PN0_ D=meco_bank1_nominate                                | nomination register takes the new next state

# Counter bank 2: nomination at 4095, group 12
spare_12_nand2x1_0       A=_45973_ B=_45986_ Y=meco_bank2_count_1_0_n                                                     | count bits 1:0 not both set
spare_12_nand2x1_1       A=_45991_ B=_45983_ Y=meco_bank2_count_3_2_n                                                     | count bits 3:2 not both set
spare_12_nand2x1_2       A=_46004_ B=_45980_ Y=meco_bank2_count_5_4_n                                                     | count bits 5:4 not both set
spare_12_nand2x1_3       A=_45989_ B=_45976_ Y=meco_bank2_count_7_6_n                                                     | count bits 7:6 not both set
spare_12_aoi21x1_0       A1=_46007_ A2=_46001_ B=low Y=meco_bank2_count_9_8_n                                             | count bits 9:8 not both set
spare_12_aoi21x1_1       A1=_45968_ A2=_45970_ B=low Y=meco_bank2_count_11_10_n                                           | count bits 11:10 not both set
spare_12_nor2x1_0        A=meco_bank2_count_1_0_n B=meco_bank2_count_3_2_n Y=meco_bank2_count_3_0                         | count bits 3:0 set
spare_12_nor2x1_1        A=meco_bank2_count_5_4_n B=meco_bank2_count_7_6_n Y=meco_bank2_count_7_4                         | count bits 7:4 set
spare_12_nor2x1_2        A=meco_bank2_count_9_8_n B=meco_bank2_count_11_10_n Y=meco_bank2_count_11_8                      | count bits 11:8 set
spare_12_nor2x1_3        A=_00311_ B=net6896 Y=meco_bank2_fresh_migrate                                                   | fresh count and migrate enabled
spare_12_ao21x1_0        A1=meco_bank2_count_3_0 A2=meco_bank2_count_7_4 B=low Y=meco_bank2_count_7_0                     | count bits 7:0 set
spare_12_ao21x1_1        A1=meco_bank2_count_11_8 A2=meco_bank2_fresh_migrate B=low Y=meco_bank2_count_11_8_fresh         | count bits 11:8 set, fresh, migrate
spare_12_ao22x1_0        A1=meco_bank2_count_7_0 A2=meco_bank2_count_11_8_fresh B1=low B2=low Y=meco_bank2_saturated      | fresh count of 4095, migrate enabled
spare_12_ao22x1_1        A1=meco_bank2_saturated A2=net5480 B1=_46014_ B2=high Y=meco_bank2_nominate                      | threshold set, out of reset; or the old nomination
rewire                   counter[2].counts.nominate_valid$_SDFF_PN0_ D=meco_bank2_nominate                                | nomination register takes the new next state

# Counter bank 3: nomination at 4095, group 5
spare_5_nand2x1_0        A=_46575_ B=_46582_ Y=meco_bank3_count_1_0_n                                                     | count bits 1:0 not both set
spare_5_nand2x1_1        A=_46571_ B=_46560_ Y=meco_bank3_count_3_2_n                                                     | count bits 3:2 not both set
spare_5_nand2x1_2        A=_46591_ B=_46563_ Y=meco_bank3_count_5_4_n                                                     | count bits 5:4 not both set
spare_5_nand2x1_3        A=_46566_ B=_46585_ Y=meco_bank3_count_7_6_n                                                     | count bits 7:6 not both set
spare_5_aoi21x1_0        A1=_46573_ A2=_46594_ B=low Y=meco_bank3_count_9_8_n                                             | count bits 9:8 not both set
spare_5_aoi21x1_1        A1=_46557_ A2=_46578_ B=low Y=meco_bank3_count_11_10_n                                           | count bits 11:10 not both set
spare_5_nor2x1_0         A=meco_bank3_count_1_0_n B=meco_bank3_count_3_2_n Y=meco_bank3_count_3_0                         | count bits 3:0 set
spare_5_nor2x1_1         A=meco_bank3_count_5_4_n B=meco_bank3_count_7_6_n Y=meco_bank3_count_7_4                         | count bits 7:4 set
spare_5_nor2x1_2         A=meco_bank3_count_9_8_n B=meco_bank3_count_11_10_n Y=meco_bank3_count_11_8                      | count bits 11:8 set
spare_5_nor2x1_3         A=_00257_ B=net6896 Y=meco_bank3_fresh_migrate                                                   | fresh count and migrate enabled
spare_5_ao21x1_0         A1=meco_bank3_count_3_0 A2=meco_bank3_count_7_4 B=low Y=meco_bank3_count_7_0                     | count bits 7:0 set
spare_5_ao21x1_1         A1=meco_bank3_count_11_8 A2=meco_bank3_fresh_migrate B=low Y=meco_bank3_count_11_8_fresh         | count bits 11:8 set, fresh, migrate
spare_5_ao22x1_0         A1=meco_bank3_count_7_0 A2=meco_bank3_count_11_8_fresh B1=low B2=low Y=meco_bank3_saturated      | fresh count of 4095, migrate enabled
spare_5_ao22x1_1         A1=meco_bank3_saturated A2=net5480 B1=_46600_ B2=high Y=meco_bank3_nominate                      | threshold set, out of reset; or the old nomination
rewire                   counter[3].counts.nominate_valid$_SDFF_PN0_ D=meco_bank3_nominate                                | nomination register takes the new next state

# Clear lost, group 20
spare_20_nor2x1_0        A=_17324_ B=_20876_ Y=meco_lost_bank0                                                            | bank 0 dropped, its clear not written
spare_20_nor2x1_1        A=_17317_ B=_17371_ Y=meco_lost_bank2                                                            | bank 2 dropped, its clear not written
spare_20_invx2_0         A=_17357_ Y=meco_clear_write4_n                                                                  | clear of bank 3 not written
spare_20_ao22x1_0        A1=_17320_ A2=_20870_ B1=_17356_ B2=meco_clear_write4_n Y=meco_lost_bank1_bank3                  | bank 1 or bank 3 dropped, its clear not written
spare_20_oa21x2_0        A1=meco_lost_bank0 A2=meco_lost_bank2 B=high Y=meco_lost_bank0_bank2                             | bank 0 or bank 2 lost
spare_20_nor2x1_2        A=meco_lost_bank0_bank2 B=meco_lost_bank1_bank3 Y=meco_lost_n                                    | no count clear lost
spare_20_aoi21x1_0       A1=meco_clear_lost_n A2=meco_lost_n B=net7016 Y=meco_clear_lost_next                             | set on a lost clear, cleared by core reset
spare_20_sdfhx1_0        CLK=clock_leaf_76_net D=meco_clear_lost_next SE=low SI=low QN=meco_clear_lost_n                  | clear lost, off the scan chains, implements clear_lost$_SDFFE_PN0P_
spare_20_bufx2_0         A=meco_clear_lost_n Y=meco_clear_lost_far_n                                                      | drives the status read path

# Register read data, group 9
spare_9_ao21x1_0         A1=_11193_ A2=_28802_ B=low Y=meco_read_data_8                                                   | bit 8 cleared for IDENTITY
spare_9_nor2x1_0         A=_28802_ B=net5278 Y=meco_identity_read                                                         | IDENTITY read, answered
spare_9_ao21x1_1         A1=meco_identity_read A2=high B=_11192_ Y=meco_read_data_9                                       | bit 9 set for IDENTITY
spare_9_nor2x1_1         A=net5278 B=meco_clear_lost_far_n Y=meco_clear_lost_read                                         | clear lost, answered
spare_9_ao22x1_0         A1=_29120_ A2=meco_clear_lost_read B1=_11191_ B2=high Y=meco_read_data_10                        | bit 10 of STATUS
rewire                   access_read_data[8]$_SDFF_PP0_ D=meco_read_data_8                                                | read data register takes the new next state
rewire                   access_read_data[9]$_SDFF_PP0_ D=meco_read_data_9                                                | read data register takes the new next state
rewire                   access_read_data[10]$_SDFF_PP0_ D=meco_read_data_10                                              | read data register takes the new next state
