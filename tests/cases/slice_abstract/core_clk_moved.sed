# Applied to a copy of a routed dct_slice LEF: core_clk moves two M5 tracks east, to x = 79.728
/^  PIN core_clk$/,/^  END core_clk$/s/^\( *RECT  \)[0-9.]* 131\.202 [0-9.]* 131\.49 ;$/\179.728 131.202 79.752 131.49 ;/
