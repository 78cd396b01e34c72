# Global-placement hook of the top
source $::env(FLOW_ROOT)/flow/dct_top/scan_stitch.tcl

# Port buffers and scan drivers are new since the grid was built
global_connect
estimate_parasitics -placement
