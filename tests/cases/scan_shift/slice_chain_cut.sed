# Applied to a copy of a dct_slice netlist: chain 1 loses its scan input
s/(scan_in\[1\])/(1'b0)/g
