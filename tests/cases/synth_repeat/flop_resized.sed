# Applied to a copy of a dct_slice netlist: its first DFFHQNx1 becomes a DFFHQNx2
0,/^  DFFHQNx1_ASAP7_75t_L /s//  DFFHQNx2_ASAP7_75t_L /
