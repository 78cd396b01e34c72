# Applied to a copy of rtl/top/dct_apb_regs.sv: the apb_pready register loses its reset
0,/apb_pready <= 1'b0;/{//d}
