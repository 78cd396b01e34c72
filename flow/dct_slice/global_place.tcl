# Global-placement hook of the slice
source $::env(FLOW_ROOT)/flow/common/scan_stitch.tcl

# Port buffers and scan drivers are new since the grid was built
global_connect
estimate_parasitics -placement
