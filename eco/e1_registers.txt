# Registers of change E1 and the spare flip-flops that hold them
u_back.u_replay.replay_num[0]  spare_c017_dff_0
u_back.u_replay.replay_num[1]  spare_c017_dff_1
u_back.u_replay.stat_rollover  spare_c018_dff_0
u_back.u_replay.replay_started spare_c096_dff_0
