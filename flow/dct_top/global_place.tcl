# Global-placement hook of the top

# Port reset copies, fixed by port_resets.tcl, and the metadata input register,
# fixed by meta_register.tcl, are legalized with the rest
set freed 0
set meta_freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  if {[string first u_reset/ [$inst getName]] == 0} {
    $inst setPlacementStatus PLACED
    incr freed
  } elseif {[string first u_meta_steer/input_ [$inst getName]] == 0} {
    $inst setPlacementStatus PLACED
    incr meta_freed
  }
}
utl::info FLW 985 "port resets: $freed cells freed for legalization"
utl::info FLW 1005 "meta register: $meta_freed cells freed for legalization"

source $::env(FLOW_ROOT)/flow/dct_top/scan_stitch.tcl

# Port buffers and scan drivers are new since the grid was built
global_connect
estimate_parasitics -placement
