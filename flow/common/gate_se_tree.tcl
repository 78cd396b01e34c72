# Scan-enable trees of the clock gates, sourced by a level's post-tree hook
# after leaf_gates.tcl
#
# leaf_gates.tcl clones each clock gate once for every cluster of its
# registers, and every clone joins its gate's scan-enable net. The nets that
# the placement's repair had built for the gates then carry up to 136 gate
# SE pins over 160 um. Global route's repair split them, but on be07 one of
# the parts (64 gates, about 180 um of M3 and M4 behind a BUFx24) routed at
# 346 ps against the 320 ps slew limit, where global route had estimated it
# within the limit. Each such net is built here as a tree before routing: one
# buffer beside each cluster of at most <level>_GATE_SE_FANOUT gates within
# <level>_GATE_SE_SPAN_UM, and the buffers clustered again in the same way
# until the net's driver sees no more than the fanout. Short nets with few
# pins leave global route's estimate little to miss.
#
# Settings, under the level's prefix (SLICE_ for dct_slice):
#   GATE_SE_FANOUT  most gate SE pins, or tree buffers, on one net
#   GATE_SE_SPAN_UM most half-perimeter of a cluster
#   GATE_SE_BUFFER  the tree's buffer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set se_level [string toupper [regsub {^dct_} $::env(DESIGN_NAME) {}]]
foreach setting {GATE_SE_FANOUT GATE_SE_SPAN_UM GATE_SE_BUFFER} {
  if {![info exists ::env(${se_level}_$setting)]} {
    utl::error FLW 980 "gate SE tree: ${se_level}_$setting is not set"
  }
}
if {[info procs leaf_clusters] eq ""} {
  utl::error FLW 981 "gate SE tree: leaf_clusters is not defined; source leaf_gates.tcl first"
}
set se_fanout $::env(${se_level}_GATE_SE_FANOUT)
set se_span [expr {round($::env(${se_level}_GATE_SE_SPAN_UM) * $dbu)}]
set se_master [[ord::get_db] findMaster $::env(${se_level}_GATE_SE_BUFFER)]
if {$se_master eq "NULL"} {
  utl::error FLW 982 "gate SE tree: buffer $::env(${se_level}_GATE_SE_BUFFER) not found"
}

# Nets that reach a clock gate's SE pin, with those pins as sinks
set se_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 983 "gate SE tree: [$inst getName]/SE is not connected"
  }
  dict lappend se_nets [$net getName] [leaf_sink $iterm]
}

set se_buffers 0
set se_worst_before 0
set se_worst_after 0
foreach net_name [lsort [dict keys $se_nets]] {
  set net [$block findNet $net_name]
  set sinks [dict get $se_nets $net_name]
  set se_worst_before [expr {max($se_worst_before, [llength $sinks])}]
  set level 0
  while {[llength $sinks] > $se_fanout} {
    incr level
    set next {}
    foreach cluster [leaf_clusters $sinks $se_fanout $se_span] {
      if {[llength $cluster] < 2} {
        lappend next {*}$cluster
        continue
      }
      set name "se_tree_${se_buffers}"
      set buffer [odb::dbInst_create $block $se_master $name]
      set child [odb::dbNet_create $block "${name}_net"]
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $child
      }
      [$buffer findITerm Y] connect $child
      [$buffer findITerm A] connect $net
      leaf_place $buffer [leaf_middle $cluster]
      lappend next [leaf_sink [$buffer findITerm A]]
      incr se_buffers
    }
    if {[llength $next] >= [llength $sinks]} {
      utl::error FLW 984 "gate SE tree: $net_name does not shrink below [llength $sinks] sinks"
    }
    set sinks $next
  }
  set se_worst_after [expr {max($se_worst_after, [llength $sinks])}]
}
global_connect
utl::info FLW 985 "gate SE tree: [dict size $se_nets] nets, most gate SE pins on one net $se_worst_before before and $se_worst_after after, $se_buffers buffers"
