# Global-placement hook of the top

# Port reset copies, fixed by port_resets.tcl, are legalized with the rest
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first u_reset/ [$inst getName]] == 0 && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
utl::info FLW 985 "port resets: $freed cells freed for legalization"

source $::env(FLOW_ROOT)/flow/dct_top/scan_stitch.tcl

# Port buffers and scan drivers are new since the grid was built
global_connect
estimate_parasitics -placement
