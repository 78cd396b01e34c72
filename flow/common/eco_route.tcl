# Timing ECO on a routed level (ORFS run step, CORNERS = slow fast): repairs
# that place and route only what they change.
#
# Reads ECO_INPUT with the routed parasitics of ECO_SPEF at both corners and
# the level's SDC (ECO_SDC), then, each where its setting is given:
#   ECO_EDIT_TCL           the level's own netlist edits, sourced first
#   ECO_PORT_BUFFERS       a buffer (ECO_PORT_BUFFER_CELL) behind each input
#                          port named, at the port
#   ECO_PORT_DELAYS        port and count pairs: a chain of that many
#                          ECO_PORT_DELAY_CELL behind each input port named,
#                          at the port
#   ECO_SLEW_MARGIN_PCT    repair_design, with that margin under the slew
#                          limit
#   ECO_SETUP_MARGIN_PS    setup repair by Vt swaps only, or by the moves
#                          that ECO_SETUP_MOVES names (repair_timing's
#                          -sequence; "all" for its default moves); where
#                          that stops with GRT-0703, it goes on by the moves
#                          of ECO_SETUP_FALLBACK_MOVES, if given
#   ECO_HOLD_MARGIN_PS     hold repair, with at most ECO_HOLD_MAX_BUFFER_PCT of
#                          the instances in buffers
# New and resized cells are legalized with every other cell locked; the wires
# of every net whose pins changed or whose cells moved are removed, and those
# nets are routed again (global_route -start_incremental / -end_incremental,
# then detailed_route). It fails if an untouched net lost its wires or if a
# net is left unrouted, and writes 6_1_fill.odb of the ECO's flow variant.
# Routing layers: ECO_CLOCK_LAYERS, and ECO_LAYER_ADJUSTMENTS as layer and
# adjustment pairs, as the level's global-route hook sets them. With
# ECO_ACCESS_HALO_UM, the nets of every cell within that distance of a moved
# cell are routed again as well. With ECO_REROUTE_ALL = 1 every signal net
# loses its wires and the block is routed again from its global
# route, with the repairs in place; the clock nets keep theirs, but for those
# whose pins the level's edits changed.
# ECO_SPLIT_SLEW_PS, ECO_SPLIT_LOADS and
# ECO_SPLIT_BUFFER_CELL split the nets that repair_design leaves over the
# slew target; with ECO_SPLIT_REPEAT = 1 a group of one load gets its buffer
# along the wire, as a repeater, at the free point nearest halfway, else at
# the free point nearest the middle off the wire, or the net is left to
# repair_design where neither is found; with ECO_SPLIT_UPSIZE = 1 the driver
# of each split net takes the strongest cell of its family and Vt. After
# legalization the ECO fails if a repeater stands beside its driver or its
# load (flow/common/eco_repeaters.tcl). ECO_DRY_RUN = 1 ends
# after the legalization and that check, writing nothing.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] eco_repeaters.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach var {ECO_INPUT ECO_SPEF ECO_SDC ECO_CLOCK_LAYERS ECO_LAYER_ADJUSTMENTS} {
  if {![info exists ::env($var)]} { error "eco_route: $var is not set" }
}
if {[llength $::env(CORNERS)] != 2} { error "eco_route: CORNERS must name the slow and the fast corner" }
proc eco_setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return ""
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_thread_count $::env(NUM_CORES)

# Constraints as the flow reads them after the tree
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Routing set-up of the level's global-route stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(ECO_CLOCK_LAYERS)
lassign [split $::env(ECO_CLOCK_LAYERS) -] clock_bottom clock_top
set clock_layers {}
set in_range 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $clock_bottom} { set in_range 1 }
  if {$in_range} { lappend clock_layers [$layer getName] }
  if {[$layer getName] eq $clock_top} { set in_range 0 }
}
set_wire_rc -clock -layers $clock_layers
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc eco_routed_nets {block} {
  set routed {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { lappend routed [$net getName] }
  }
  return [lsort $routed]
}
proc eco_inst_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
proc eco_report {stage} {
  puts "eco_route: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

remove_fillers
global_route -start_incremental
set routed_before [eco_routed_nets $block]
set insts_before [eco_inst_state $block]
set pins_before [eco_net_pins $block]

# The level's edits and the port buffers come before the parasitics are
# loaded, which they would leave inconsistent (EST-0104); they are made on the
# database, since insert_buffer crashed in the placer here (SIGFPE in
# pointOffMacro). A port buffer starts at the core's edge beside its port and
# is legalized with the other new cells.
if {[eco_setting ECO_EDIT_TCL] ne ""} {
  source $::env(ECO_EDIT_TCL)
}
if {[eco_setting ECO_PORT_BUFFERS] ne ""} {
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER_CELL)]
  if {$master eq "NULL"} { error "eco_route: no master $::env(ECO_PORT_BUFFER_CELL)" }
  foreach name $::env(ECO_PORT_BUFFERS) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { error "eco_route: no input port $name" }
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 0} { error "eco_route: port $name drives nothing" }
    set tag [regsub -all {\W} $name _]
    set buffer [odb::dbInst_create $block $master eco_port_buffer_$tag]
    set buffered [odb::dbNet_create $block eco_port_net_$tag]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $port_net
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $buffered }
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco_route: $name buffered by [$buffer getName] for [llength $loads] loads"
  }
}
# Delay chains behind input ports, for checks that the flow's repair does not
# see, such as the removal of the reset synchronizers in shift mode, whose
# hold the functional constraints leave out
if {[eco_setting ECO_PORT_DELAYS] ne ""} {
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::env(ECO_PORT_DELAY_CELL)]
  if {$master eq "NULL"} { error "eco_route: no master $::env(ECO_PORT_DELAY_CELL)" }
  foreach {name count} $::env(ECO_PORT_DELAYS) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { error "eco_route: no input port $name" }
    if {![string is integer -strict $count] || $count < 1} { error "eco_route: delay count $count for $name" }
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 0} { error "eco_route: port $name drives nothing" }
    set tag [regsub -all {\W} $name _]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set delayed [odb::dbNet_create $block eco_delay_net_${tag}_$count]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    set input $port_net
    for {set stage 1} {$stage <= $count} {incr stage} {
      set cell [odb::dbInst_create $block $master eco_delay_${tag}_$stage]
      [$cell findITerm A] connect $input
      set output [expr {$stage == $count ? $delayed : [odb::dbNet_create $block eco_delay_net_${tag}_$stage]}]
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set input $output
    }
    puts "eco_route: $name delayed by $count [$master getName] for [llength $loads] loads"
  }
}
# Nets that the repairs make or change are estimated from placement (the
# edits' new nets have no global route yet, EST-0005); every other net keeps
# its extracted parasitics
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_report "before repair"
# Nets whose wire sets the slew
# repair_design estimates the wire of a net that it works on, and can read a
# long routed wire in limits where its extraction is far over. The loads of
# each net with a pin over ECO_SPLIT_SLEW_PS on the extracted wires are split
# by place into groups of at most ECO_SPLIT_LOADS, each behind a new
# ECO_SPLIT_BUFFER_CELL at its centre. A group of one load has its centre on
# the load itself, where a buffer shortens no wire: with ECO_SPLIT_REPEAT = 1
# such a buffer stands along the wire instead, as a repeater.
set split_nets [dict create]
if {[eco_setting ECO_SPLIT_SLEW_PS] ne ""} {
  set split_master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER_CELL)]
  if {$split_master eq "NULL"} { error "eco_route: no master $::env(ECO_SPLIT_BUFFER_CELL)" }
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_SPLIT_SLEW_PS)} continue
    set net [get_nets -of_objects $pin]
    dict set split_nets [get_full_name $net] [list [sta::sta_to_db_net $net] $net]
  }
}
# Where each repeater stands, chosen before repair_design so that a net with no
# free point is left to repair_design: {net {load {x y share where}} ...}.
# Free means inside the core and off the blocks and the hard placement
# blockages; the legalizer then moves a point in a block's 1.08 um halo out of
# it. A point's share is its Manhattan distance from the driver over the way
# from driver to load through it, as the check after legalization measures
# it. The point is the free one with the share nearest one half, within 30%
# to 70%, on the routed wire of a net with one load, else on the straight
# path from the driver to the load; where no such point is free, the free
# point nearest the path's middle, within 80 um of it, whose share is within
# 30% to 70% and whose way is at most 1.5 times the path's length
# (eco_repeater_find).
set repeat [expr {[eco_setting ECO_SPLIT_REPEAT] eq "1"}]
set repeater_stands [dict create]
set upsize_nets {}
if {$repeat && [dict size $split_nets] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set keepouts [eco_repeater_keepouts $block 0]
  dict for {name pair} $split_nets {
    set net [lindex $pair 0]
    set driver_xy [eco_repeater_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set groups [expr {max(2, ($::env(ECO_SPLIT_LOADS) + [llength $loads] - 1) / $::env(ECO_SPLIT_LOADS))}]
    if {[llength $loads] > $groups} continue
    if {$driver_xy eq ""} { error "eco_route: no driver on $name for a repeater" }
    set stands [dict create]
    foreach iterm $loads {
      set load_xy [eco_repeater_centre [$iterm getInst]]
      set points {}
      if {[llength $loads] == 1} { set points [eco_repeater_wire_points $net $dbu] }
      set along "its routed wire"
      if {[llength $points] == 0} {
        set points [eco_repeater_line_points $driver_xy $load_xy $dbu]
        set along "the straight path"
      }
      set stand [eco_repeater_find $points $driver_xy $load_xy $core $keepouts $dbu]
      if {[llength $stand] == 0} {
        puts "eco_route: no free point for a repeater on $name, along $along or beside its middle; the net is left to repair_design, and its driver is sized up after it"
        lappend upsize_nets $name $net
        set stands {}
        break
      }
      lassign $stand x y share where
      dict set stands [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $x $y $share "$along, $where"]
    }
    if {[llength $stands] == 0} {
      dict unset split_nets $name
    } else {
      dict set repeater_stands $name $stands
    }
  }
}

# Slew repair, with the nets to split left to the split, which must read the
# extracted slews and not repair_design's estimates. The split's edits come
# after the repair, since edits on the database leave the parasitics
# inconsistent for it (EST-0104).
dict for {name pair} $split_nets { set_dont_touch [lindex $pair 1] }
if {[eco_setting ECO_SLEW_MARGIN_PCT] ne ""} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -verbose
}
dict for {name pair} $split_nets { unset_dont_touch [lindex $pair 1] }

# A net that no repeater can serve gets the strongest driver of its cell's
# family and Vt, after repair_design has done what it would. With
# ECO_SPLIT_UPSIZE = 1 so does every net that the split serves: repair_design
# leaves those nets alone, and their driver still drives the wire up to each
# new buffer.
if {[eco_setting ECO_SPLIT_UPSIZE] eq "1"} {
  dict for {name pair} $split_nets {
    if {[lsearch -exact $upsize_nets $name] < 0} { lappend upsize_nets $name [lindex $pair 0] }
  }
}
foreach {name net} $upsize_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set strongest [eco_repeater_strongest $master [eco_setting DONT_USE_CELLS]]
    if {$strongest eq $master} {
      puts "eco_route: [$inst getName] ([$master getName]) on $name is the strongest of its family"
    } else {
      replace_cell [$inst getName] [$strongest getName]
      puts "eco_route: [$inst getName] on $name sized up from [$master getName] to [$strongest getName]"
    }
  }
}

set repeaters {}
if {[dict size $split_nets] > 0} {
  # A pass on an ECO's result finds an earlier pass's eco_split_N, and
  # dbInst_create and dbNet_create give NULL for a name in use: the numbers go
  # on from the first free one.
  set split_count 0
  set split_index 0
  dict for {name pair} $split_nets {
    set net [lindex $pair 0]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap iterm $loads {
      list $iterm [lindex [[$iterm getInst] getLocation] $axis]
    }]]
    set groups [expr {max(2, ($::env(ECO_SPLIT_LOADS) + [llength $loads] - 1) / $::env(ECO_SPLIT_LOADS))}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
      set group [lmap item [lrange $ordered $first [expr {$first + $size - 1}]] {lindex $item 0}]
      while {[$block findInst eco_split_$split_index] ne "NULL" || [$block findNet eco_split_net_$split_index] ne "NULL"} {
        incr split_index
      }
      set buffer [odb::dbInst_create $block $split_master eco_split_$split_index]
      set output [odb::dbNet_create $block eco_split_net_$split_index]
      if {$buffer eq "NULL" || $output eq "NULL"} { error "eco_route: cannot make eco_split_$split_index" }
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {[dict exists $repeater_stands $name] && [llength $group] == 1} {
        set iterm [lindex $group 0]
        lassign [dict get $repeater_stands $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] x y share along
        set x [expr {$x - [$split_master getWidth] / 2}]
        set y [expr {$y - [$split_master getHeight] / 2}]
        lappend repeaters eco_split_$split_index
        puts [format "eco_route: repeater eco_split_%d on %s, %.0f%% of the way, %s" $split_index $name [expr {100.0 * $share}] $along]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr split_count
      incr split_index
    }
    puts "eco_route: $name split into $groups groups of [llength $loads] loads"
  }
  puts "eco_route: [dict size $split_nets] nets split by $split_count buffers"
}

# Setup: Vt swaps alone unless ECO_SETUP_MOVES names the moves
if {[eco_setting ECO_SETUP_MARGIN_PS] ne ""} {
  set moves [eco_setting ECO_SETUP_MOVES]
  set sequence [list -sequence vt_swap]
  if {$moves eq "all"} {
    set sequence {}
  } elseif {$moves ne ""} {
    set sequence [list -sequence $moves]
  }
  set extra [list -repair_tns [expr {[eco_setting ECO_SETUP_TNS_PCT] eq "" ? 100 : $::env(ECO_SETUP_TNS_PCT)}]]
  if {[eco_setting ECO_SETUP_LAST_GASP] eq "0"} { lappend extra -skip_last_gasp }
  if {[catch {repair_timing -setup {*}$sequence {*}$extra -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
      -verbose} message]} {
    set fallback [eco_setting ECO_SETUP_FALLBACK_MOVES]
    if {$fallback eq "" || ![string match *GRT-0703* $message]} { error $message }
    puts "eco_route: setup repair by '$moves' stopped with GRT-0703; it goes on by $fallback"
    repair_timing -setup -sequence $fallback {*}$extra -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
  }
}
if {[eco_setting ECO_HOLD_MARGIN_PS] ne ""} {
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
      -max_buffer_percent $::env(ECO_HOLD_MAX_BUFFER_PCT) -verbose} message]} {
    if {![string match *RSZ-0060* $message]} { error $message }
    puts "eco_route: hold repair stopped at its cap of $::env(ECO_HOLD_MAX_BUFFER_PCT)% of the instances in buffers"
  }
}
eco_report "after repair, before routing"

# Only new and resized cells move: the rest is locked while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} continue
  if {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
if {[llength $repeaters]} {
  eco_repeater_check $block $repeaters 0.2
}
# ECO_DRY_RUN = 1 ends here, with nothing written: a trial of the edits and
# the legalization on a copy's settings
if {[eco_setting ECO_DRY_RUN] eq "1"} {
  puts "eco_route: dry run, ended after legalization"
  exit 0
}

# Nets whose pins changed, or whose cells moved or changed master, are routed again
set insts_after [eco_inst_state $block]
set moved {}
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
    lappend moved $name
  }
}
set dirty [dict create]
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set dirty [$net getName] 1 }
  }
}
dict for {name pins} [eco_net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set dirty $name 1
  }
}
# Nets beside the moved cells are routed again too. A new cell can take the
# access point of a neighbour's pin, and the router then stopped on that
# untouched pin (DRT-1231).
set halo [expr {round([eco_setting ECO_ACCESS_HALO_UM] eq "" ? 0 : $::env(ECO_ACCESS_HALO_UM) * [$block getDbUnitsPerMicron])}]
set neighbours 0
if {$halo > 0 && [llength $moved]} {
  set boxes {}
  foreach name $moved {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $dirty [$net getName]]} {
          dict set dirty [$net getName] 1
          incr neighbours
        }
      }
      break
    }
  }
}
# Every net routed again
# An incremental detailed route can stop with DRT-1231 on pins that no repair
# touched, far from any change, and each try takes the whole route's first
# passes; no full route has met it. With ECO_REROUTE_ALL every signal net is
# routed again from the incremental global route, as in a full route; the
# clock nets, which no repair touches, keep their wires.
set reroute_all [expr {[eco_setting ECO_REROUTE_ALL] eq "1"}]
if {$reroute_all} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { dict set dirty [$net getName] 1 }
  }
}
set destroyed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_route: [llength $moved] cells new, resized or moved; [dict size $dirty] nets to route again ($neighbours beside them), $destroyed of them had wires"

# Every wire that was not removed on purpose must still be there
set routed_now [eco_routed_nets $block]
set lost {}
foreach name $routed_before {
  if {[dict exists $dirty $name]} continue
  # A net that a removed buffer took with it is gone, not unrouted
  if {[$block findNet $name] eq "NULL"} continue
  if {[lsearch -exact -sorted $routed_now $name] < 0} { lappend lost $name }
}
if {[llength $lost]} {
  error "eco_route: [llength $lost] untouched nets lost their wires, such as [lrange $lost 0 4]"
}

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} { lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) }

# The router can stop on a pin far from every change that has no access point
# among the wires kept (DRT-1231). The nets of that cell and of its
# neighbours lose their wires too, and the route runs again, up to
# ECO_ACCESS_RETRIES times. The pin is read from the step's own log, since
# the error carries only its code.
proc eco_access_pin {} {
  set path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {![file readable $path]} { error "eco_route: cannot read $path for the pin of DRT-1231" }
  set source [open $path]
  set pin ""
  while {[gets $source line] >= 0} {
    regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $source
  if {$pin eq ""} { error "eco_route: DRT-1231 without a pin in $path" }
  return $pin
}
set retries [expr {[eco_setting ECO_ACCESS_RETRIES] eq "" ? 0 : $::env(ECO_ACCESS_RETRIES)}]
set failed_pins {}
while {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message] || [llength $failed_pins] >= $retries} {
    error $message
  }
  set pin [eco_access_pin]
  if {$pin in $failed_pins} { error "eco_route: DRT-1231 again on $pin" }
  lappend failed_pins $pin
  set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
  if {$inst eq "NULL"} { error "eco_route: no instance for $pin" }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  set cleared 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x1 || [$other_box xMin] > $x2 || [$other_box yMax] < $y1 || [$other_box yMin] > $y2} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco_route: DRT-1231 on $pin; $cleared nets around it lose their wires, route again"
}

# Every signal net with more than one pin has wires again, and so does every
# clock net that the ECO made or changed (eco_useful_skew.tcl's)
set open {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" && !($type eq "CLOCK" && [dict exists $dirty [$net getName]])} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} {
  error "eco_route: [llength $open] nets are unrouted, such as [lrange $open 0 4]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco_route: [llength [eco_routed_nets $block]] routed nets"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
