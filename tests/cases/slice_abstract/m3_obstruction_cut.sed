# Applied to a copy of the final dct_slice LEF: the M3 obstruction loses the 2.16 um margin at the south edge
/^    LAYER M3 ;$/{n;s/^\( *RECT  [0-9.]*\) 0 /\1 2.16 /;}
