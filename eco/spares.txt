# Spares that the refill read repeat uses, each with its role
spare_23_invx2_0 flag, true polarity
spare_23_nand2x1_0 burst end with an error
spare_23_nor2x1_2 repeat
spare_23_invx2_1 repeat, inverted
spare_23_ao22x1_0 state[1] set on a repeat
spare_23_ao22x1_1 state[0] set on a repeat
spare_23_nand2x1_2 state_next_2 cleared on a repeat
spare_23_xnor2x1_0 state_next_2, inverted
spare_23_nand2x1_1 pairs_next_2 cleared on a repeat
spare_23_xnor2x1_1 pairs_next_2, inverted
spare_23_aoi22x1_0 AXI error pulse on a repeat
spare_23_nor2x1_1 AXI error pulse, inverted
spare_23_aoi22x1_1 flag next state
spare_23_sdfhx1_0 repeat flag
spare_35_ao22x1_0 read_error cleared on a repeat
spare_23_bufx2_1 repeat, to arvalid
spare_34_ao22x1_1 arvalid set on a repeat
