# Connections of release 1.3.1, made on the final database of release 1.3.
# Each line puts PIN of INSTANCE on NET, which is created when no net of
# that name exists. A spare input leaves its cluster's tie net, and a
# register input leaves the net that fed it.
#
# INSTANCE                                         PIN  NET

# ID BITS 0 AND 1 (cluster 39)
spare_39_nand2_0                                   A    _016824_
spare_39_nand2_0                                   B    _017035_
spare_39_nand2_0                                   Y    eco_id_bit0_n
spare_39_inv_0                                     A    eco_id_bit0_n
spare_39_inv_0                                     Y    eco_id_bit0
u_host_ingress.response_word[1][0]$_SDFFE_PP0P_    D    eco_id_bit0
spare_39_nand2_1                                   A    _016868_
spare_39_nand2_1                                   B    _017035_
spare_39_nand2_1                                   Y    eco_id_bit1
u_host_ingress.response_word[1][1]$_SDFFE_PP0P_    D    eco_id_bit1

# LANE SKEW SEEN REGISTER (cluster 35)
spare_35_inv_0                                     A    scan_chain_4_32
spare_35_inv_0                                     Y    eco_skew_seen
spare_35_aoi22_0                                   A1   _047364_
spare_35_aoi22_0                                   A2   _047364_
spare_35_aoi22_0                                   B1   eco_skew_seen
spare_35_aoi22_0                                   B2   net2306
spare_35_aoi22_0                                   Y    eco_skew_hold_n
spare_35_nor2_0                                    A    net4763
spare_35_nor2_0                                    B    eco_skew_hold_n
spare_35_nor2_0                                    Y    eco_skew_next
spare_35_flop_0                                    D    eco_skew_next

# STATUS BIT 11 (cluster 13)
spare_13_oai22_0                                   A1   net2306
spare_13_oai22_0                                   A2   scan_chain_4_32
spare_13_oai22_0                                   B1   _016974_
spare_13_oai22_0                                   B2   _016974_
spare_13_oai22_0                                   Y    eco_status_bit11
u_host_ingress.response_word[1][11]$_SDFFE_PP0P_   D    eco_status_bit11
