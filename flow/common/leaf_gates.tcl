# Leaf clock gates and leaf buffers on core_clk, sourced by a level's tree hook

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Settings of the level
# Each is read under the level's prefix, the design name without "dct_"
# (SLICE_LEAF_FLOPS for dct_slice). LEAF_FLOPS and LEAF_SPAN_UM bound a
# cluster, LEAF_GATES and LEAF_BUFFERS give the leaf cells by cluster size.
set leaf_level [string toupper [regsub {^dct_} $::env(DESIGN_NAME) {}]]
foreach setting {LEAF_FLOPS LEAF_SPAN_UM LEAF_GATES LEAF_BUFFERS} {
  if {![info exists ::env(${leaf_level}_$setting)]} {
    utl::error FLW 969 "leaf gates: ${leaf_level}_$setting is not set"
  }
}
set leaf_flops $::env(${leaf_level}_LEAF_FLOPS)
set leaf_span [expr {round($::env(${leaf_level}_LEAF_SPAN_UM) * $dbu)}]

# Classes and leaves
# A hook may set ::leaf_classes, a dict from register instance name to class,
# and no cluster then mixes two classes. The leaves made are left in
# ::leaf_cells, a dict from class to instance names, with every register in
# class "all" when no classes are given.
if {![info exists ::leaf_classes]} {
  set ::leaf_classes {}
}
set ::leaf_cells {}

# Leaf cells by cluster size: {most_registers master ...}, so that a leaf's
# delay varies little with its load
proc leaf_table {name} {
  set table {}
  foreach {most master_name} $::env($name) {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 970 "leaf cell $master_name of $name not found" }
    lappend table $most $master
  }
  return $table
}

proc leaf_master {table count} {
  foreach {most master} $table {
    if {$count <= $most} { return $master }
  }
  return $master
}

set gate_table [leaf_table ${leaf_level}_LEAF_GATES]
set buffer_table [leaf_table ${leaf_level}_LEAF_BUFFERS]

# Sink of a clock net: {iterm x y}, at the middle of its instance
proc leaf_sink {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clusters by cuts across the longer side
# A set is cut into k = ceil(n / size) parts, at the share floor(k/2)/k, so
# clusters come out nearly equal in size. A set that fits in size but spans
# too far is cut in two.
proc leaf_clusters {sinks size span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [llength $sinks]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts <= 1} {
    if {$width + $height <= $span || $count < 2} { return [list $sinks] }
    set parts 2
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [expr {$count * ($parts / 2) / $parts}]
  concat [leaf_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [leaf_clusters [lrange $sorted $cut end] $size $span]
}

# Clusters of each class in turn, as {class cluster} pairs
proc leaf_class_clusters {sinks size span} {
  set classes {}
  foreach sink $sinks {
    set name [[[lindex $sink 0] getInst] getName]
    set class all
    if {[dict exists $::leaf_classes $name]} { set class [dict get $::leaf_classes $name] }
    dict lappend classes $class $sink
  }
  set pairs {}
  foreach class [lsort [dict keys $classes]] {
    foreach cluster [leaf_clusters [dict get $classes $class] $size $span] {
      lappend pairs $class $cluster
    }
  }
  return $pairs
}

proc leaf_middle {cluster} {
  set x 0
  set y 0
  foreach sink $cluster {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
}

proc leaf_place {inst xy} {
  lassign $xy x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Clock gates
set clock_net [[$block findBTerm core_clk] getNet]
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gate_count 0
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [leaf_sink $iterm] }
  }
  set pairs [leaf_class_clusters $sinks $leaf_flops $leaf_span]
  lassign $pairs class cluster
  $gate swapMaster [leaf_master $gate_table [llength $cluster]]
  leaf_place $gate [leaf_middle $cluster]
  dict lappend ::leaf_cells $class [$gate getName]
  set index 0
  foreach {class cluster} [lrange $pairs 2 end] {
    incr index
    set name "[$gate getName]_leaf$index"
    set clone [odb::dbInst_create $block [leaf_master $gate_table [llength $cluster]] $name]
    set net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    leaf_place $clone [leaf_middle $cluster]
    dict lappend ::leaf_cells $class $name
    incr clone_count
  }
  incr gate_count
}

# Free registers
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lappend sinks [leaf_sink $iterm]
}
set index 0
foreach {class cluster} [leaf_class_clusters $sinks $leaf_flops $leaf_span] {
  set buffer [odb::dbInst_create $block [leaf_master $buffer_table [llength $cluster]] clkleaf_$index]
  set net [odb::dbNet_create $block clknet_leaf_free_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach sink $cluster {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  leaf_place $buffer [leaf_middle $cluster]
  dict lappend ::leaf_cells $class clkleaf_$index
  incr index
}
global_connect
utl::info FLW 971 "leaf gates: $gate_count clock gates, $clone_count clones, $index leaf buffers for [llength $sinks] free sinks"
