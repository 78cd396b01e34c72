# Clock-tree hook of the top, before clock_tree_synthesis: the core_clk trunk and the spine's leaf roots

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock wire estimate
# The trunk runs on M6 and M7 and the leaf trees on M5 and M6, against the
# platform's 51 ohm/um for every clock wire.
set_wire_rc -clock -layers {M5 M6 M7}

# Buffers and clusters of the leaf trees
set_cts_config \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 60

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
set spine_bottom 0
set spine_top 0
for {set column 0} {$column < 4} {incr column} {
  set lower [dict get $slices [expr {2 * $column}]]
  set upper [dict get $slices [expr {2 * $column + 1}]]
  set lower_pin [[$lower findITerm core_clk] getBBox]
  set upper_pin [[$upper findITerm core_clk] getBBox]
  lappend column_x [expr {([$lower_pin xMin] + [$lower_pin xMax] + [$upper_pin xMin] + [$upper_pin xMax]) / 4}]
  set spine_bottom [expr {max($spine_bottom, [[$lower getBBox] yMax])}]
  set spine_top [expr {$column == 0 ? [[$upper getBBox] yMin] : min($spine_top, [[$upper getBBox] yMin])}]
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set rows_bottom [[[dict get $slices 0] getBBox] yMin]
set rows_top [[[dict get $slices 1] getBBox] yMax]

# Trunk cells
# LVT is the fastest flavour left. An INVx13 every 100 um reached the slice pins
# at about 400 ps at the slow corner, against 416 ps for CKINVDCx20 every 120 um
# and 425 ps for BUFx16f every 150 um (tb01). A BUFx16f at the corner pin keeps
# the trunk's load off the port.
set entry_master [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_master [$db findMaster INVx13_ASAP7_75t_L]
set root_master [$db findMaster BUFx12f_ASAP7_75t_L]
set trunk_step [expr {round(100.0 * $dbu)}]
set ::top_trunk_nets {}
set ::top_trunk_count 0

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

# Stages along a path of points from the driver at its first point, at most
# trunk_step apart and one at the last point; returns the last output net. An
# inverting trunk gets an even number of stages on every path.
proc top_trunk_path {input points name} {
  upvar block block trunk_master master trunk_step step
  set legs {}
  set total 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    lappend legs [list $x $y $next_x $next_y $count]
    incr total $count
    set x $next_x
    set y $next_y
  }
  if {[string match INV* [$master getName]] && $total % 2} {
    lset legs end 4 [expr {[lindex $legs end 4] + 1}]
  }
  set net $input
  foreach leg $legs {
    lassign $leg x y next_x next_y count
    for {set index 1} {$index <= $count} {incr index} {
      set stage_x [expr {$x + ($next_x - $x) * $index / $count}]
      set stage_y [expr {$y + ($next_y - $y) * $index / $count}]
      set net [top_clock_buffer $block $master ${name}_$::top_trunk_count $net $stage_x $stage_y]
      lappend ::top_trunk_nets [$net getName]
      incr ::top_trunk_count
    }
  }
  return $net
}

# Sinks of core_clk
# Every sink is taken off the port's net before the trunk is built: the slice
# clock pins go to the column taps, and the spine's flip-flops and clock gates
# to leaf roots by column, the free flops apart from the gates.
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
set port_box [$port getBBox]
set slice_pins {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "dct_slice"} {
    dict set slice_pins [$inst getName] $iterm
  } else {
    lappend spine_sinks $iterm
  }
  $iterm disconnect
}

# Trunk: up the west margin to the spine, along it to the centre, then a
# balanced tree through the middle of each half to one tap per column
set margin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 + round(1.0 * $dbu)}]
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 1] + [lindex $column_x 2] + [lindex $column_x 3]) / 4}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set start [list $margin_x [expr {[$port_box yMax] + round(1.0 * $dbu)}]]
set entry [top_clock_buffer $block $entry_master clk_entry $clock_net {*}$start]
lappend ::top_trunk_nets [$entry getName]
set centre [top_trunk_path $entry [list $start [list $margin_x $spine_y] [list $centre_x $spine_y]] clk_trunk]
set halves [list \
  [top_trunk_path $centre [list [list $centre_x $spine_y] [list $west_x $spine_y]] clk_west] \
  [top_trunk_path $centre [list [list $centre_x $spine_y] [list $east_x $spine_y]] clk_east]]
set half_x [list $west_x $east_x]
set ::top_taps {}
for {set column 0} {$column < 4} {incr column} {
  set half [expr {$column / 2}]
  set tap [top_trunk_path [lindex $halves $half] \
    [list [list [lindex $half_x $half] $spine_y] [list [lindex $column_x $column] $spine_y]] clk_column$column]
  foreach number [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    [dict get $slice_pins u_slice$number] connect $tap
  }
  dict set ::top_taps $column [$tap getName]
}

# Trunk wires at double width and spacing, for half the resistance
create_ndr -name clock_trunk -spacing {*2} -width {*2}
foreach name $::top_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Leaf roots
# The spine's sinks are grouped by column, by band (the spine and the channels,
# or the south and north margins, where link registers stand by their pins) and by kind,
# free flops apart from clock gates. Each group has a feed buffer at its tap
# and a root at the middle of its sinks. post_cts.tcl puts a delay chain
# between tap and feed, so that the group's registers see the clock a slice
# insertion after the slice pins.
set half_width [expr {([lindex $column_x 1] - [lindex $column_x 0]) / 2}]
set groups {}
foreach iterm $spine_sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set column 0
  for {set candidate 1} {$candidate < 4} {incr candidate} {
    if {$x > [lindex $column_x $candidate] - $half_width} { set column $candidate }
  }
  if {$y < $rows_bottom} {
    set band south
  } elseif {$y > $rows_top} {
    set band north
  } else {
    set band spine
  }
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gated" : "free"}]
  dict lappend groups ${band}_${kind}_$column $iterm
}
set ::top_leaf_nets {}
set ::top_leaf_feeds {}
set ::top_group_flops {}
set ::top_group_gates {}
set ::top_gate_flops {}
dict for {group iterms} $groups {
  regexp {_([0-9])$} $group -> column
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set root_x [expr {$sum_x / [llength $iterms]}]
  set root_y [expr {$sum_y / [llength $iterms]}]
  set tap [$block findNet [dict get $::top_taps $column]]
  set feed [top_clock_buffer $block $root_master clk_feed_$group $tap [lindex $column_x $column] $spine_y]
  set leaf [top_clock_buffer $block $root_master clk_root_$group $feed $root_x $root_y]
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  lappend ::top_leaf_nets [$leaf getName]
  dict set ::top_leaf_feeds $group clk_feed_$group

  # Registers and clock gates of the group, for the balancing after the tree
  set flops {}
  set gates {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend flops [$inst getName]
      continue
    }
    lappend gates [$inst getName]
    set gated {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} { lappend gated [[$load getInst] getName] }
    }
    dict set ::top_gate_flops [$inst getName] $gated
    lappend flops {*}$gated
  }
  dict set ::top_group_flops $group $flops
  dict set ::top_group_gates $group $gates
  utl::info FLW 971 "$group: [llength $iterms] sinks and [llength $flops] registers on [$leaf getName]"
}

# Nets for the tree builder: the leaf nets, the clock gates' outputs and apb_clk
set ::top_clock_nets $::top_leaf_nets
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend ::top_clock_nets [$gated getName] }
}
lappend ::top_clock_nets [[[$block findBTerm apb_clk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $::top_clock_nets " "]]]
utl::info FLW 972 "trunk of $::top_trunk_count buffers, [dict size $::top_taps] taps, [llength $::top_leaf_nets] leaf groups, [llength $::top_clock_nets] nets for the tree builder"
