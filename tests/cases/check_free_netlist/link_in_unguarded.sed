# dct_link_in's credit-bound check without its SYNTHESIS guard, as the RTL stood before the
# guard: synthesis then reads the check's flag and processes, and the netlist must differ
/^`ifndef SYNTHESIS$/d
/^`endif$/d
