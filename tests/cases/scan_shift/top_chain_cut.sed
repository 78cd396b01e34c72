# Applied to a copy of a dct_top netlist: chain 3 loses its scan input
s/(scan_in\[3\])/(1'b0)/g
