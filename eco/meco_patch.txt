# Revision 0x02 on the spare cells of the 850 MHz revision
#
# One line a spare cell or a rewired pin; nets named meco_* are new. Existing
# nets carry their netlist names, and eco/meco_targets.py gives the function
# of each as eco/net_match.py found it in the routed netlist. Every existing
# net here is routed on M4 or below, so that routing it again leaves M5 and
# above as they are. Reset joins each nomination at its last gate from a
# local copy, because the reset tree reaches the west banks late. A
# two-input AND or OR is a three- or four-input cell with its inputs
# doubled, so that no used cell keeps a pin on the group's tie net; the
# flop's SE and SI stay on it. Equivalence with the fixed RTL's synthesis
# proves the patch.
#
# instance               pins                                                                                                             function

# Nomination qualifier, group 3, with repeaters to the east banks in groups 0 and 12
spare_3_invx2_0          A=_45998_ Y=meco_threshold_set                                                                                 | THRESHOLD not zero
spare_3_nand2x1_0        A=meco_threshold_set B=_51003_ Y=meco_qualifier_n                                                              | not (migrate enabled, THRESHOLD not zero)
spare_3_bufx2_2          A=meco_qualifier_n Y=meco_qualifier_west_n                                                                     | to counter banks 0 and 1
spare_3_bufx2_1          A=meco_qualifier_n Y=meco_qualifier_middle_n                                                                   | towards counter banks 2 and 3
spare_0_bufx2_0          A=meco_qualifier_middle_n Y=meco_qualifier_far_n                                                               | repeater
spare_12_bufx2_0         A=meco_qualifier_far_n Y=meco_qualifier_east_n                                                                 | to counter banks 2 and 3

# Counter bank 0: nomination at 4095, group 15
spare_15_nand2x1_0       A=_46518_ B=_46524_ Y=meco_bank0_count_1_0_n                                                                   | count bits 1:0 not both set
spare_15_nand2x1_1       A=_46533_ B=_46541_ Y=meco_bank0_count_3_2_n                                                                   | count bits 3:2 not both set
spare_15_nand2x1_2       A=_46512_ B=_46515_ Y=meco_bank0_count_5_4_n                                                                   | count bits 5:4 not both set
spare_15_nand2x1_3       A=_46544_ B=_46549_ Y=meco_bank0_count_7_6_n                                                                   | count bits 7:6 not both set
spare_15_oai21x1_0       A1=_46529_ A2=_46529_ B=_46520_ Y=meco_bank0_count_9_8_n                                                       | count bits 9:8 not both set
spare_15_oai21x1_1       A1=_46527_ A2=_46527_ B=_46535_ Y=meco_bank0_count_11_10_n                                                     | count bits 11:10 not both set
spare_15_nor2x1_0        A=meco_bank0_count_1_0_n B=meco_bank0_count_3_2_n Y=meco_bank0_count_3_0                                       | count bits 3:0 set
spare_15_nor2x1_1        A=meco_bank0_count_5_4_n B=meco_bank0_count_7_6_n Y=meco_bank0_count_7_4                                       | count bits 7:4 set
spare_15_nor2x1_2        A=meco_bank0_count_9_8_n B=meco_bank0_count_11_10_n Y=meco_bank0_count_11_8                                    | count bits 11:8 set
spare_15_nor2x1_3        A=_10663_ B=meco_qualifier_west_n Y=meco_bank0_fresh_qualified                                                 | fresh count, qualifier set
spare_15_ao22x1_0        A1=meco_bank0_count_3_0 A2=meco_bank0_count_7_4 B1=meco_bank0_count_3_0 B2=meco_bank0_count_7_4 Y=meco_bank0_count_7_0 | count bits 7:0 set
spare_15_ao22x1_1        A1=meco_bank0_count_11_8 A2=meco_bank0_fresh_qualified B1=meco_bank0_count_11_8 B2=meco_bank0_fresh_qualified Y=meco_bank0_count_11_8_fresh | count bits 11:8 set, fresh, qualified
spare_15_oa21x2_0        A1=meco_bank0_count_7_0 A2=meco_bank0_count_7_0 B=meco_bank0_count_11_8_fresh Y=meco_bank0_saturated           | fresh count of 4095, qualified
spare_15_ao21x1_0        A1=meco_bank0_saturated A2=net7047 B=_16290_ Y=meco_bank0_nominate                                             | nomination at 4095 out of reset, or at THRESHOLD
rewire                   counter[0].counts.nominate_valid$_SDFF_PN0_ D=meco_bank0_nominate                                              | nomination register takes the new next state

# Counter bank 1: nomination at 4095, group 6
spare_6_nand2x1_0        A=_46283_ B=_46295_ Y=meco_bank1_count_1_0_n                                                                   | count bits 1:0 not both set
spare_6_nand2x1_1        A=_46286_ B=_46308_ Y=meco_bank1_count_3_2_n                                                                   | count bits 3:2 not both set
spare_6_nand2x1_2        A=_46288_ B=_46292_ Y=meco_bank1_count_5_4_n                                                                   | count bits 5:4 not both set
spare_6_nand2x1_3        A=_46270_ B=_46298_ Y=meco_bank1_count_7_6_n                                                                   | count bits 7:6 not both set
spare_6_oai21x1_0        A1=_46275_ A2=_46275_ B=_46280_ Y=meco_bank1_count_9_8_n                                                       | count bits 9:8 not both set
spare_6_oai21x1_1        A1=_46273_ A2=_46273_ B=_46302_ Y=meco_bank1_count_11_10_n                                                     | count bits 11:10 not both set
spare_6_nor2x1_0         A=meco_bank1_count_1_0_n B=meco_bank1_count_3_2_n Y=meco_bank1_count_3_0                                       | count bits 3:0 set
spare_6_nor2x1_1         A=meco_bank1_count_5_4_n B=meco_bank1_count_7_6_n Y=meco_bank1_count_7_4                                       | count bits 7:4 set
spare_6_nor2x1_2         A=meco_bank1_count_9_8_n B=meco_bank1_count_11_10_n Y=meco_bank1_count_11_8                                    | count bits 11:8 set
spare_6_nor2x1_3         A=_00364_ B=meco_qualifier_west_n Y=meco_bank1_fresh_qualified                                                 | fresh count, qualifier set
spare_6_ao22x1_0         A1=meco_bank1_count_3_0 A2=meco_bank1_count_7_4 B1=meco_bank1_count_3_0 B2=meco_bank1_count_7_4 Y=meco_bank1_count_7_0 | count bits 7:0 set
spare_6_ao22x1_1         A1=meco_bank1_count_11_8 A2=meco_bank1_fresh_qualified B1=meco_bank1_count_11_8 B2=meco_bank1_fresh_qualified Y=meco_bank1_count_11_8_fresh | count bits 11:8 set, fresh, qualified
spare_6_oa21x2_0         A1=meco_bank1_count_7_0 A2=meco_bank1_count_7_0 B=meco_bank1_count_11_8_fresh Y=meco_bank1_saturated           | fresh count of 4095, qualified
spare_6_ao21x1_1         A1=meco_bank1_saturated A2=net7050 B=_16196_ Y=meco_bank1_nominate                                             | nomination at 4095 out of reset, or at THRESHOLD
rewire                   counter[1].counts.nominate_valid$_SDFF_PN0_ D=meco_bank1_nominate                                              | nomination register takes the new next state

# Counter bank 2: nomination at 4095, group 12
spare_12_nand2x1_0       A=_45973_ B=_45986_ Y=meco_bank2_count_1_0_n                                                                   | count bits 1:0 not both set
spare_12_nand2x1_1       A=_45991_ B=_45983_ Y=meco_bank2_count_3_2_n                                                                   | count bits 3:2 not both set
spare_12_nand2x1_2       A=_46004_ B=_45980_ Y=meco_bank2_count_5_4_n                                                                   | count bits 5:4 not both set
spare_12_nand2x1_3       A=_45989_ B=_45976_ Y=meco_bank2_count_7_6_n                                                                   | count bits 7:6 not both set
spare_12_oai21x1_0       A1=_46007_ A2=_46007_ B=_46001_ Y=meco_bank2_count_9_8_n                                                       | count bits 9:8 not both set
spare_12_oai21x1_1       A1=_45968_ A2=_45968_ B=_45970_ Y=meco_bank2_count_11_10_n                                                     | count bits 11:10 not both set
spare_12_nor2x1_0        A=meco_bank2_count_1_0_n B=meco_bank2_count_3_2_n Y=meco_bank2_count_3_0                                       | count bits 3:0 set
spare_12_nor2x1_1        A=meco_bank2_count_5_4_n B=meco_bank2_count_7_6_n Y=meco_bank2_count_7_4                                       | count bits 7:4 set
spare_12_nor2x1_2        A=meco_bank2_count_9_8_n B=meco_bank2_count_11_10_n Y=meco_bank2_count_11_8                                    | count bits 11:8 set
spare_12_nor2x1_3        A=_00311_ B=meco_qualifier_east_n Y=meco_bank2_fresh_qualified                                                 | fresh count, qualifier set
spare_12_ao22x1_0        A1=meco_bank2_count_3_0 A2=meco_bank2_count_7_4 B1=meco_bank2_count_3_0 B2=meco_bank2_count_7_4 Y=meco_bank2_count_7_0 | count bits 7:0 set
spare_12_ao22x1_1        A1=meco_bank2_count_11_8 A2=meco_bank2_fresh_qualified B1=meco_bank2_count_11_8 B2=meco_bank2_fresh_qualified Y=meco_bank2_count_11_8_fresh | count bits 11:8 set, fresh, qualified
spare_12_oa21x2_0        A1=meco_bank2_count_7_0 A2=meco_bank2_count_7_0 B=meco_bank2_count_11_8_fresh Y=meco_bank2_saturated           | fresh count of 4095, qualified
spare_12_ao21x1_0        A1=meco_bank2_saturated A2=net7024 B=_46014_ Y=meco_bank2_nominate                                             | nomination at 4095 out of reset, or at THRESHOLD
rewire                   counter[2].counts.nominate_valid$_SDFF_PN0_ D=meco_bank2_nominate                                              | nomination register takes the new next state

# Counter bank 3: nomination at 4095, group 14
spare_14_nand2x1_0       A=_46575_ B=_46582_ Y=meco_bank3_count_1_0_n                                                                   | count bits 1:0 not both set
spare_14_nand2x1_1       A=_46571_ B=_46560_ Y=meco_bank3_count_3_2_n                                                                   | count bits 3:2 not both set
spare_14_nand2x1_2       A=_46591_ B=_46563_ Y=meco_bank3_count_5_4_n                                                                   | count bits 5:4 not both set
spare_14_nand2x1_3       A=_46566_ B=_46585_ Y=meco_bank3_count_7_6_n                                                                   | count bits 7:6 not both set
spare_14_oai21x1_0       A1=_46573_ A2=_46573_ B=_46594_ Y=meco_bank3_count_9_8_n                                                       | count bits 9:8 not both set
spare_14_oai21x1_1       A1=_46557_ A2=_46557_ B=_46578_ Y=meco_bank3_count_11_10_n                                                     | count bits 11:10 not both set
spare_14_nor2x1_0        A=meco_bank3_count_1_0_n B=meco_bank3_count_3_2_n Y=meco_bank3_count_3_0                                       | count bits 3:0 set
spare_14_nor2x1_1        A=meco_bank3_count_5_4_n B=meco_bank3_count_7_6_n Y=meco_bank3_count_7_4                                       | count bits 7:4 set
spare_14_nor2x1_2        A=meco_bank3_count_9_8_n B=meco_bank3_count_11_10_n Y=meco_bank3_count_11_8                                    | count bits 11:8 set
spare_14_nor2x1_3        A=_00257_ B=meco_qualifier_east_n Y=meco_bank3_fresh_qualified                                                 | fresh count, qualifier set
spare_14_ao22x1_0        A1=meco_bank3_count_3_0 A2=meco_bank3_count_7_4 B1=meco_bank3_count_3_0 B2=meco_bank3_count_7_4 Y=meco_bank3_count_7_0 | count bits 7:0 set
spare_14_ao22x1_1        A1=meco_bank3_count_11_8 A2=meco_bank3_fresh_qualified B1=meco_bank3_count_11_8 B2=meco_bank3_fresh_qualified Y=meco_bank3_count_11_8_fresh | count bits 11:8 set, fresh, qualified
spare_14_oa21x2_0        A1=meco_bank3_count_7_0 A2=meco_bank3_count_7_0 B=meco_bank3_count_11_8_fresh Y=meco_bank3_saturated           | fresh count of 4095, qualified
spare_14_ao21x1_0        A1=meco_bank3_saturated A2=net7023 B=_46600_ Y=meco_bank3_nominate                                             | nomination at 4095 out of reset, or at THRESHOLD
rewire                   counter[3].counts.nominate_valid$_SDFF_PN0_ D=meco_bank3_nominate                                              | nomination register takes the new next state

# Clear lost, group 20
spare_20_nor2x1_0        A=_17324_ B=_20876_ Y=meco_lost_bank0                                                                          | bank 0 dropped, its clear not written
spare_20_nor2x1_3        A=_17317_ B=_17371_ Y=meco_lost_bank2                                                                          | bank 2 dropped, its clear not written
spare_20_invx2_0         A=_17357_ Y=meco_bank3_clear_not_written                                                                       | clear of bank 3 not written
spare_20_ao22x1_0        A1=_17320_ A2=_20870_ B1=_17356_ B2=meco_bank3_clear_not_written Y=meco_lost_bank1_bank3                       | bank 1 or bank 3 dropped, its clear not written
spare_20_ao21x1_0        A1=meco_lost_bank0 A2=meco_lost_bank0 B=meco_lost_bank2 Y=meco_lost_bank0_bank2                                | bank 0 or bank 2 lost
spare_20_nor2x1_2        A=meco_lost_bank0_bank2 B=meco_lost_bank1_bank3 Y=meco_lost_n                                                  | no count clear lost
spare_20_aoi21x1_0       A1=meco_clear_lost_n A2=meco_lost_n B=_26591_ Y=meco_clear_lost_next                                           | set on a lost clear, cleared by core reset
spare_20_sdfhx1_0        CLK=clock_leaf_74_net D=meco_clear_lost_next QN=meco_clear_lost_n                                              | clear lost, off the scan chains, implements clear_lost$_SDFFE_PN0P_
spare_20_bufx2_0         A=meco_clear_lost_n Y=meco_clear_lost_far_n                                                                    | drives the status read path

# Register read data, group 9
spare_9_oa21x2_0         A1=_11193_ A2=_11193_ B=_28802_ Y=meco_read_data_8                                                             | bit 8 cleared for IDENTITY
spare_9_nor2x1_0         A=_28802_ B=net5278 Y=meco_identity_read                                                                       | IDENTITY read, answered
spare_9_ao21x1_0         A1=meco_identity_read A2=meco_identity_read B=_11192_ Y=meco_read_data_9                                       | bit 9 set for IDENTITY
spare_9_nor2x1_1         A=net5278 B=meco_clear_lost_far_n Y=meco_clear_lost_read                                                       | clear lost, answered
spare_9_ao22x1_0         A1=_29120_ A2=meco_clear_lost_read B1=_11191_ B2=_11191_ Y=meco_read_data_10                                   | bit 10 of STATUS
rewire                   access_read_data[8]$_SDFF_PP0_ D=meco_read_data_8                                                              | read data register takes the new next state
rewire                   access_read_data[9]$_SDFF_PP0_ D=meco_read_data_9                                                              | read data register takes the new next state
rewire                   access_read_data[10]$_SDFF_PP0_ D=meco_read_data_10                                                            | read data register takes the new next state
