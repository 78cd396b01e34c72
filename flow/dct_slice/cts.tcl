# Clock-tree hook of the slice, before clock_tree_synthesis

# Clock wire estimate
# The tree is routed on M5 and M6 only, so it is estimated with their mean
# resistance in place of the platform's 51 ohm/um.
set_wire_rc -clock -layers {M5 M6}

# Buffers and clusters
# LVT is the fastest flavour in the kit. The tree above the leaves takes the
# strong buffers only, and its clusters are small, since each sink is a leaf
# gate or leaf buffer with some 20 registers behind it.
set_cts_config \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $::env(SLICE_TREE_BUFFERS) \
  -sink_clustering_size $::env(SLICE_TREE_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(SLICE_TREE_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(SLICE_TREE_BUFFER_DISTANCE)

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, balanced
# apart from their address and data registers. Their clock pins are taken off
# the net here and hung on the register tree once it is built (post_cts.tcl),
# so the record goes into a global.
set ::slice_sram_clocks {}
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::slice_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$clock_net getName]]
  $iterm disconnect
}
if {[llength $::slice_sram_clocks] != 10} {
  utl::error FLW 952 "expected 10 SRAM clock pins, found [llength $::slice_sram_clocks]"
}
utl::info FLW 953 "[llength $::slice_sram_clocks] SRAM clock pins taken off the tree"

# Leaf gates and leaf buffers, then the tree on the clock port's net alone
source $::env(FLOW_ROOT)/flow/common/leaf_gates.tcl
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [$clock_net getName]]]
