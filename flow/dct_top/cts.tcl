# Clock-tree hook of the top, before clock_tree_synthesis: the core_clk trunk and the spine's group roots

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock wire estimate
# The trunk runs on M6 and M7 and the leaf trees on M5 and M6, against the
# platform's 51 ohm/um for every clock wire.
set_wire_rc -clock -layers {M5 M6 M7}

# Buffers and clusters of the group trees
# The tree builder works from each group's feed down to its leaf gates and
# leaf buffers, with the slice tree's cells and clusters.
set_cts_config \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $::env(TOP_TREE_BUFFERS) \
  -sink_clustering_size $::env(TOP_TREE_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_TREE_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(TOP_TREE_BUFFER_DISTANCE)

# Slices by column, and the spine between the rows
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dct_slice" && [regexp {^u_slice([0-7])$} [$inst getName] -> number]} {
    dict set slices $number $inst
  }
}
if {[dict size $slices] != 8} {
  utl::error FLW 970 "found [dict size $slices] slices, expected 8"
}
set column_x {}
set column_left {}
set column_right {}
set spine_bottom 0
set spine_top 0
for {set column 0} {$column < 4} {incr column} {
  set lower [dict get $slices [expr {2 * $column}]]
  set upper [dict get $slices [expr {2 * $column + 1}]]
  set lower_pin [[$lower findITerm core_clk] getBBox]
  set upper_pin [[$upper findITerm core_clk] getBBox]
  lappend column_x [expr {([$lower_pin xMin] + [$lower_pin xMax] + [$upper_pin xMin] + [$upper_pin xMax]) / 4}]
  lappend column_left [[$lower getBBox] xMin]
  lappend column_right [[$lower getBBox] xMax]
  set spine_bottom [expr {max($spine_bottom, [[$lower getBBox] yMax])}]
  set spine_top [expr {$column == 0 ? [[$upper getBBox] yMin] : min($spine_top, [[$upper getBBox] yMin])}]
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set rows_bottom [[[dict get $slices 0] getBBox] yMin]
set rows_top [[[dict get $slices 1] getBBox] yMax]

# Port registers
# Registers on paths from or to the core_clk ports, as sign-off's port
# register skew counts them, leaving out the clocks and the ports in
# TOP_PORT_SKIP.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
proc top_port_kept {port} {
  upvar clock_ports clock_ports
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} { return 0 }
  foreach pattern $::env(TOP_PORT_SKIP) {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}
set inputs {}
foreach port [all_inputs] {
  if {[top_port_kept $port]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {[top_port_kept $port]} { lappend outputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell]} { dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1 }
}

# Groups of the spine's registers
# A register joins a group by place: the west or east half of a column's
# spine, the south or north margin under a column, where the link registers
# stand by their pins, or a channel beside the lower or the upper slices.
# Port registers form groups of their own. Each group gets a tree of its own
# and a delay from the trunk (post_cts.tcl). With the channels in the spine's
# groups, registers 100 um down a channel came 40 ps after the rest of their
# tree.
set half_width [expr {([lindex $column_x 1] - [lindex $column_x 0]) / 2}]
set registers {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend registers $inst
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} { lappend registers [$load getInst] }
  }
}
set ::leaf_classes {}
set ::top_group_columns {}
foreach inst $registers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column 0
  for {set candidate 1} {$candidate < 4} {incr candidate} {
    if {$x > [lindex $column_x $candidate] - $half_width} { set column $candidate }
  }
  if {$y < $rows_bottom} {
    set group south_$column
  } elseif {$y > $rows_top} {
    set group north_$column
  } elseif {$y >= $spine_bottom && $y <= $spine_top} {
    set group spine_[expr {$x < [lindex $column_x $column] ? "west" : "east"}]_$column
  } else {
    # Channel 0 is west of the slices and channel 4 east of them
    set channel 0
    foreach right $column_right {
      if {$x > $right} { incr channel }
    }
    set group channel${channel}_[expr {$y < $spine_bottom ? "lower" : "upper"}]
  }
  if {[dict exists $port_registers [$inst getName]]} { set group port_$group }
  dict set ::leaf_classes [$inst getName] $group
  dict set ::top_group_columns $group $column
}
utl::info FLW 978 "[llength $registers] registers of core_clk, [dict size $port_registers] on port paths"

# Leaf gates and leaf buffers
# Every clock gate is cloned to the leaves and every free register gets a
# leaf buffer, as in the slice, with no leaf across two groups.
source $::env(FLOW_ROOT)/flow/common/leaf_gates.tcl

# Groups of at most TOP_GROUP_LEAVES leaves
# A larger group is cut into parts by the cluster cuts of leaf_gates.tcl.
# Groups of up to 190 leaves had trees so deep that their registers came up
# to 25 ps after the slices' with no delay above them.
set groups {}
dict for {group leaves} $::leaf_cells {
  set sinks {}
  foreach name $leaves {
    set box [[$block findInst $name] getBBox]
    lappend sinks [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set parts [leaf_clusters $sinks $::env(TOP_GROUP_LEAVES) [expr {1 << 30}]]
  set index 0
  foreach part $parts {
    set name [expr {[llength $parts] > 1 ? "${group}_part$index" : $group}]
    set names {}
    foreach sink $part {
      lappend names [lindex $sink 0]
    }
    dict set groups $name $names
    dict set ::top_group_columns $name [dict get $::top_group_columns $group]
    incr index
  }
}
set ::leaf_cells $groups

# Trunk cells
# Every stage is an INVx13, the largest LVT inverter. BUFx24 and CKINVDCx20
# repeaters came out slower, since the next stage's input dominates the load.
set trunk_master [$db findMaster INVx13_ASAP7_75t_L]
set ::top_trunk_nets {}
set ::top_trunk_cells {}

# One clock buffer at a point, centred on it, with a new net on its output
proc top_clock_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input }
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

proc top_trunk_stage {name input x y} {
  upvar block block trunk_master master
  set net [top_clock_buffer $block $master $name $input $x $y]
  lappend ::top_trunk_nets [$net getName]
  lappend ::top_trunk_cells $name
  return $net
}

# Sinks of core_clk
# Every sink is taken off the port's net before the trunk is built: the slice
# clock pins go to the column taps, and the leaf gates and leaf buffers to
# the roots of their groups.
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
set port_box [$port getBBox]
set slice_pins {}
set leaf_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "dct_slice"} {
    dict set slice_pins [$inst getName] $iterm
  } else {
    dict set leaf_pins [$inst getName] $iterm
  }
  $iterm disconnect
}
lappend ::top_trunk_nets [$clock_net getName]

# Root pair at the corner pin
# Its wire runs 65 um up the west margin and back to the foot, so that it
# adds two stages of the trunk's own kind ahead of every register. With
# TOP_ROOT_PAIR = 0 the port drives the trunk's first stage.
set margin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 + round(1.0 * $dbu)}]
set foot_y [expr {[$port_box yMax] + round(1.0 * $dbu)}]
set pair_step [expr {round(65.0 * $dbu)}]
set net $clock_net
if {$::env(TOP_ROOT_PAIR)} {
  set net [top_trunk_stage clk_pair_0 $net $margin_x $foot_y]
  set net [top_trunk_stage clk_pair_1 $net $margin_x [expr {$foot_y + $pair_step}]]
}

# Up the west margin to the spine's centre line, and along it to the centre
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 1] + [lindex $column_x 2] + [lindex $column_x 3]) / 4}]
set net [top_trunk_stage clk_trunk_0 $net $margin_x $foot_y]
set net [top_trunk_stage clk_trunk_1 $net $margin_x [expr {($foot_y + $spine_y) / 2}]]
for {set step 0} {$step < 4} {incr step} {
  set net [top_trunk_stage clk_trunk_[expr {$step + 2}] $net \
    [expr {$margin_x + ($centre_x - $margin_x) * $step / 4}] $spine_y]
}
set centre $net

# Branches to the middle of each half, on the channels between columns 0 and 1
# and between columns 2 and 3
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set halves {}
foreach side {west east} x $half_x {
  set net [top_trunk_stage clk_${side}_0 $centre $centre_x $spine_y]
  lappend halves [top_trunk_stage clk_${side}_1 $net [expr {($centre_x + $x) / 2}] $spine_y]
}

# Column taps
# The last stage of each column drives two tap inverters, one for the
# column's two slice pins and one for the top's trees, so that every branch
# carries the same load.
set ::top_taps {}
for {set column 0} {$column < 4} {incr column} {
  set half [expr {$column / 2}]
  set x [lindex $column_x $column]
  set net [top_trunk_stage clk_column${column}_0 [lindex $halves $half] [lindex $half_x $half] $spine_y]
  set slice_tap [top_trunk_stage clk_column${column}_slices $net $x $spine_y]
  foreach number [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    [dict get $slice_pins u_slice$number] connect $slice_tap
  }
  dict set ::top_taps $column [[top_trunk_stage clk_column${column}_top $net $x $spine_y] getName]
}
set expected [expr {($::env(TOP_ROOT_PAIR) ? 2 : 0) + 6 + 2 * 2 + 4 * 3}]
if {[llength $::top_trunk_cells] != $expected} {
  utl::error FLW 983 "trunk of [llength $::top_trunk_cells] inverters, expected $expected"
}

# Trunk wires at double spacing
# A double width (0.064 um on M6 and M7) is not among the widths that the
# technology LEF allows there, and sign-off's extraction reads every wire at
# the layer's one width, so only the spacing lowers the trunk's capacitance.
# The taps' nets to the slice pins keep the default rule: each ends on a pin
# at a slice's edge, whose gcell has no free track on any layer, and the
# global route of tb06 spent each of its rounds of extra iterations on one of
# them and then dropped its rule (GRT-0273), without converging. They run a
# few microns across the spine, so their spacing matters little.
create_ndr -name clock_trunk -spacing {*2}
foreach name $::top_trunk_nets {
  if {[string match clk_column*_slices_net $name]} continue
  assign_ndr -ndr clock_trunk -net $name
}

# Sources of the groups
# A group in the spine hangs on its column's top tap. Any other group reaches
# its root down the channel nearest to it and hangs on the trunk's branch
# point at the top of that channel, the middle of a half or the centre, two
# and four stages ahead of the taps. The channels at the edges take the outer
# taps. From the taps, groups down the channels and in the south margin came
# up to 60 ps after the slices' registers with no delay stage. Each source is
# one buffer, so that the trunk's load, and with it the slice pins' arrival,
# does not change with the number of groups. No group of t05 takes channel 3,
# so the source on the west half's branch has no twin in the east half, and
# the west slice pins come about 5 ps after the east ones.
set core [$block getCoreArea]
set channels [list [expr {([$core xMin] + [lindex $column_left 0]) / 2}]]
for {set column 1} {$column < 4} {incr column} {
  lappend channels [expr {([lindex $column_right [expr {$column - 1}]] + [lindex $column_left $column]) / 2}]
}
lappend channels [expr {([lindex $column_right 3] + [$core xMax]) / 2}]
set source_points {}
for {set column 0} {$column < 4} {incr column} {
  dict set source_points column$column [list [dict get $::top_taps $column] [lindex $column_x $column] $spine_y]
}
dict set source_points channel1 [list [[lindex $halves 0] getName] [lindex $half_x 0] $spine_y]
dict set source_points channel2 [list [$centre getName] $centre_x $spine_y]
dict set source_points channel3 [list [[lindex $halves 1] getName] [lindex $half_x 1] $spine_y]
set channel_sources {column0 channel1 channel2 channel3 column3}
set source_master [$db findMaster BUFx16f_ASAP7_75t_L]
set ::top_sources {}

# Group roots
# Each group has a start buffer at its source and a feed at the middle of its
# leaves, which is the root of the group's tree. post_cts.tcl puts delay
# stages between them, so that the group's registers see the clock a slice
# insertion after the slice pins. A group of no more leaves than a cluster
# of the tree builder is driven by its feed alone, since the tree builder put
# two levels of buffers even above seven leaves.
set start_master [$db findMaster BUFx12f_ASAP7_75t_L]
# The longest step between reach stages on a group's path (post_cts.tcl)
set ::top_stage_reach [expr {round(80.0 * $dbu)}]
proc top_length {path} {
  set total 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    incr total [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $total
}
set feed_master [$db findMaster BUFx16f_ASAP7_75t_L]
set ::top_group_paths {}
set ::top_group_sources {}
set ::top_leaf_feeds {}
set ::top_group_starts {}
set ::top_group_flops {}
set ::top_root_nets {}
dict for {group leaves} $::leaf_cells {
  if {![dict exists $::top_group_columns $group]} {
    utl::error FLW 979 "leaf group $group has no column"
  }
  set sum_x 0
  set sum_y 0
  set flops {}
  foreach name $leaves {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend flops [[$load getInst] getName] }
      }
    }
  }
  set root_x [expr {$sum_x / [llength $leaves]}]
  set root_y [expr {$sum_y / [llength $leaves]}]

  # Source and path of the group's delay, along the spine and down a channel,
  # since no buffer can stand over a slice. The delay stages stand along it
  # (post_cts.tcl).
  if {$root_y >= $spine_bottom && $root_y <= $spine_top} {
    set source column[dict get $::top_group_columns $group]
    lassign [dict get $source_points $source] source_net x y
    set path [list [list $x $y] [list $root_x $spine_y] [list $root_x $root_y]]
    # A group whose path from its column's tap is longer than one reach
    # stage spans (post_cts.tcl) hangs instead on the branch point at the
    # top of the nearest channel, if that path needs no reach stage. Such a
    # group stands at an end of its column's spine, and the reach stage and
    # its wire set its registers 25 to 32 ps after the target with one delay
    # stage (tb11's spine_west_1_part2 at 559.4 ps against 527.0 ps at the
    # tree, and at 590 to 601 ps routed, the block's latest registers). The
    # branch point comes one or two trunk stages earlier, which the group's
    # delay stages take up.
    if {[top_length $path] > $::top_stage_reach} {
      set best_length 0
      foreach candidate {channel1 channel2 channel3} {
        lassign [dict get $source_points $candidate] candidate_net candidate_x candidate_y
        set candidate_path [list [list $candidate_x $candidate_y] [list $root_x $spine_y] [list $root_x $root_y]]
        set length [top_length $candidate_path]
        if {$length <= $::top_stage_reach && ($best_length == 0 || $length < $best_length)} {
          set source $candidate
          set path $candidate_path
          set best_length $length
        }
      }
      lassign [dict get $source_points $source] source_net x y
    }
  } elseif {$root_y < $rows_bottom || $root_y > $rows_top} {
    # A group in the south or north margin may go down any channel, since
    # its last leg runs along the margin, past no slice: it takes the channel
    # of the shortest path from its source, the earlier source on a tie. By
    # the nearest channel, tb09's port_south_0 (root 84.1 um from the west
    # edge) took the edge channel from column 0's tap, a path of 329 um from
    # a source two stages behind channel 1's, whose path is 257 um, and its
    # registers came 82 ps after the target with one delay stage.
    set channel -1
    set best_length 0
    foreach candidate {2 1 3 0 4} {
      set candidate_x [lindex $channels $candidate]
      lassign [dict get $source_points [lindex $channel_sources $candidate]] candidate_net x y
      set length [expr {abs($x - $candidate_x) + abs($spine_y - $root_y) + abs($candidate_x - $root_x)}]
      if {$channel < 0 || $length < $best_length} {
        set channel $candidate
        set best_length $length
      }
    }
    set channel_x [lindex $channels $channel]
    set source [lindex $channel_sources $channel]
    lassign [dict get $source_points $source] source_net x y
    set path [list [list $x $y] [list $channel_x $spine_y] [list $channel_x $root_y] [list $root_x $root_y]]
  } else {
    # A group in a channel between slices goes down its own channel
    set channel 0
    for {set candidate 1} {$candidate < 5} {incr candidate} {
      if {abs([lindex $channels $candidate] - $root_x) < abs([lindex $channels $channel] - $root_x)} {
        set channel $candidate
      }
    }
    set channel_x [lindex $channels $channel]
    set source [lindex $channel_sources $channel]
    lassign [dict get $source_points $source] source_net x y
    set path [list [list $x $y] [list $channel_x $spine_y] [list $channel_x $root_y] [list $root_x $root_y]]
  }
  if {![dict exists $::top_sources $source]} {
    set driver [top_clock_buffer $block $source_master clk_source_$source [$block findNet $source_net] $x $y]
    dict set ::top_sources $source [$driver getName]
  }
  set start [top_clock_buffer $block $start_master clk_start_$group \
    [$block findNet [dict get $::top_sources $source]] $x $y]
  set feed [top_clock_buffer $block $feed_master clk_feed_$group $start $root_x $root_y]
  foreach name $leaves {
    [dict get $leaf_pins $name] connect $feed
  }
  if {[llength $leaves] > $::env(TOP_TREE_CLUSTER_SIZE)} {
    lappend ::top_root_nets [$feed getName]
  }
  dict set ::top_group_paths $group $path
  dict set ::top_group_sources $group $source
  dict set ::top_leaf_feeds $group clk_feed_$group
  dict set ::top_group_starts $group clk_start_$group
  dict set ::top_group_flops $group $flops
  utl::info FLW 971 "$group: [llength $leaves] leaves and [llength $flops] registers on [$feed getName] from $source"
}
if {[dict size $leaf_pins] != [llength [concat {*}[dict values $::leaf_cells]]]} {
  utl::error FLW 980 "[dict size $leaf_pins] sinks on core_clk besides the slices, but [llength [concat {*}[dict values $::leaf_cells]]] leaves"
}

# Trunk out of repair
# The flow clones every clock inverter next to each of its loads right after
# this hook (repair_clock_inverters), and repair after the tree resizes and
# rebuffers. Either gives the trunk new nets without the rule, and the clones
# moved each stage to the next one's place, which left the corner pin's
# 171 um leg without a repeater in tb05. The group sources are on the
# trunk's nets by now, and nothing may connect to them later. The supplies
# are connected first: global_connect skips a cell marked do-not-touch
# (ODB-0383), and tb08's trunk reached sign-off with its 44 supply pins on
# no net.
global_connect
set_dont_touch [get_cells $::top_trunk_cells]
set_dont_touch [get_nets $::top_trunk_nets]

# Nets for the tree builder: the group roots, apb_clk and any gate on it
# The leaf gates of core_clk drive their registers directly, so their outputs
# are not listed.
set ::top_clock_nets $::top_root_nets
set apb_net [[$block findBTerm apb_clk] getNet]
lappend ::top_clock_nets [$apb_net getName]
foreach iterm [$apb_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend ::top_clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $::top_clock_nets " "]]]
utl::info FLW 972 "trunk of [llength $::top_trunk_cells] inverters, [dict size $::top_taps] taps, [dict size $::top_sources] sources, [dict size $::top_leaf_feeds] groups, [llength $::top_clock_nets] nets for the tree builder"
