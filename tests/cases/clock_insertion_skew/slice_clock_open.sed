# Applied to a copy of a dct_top netlist: the clock pin of u_slice3 is left open
/^ dct_slice u_slice3 /,/;$/s/\.core_clk([^)]*)/.core_clk()/
