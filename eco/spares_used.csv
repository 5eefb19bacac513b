# Spares used by metal-only ECO 2, written by eco/metal_edit.tcl; make metal-edit holds it to eco/spares_used.csv
spare,cluster,cell,function
spare_lane_0_c01_inv0,spare_lane_0_c01,INVx1_ASAP7_75t_L,lane 0 locked from the state decode
spare_lane_0_c01_nand0,spare_lane_0_c01,NAND2x1_ASAP7_75t_L,lane 0 locked and running (inverted) into the loss term
spare_lane_1_c01_inv0,spare_lane_1_c01,INVx1_ASAP7_75t_L,lane 1 locked from the state decode
spare_lane_1_c01_nand0,spare_lane_1_c01,NAND2x1_ASAP7_75t_L,lane 1 locked and running (inverted) into the loss term
spare_lane_2_c01_inv0,spare_lane_2_c01,INVx1_ASAP7_75t_L,lane 2 locked from the state decode
spare_lane_2_c01_nand0,spare_lane_2_c01,NAND2x1_ASAP7_75t_L,lane 2 locked and running (inverted) into the loss term
spare_lane_3_c01_inv0,spare_lane_3_c01,INVx1_ASAP7_75t_L,lane 3 locked from the state decode
spare_lane_3_c01_nand0,spare_lane_3_c01,NAND2x1_ASAP7_75t_L,lane 3 locked and running (inverted) into the loss term
spare_lane_4_c01_inv0,spare_lane_4_c01,INVx1_ASAP7_75t_L,lane 4 locked from the state decode
spare_lane_4_c01_nand0,spare_lane_4_c01,NAND2x1_ASAP7_75t_L,lane 4 locked and running (inverted) into the loss term
spare_lane_5_c01_inv0,spare_lane_5_c01,INVx1_ASAP7_75t_L,lane 5 locked from the state decode
spare_lane_5_c01_nand0,spare_lane_5_c01,NAND2x1_ASAP7_75t_L,lane 5 locked and running (inverted) into the loss term
spare_lane_6_c01_inv0,spare_lane_6_c01,INVx1_ASAP7_75t_L,lane 6 locked from the state decode
spare_lane_6_c01_nand0,spare_lane_6_c01,NAND2x1_ASAP7_75t_L,lane 6 locked and running (inverted) into the loss term
spare_lane_7_c01_inv0,spare_lane_7_c01,INVx1_ASAP7_75t_L,lane 7 stay term of the compare (inverted)
spare_lane_7_c01_nand0,spare_lane_7_c01,NAND2x1_ASAP7_75t_L,lane 7 not running or stay into the loss term
spare_south_strip_c01_inv0,spare_south_strip_c01,INVx1_ASAP7_75t_L,constant 1 that removes the identifier term of read data bit 0
spare_south_strip_c02_inv0,spare_south_strip_c02,INVx1_ASAP7_75t_L,inverted status term of read data bit 1
spare_south_strip_c02_oai,spare_south_strip_c02,OAI22x1_ASAP7_75t_L,read data bit 1 status or identifier term
