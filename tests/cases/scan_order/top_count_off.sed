# Applied to a copy of a dct_top chain report: chain 0 claims one spine flop
0,/ spine flops$/s/^  [0-9]* spine flops$/  1 spine flops/
