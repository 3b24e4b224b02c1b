# Spares that change E1 takes into use (Lakeshore-TPG Specification, 5.4)
spare_c096_dff_0    replay_started, the replay start a cycle late
spare_c096_nand2_0  freed_entries[0] or [1]
spare_c096_nand2_1  freed_entries[2] or [3]
spare_c096_aoi22_0  freed_entries[4] or [5], a NAND2
spare_c096_oai22_0  freed_entries[6] or [7], a NAND2
spare_c096_nor2_0   none of freed_entries[3:0]
spare_c096_nor2_1   none of freed_entries[7:4]
spare_c096_mux_0    none of freed_entries[7:0], an AND2
spare_c096_inv_0    replay_started from the QN
spare_c017_dff_0    replay_num[0]
spare_c017_dff_1    replay_num[1]
spare_c017_nand2_1  forward progress, freed_entries not zero
spare_c017_nor2_0   count bit 0 without progress
spare_c017_nor2_1   count bit 1 without progress
spare_c017_xor2_0   next count bit 0
spare_c017_mux_0    reset term of count bit 0, an AND2
spare_c017_nand2_0  carry into count bit 1, low active
spare_c017_inv_0    carry into count bit 1
spare_c017_inv_1    count bit 1 inverted
spare_c017_aoi22_0  next count bit 1 inverted, an XNOR2
spare_c017_oai22_0  reset term of count bit 1, a NOR2
spare_c018_dff_0    stat_rollover
spare_c018_inv_0    stat_rollover from the QN
spare_c018_aoi22_0  set or hold of stat_rollover, inverted
spare_c018_nor2_0   reset term of stat_rollover
spare_c018_inv_1    STATUS address decode
spare_c018_nand2_0  read term of STATUS bit 7, low active
spare_c018_mux_0    read term into the multiplexer of response bit 7, an AND2
