# Test input for eco_repeater_check (flow/common/eco_repeaters.tcl), written for this project:
# a repeater 3 um from its driver, whose load is 142 um away. The check must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_repeater_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 200000 ) ;
COMPONENTS 3 ;
 - driver BUFx6f_ASAP7_75t_L + PLACED ( 20000 8100 ) N ;
 - eco_split_0 BUFx6f_ASAP7_75t_L + PLACED ( 23000 8100 ) N ;
 - load BUFx2_ASAP7_75t_L + PLACED ( 20000 150120 ) N ;
END COMPONENTS
NETS 2 ;
 - net_driven ( driver Y ) ( eco_split_0 A ) ;
 - net_repeated ( eco_split_0 Y ) ( load A ) ;
END NETS
END DESIGN
