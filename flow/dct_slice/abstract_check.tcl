#!/usr/bin/env tclsh
# Usage: abstract_check.tcl ROUTED_LEF FINAL_LEF

proc fail {message} {
  puts "abstract_check: FAIL $message"
  exit 1
}

proc microns {value} {
  return [string trimright [string trimright [format %.4f [expr {$value / double($::dbu)}]] 0] .]
}

proc value_text {words} {
  return [join [lmap word $words {expr {[string is entier -strict $word] ? [microns $word] : $word}}]]
}

proc rect_text {rect} {
  return [join [lmap value $rect {microns $value}]]
}

# One macro's header, pins and obstructions, with every rectangle in database
# units. A line that the reader does not know fails the check.
proc read_lef {path} {
  if {![file readable $path]} { fail "cannot read '$path'" }
  set file [open $path]
  set text [read $file]
  close $file

  set header {}
  set macro ""
  set properties {}
  set pins {}
  set shapes {}
  set obstructions {}
  set state top
  set units ""
  set number 0
  foreach line [split $text \n] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set key [lindex $words 0]
    set statement [string trimright [join $words] " ;"]
    set where "'$path' line $number"
    switch -- $state/$key {
      top/VERSION - top/BUSBITCHARS - top/DIVIDERCHAR {
        dict set header $key [lrange [split $statement] 1 end]
      }
      top/UNITS { set state units }
      units/DATABASE {
        if {[lindex $words 1] ne "MICRONS"} { fail "$where: unparsed: $line" }
        set units [lindex $words 2]
        dict set header DATABASE $units
      }
      units/END { set state top }
      top/MACRO {
        if {$macro ne ""} { fail "$where: a second macro, [lindex $words 1]" }
        if {$units eq ""} { fail "$where: no UNITS ahead of the macro" }
        set ::dbu $units
        set macro [lindex $words 1]
        set state macro
      }
      macro/FOREIGN - macro/CLASS - macro/ORIGIN - macro/SIZE - macro/SYMMETRY - macro/SITE {
        set value {}
        foreach word [lrange [split $statement] 1 end] {
          lappend value [expr {[string is double -strict $word] ? round($word * $units) : $word}]
        }
        dict set properties $key $value
      }
      macro/PIN {
        set pin [lindex $words 1]
        if {[dict exists $pins $pin]} { fail "$where: pin $pin given twice" }
        dict set pins $pin {}
        dict set shapes $pin {}
        set state pin
      }
      pin/DIRECTION - pin/USE - pin/SHAPE {
        dict set pins $pin $key [lrange [split $statement] 1 end]
      }
      pin/PORT {
        set layer ""
        set state port
      }
      port/LAYER - obs/LAYER { set layer [lindex $words 1] }
      port/RECT - obs/RECT {
        if {$layer eq ""} { fail "$where: rectangle before any layer" }
        if {[llength $words] != 6 || [lindex $words 5] ne ";"} { fail "$where: unparsed: $line" }
        set corners {}
        foreach value [lrange $words 1 4] {
          if {![string is double -strict $value]} { fail "$where: unparsed: $line" }
          lappend corners [expr {round($value * $units)}]
        }
        lassign $corners x1 y1 x2 y2
        set rect [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
        if {$state eq "port"} {
          dict lappend shapes $pin [list $layer {*}$rect]
        } else {
          dict lappend obstructions $layer $rect
        }
      }
      port/END { set state pin }
      pin/END {
        if {[lindex $words 1] ne $pin} { fail "$where: pin $pin ends as [lindex $words 1]" }
        set state macro
      }
      macro/OBS {
        set layer ""
        set state obs
      }
      obs/END { set state macro }
      macro/END {
        if {[lindex $words 1] ne $macro} { fail "$where: macro $macro ends as [lindex $words 1]" }
        set state ended
      }
      ended/END {
        if {[lindex $words 1] ne "LIBRARY"} { fail "$where: unparsed: $line" }
        set state library
      }
      default {
        if {[string match ANTENNA* $key] && $state eq "pin"} {
          dict set pins $pin $statement {}
        } else {
          fail "$where: unparsed: $line"
        }
      }
    }
  }
  if {$state ne "library"} { fail "'$path' ends before END LIBRARY" }
  if {![dict size $pins]} { fail "'$path' has no pins" }
  set pin_data {}
  dict for {pin pin_properties} $pins {
    dict set pin_data $pin [dict create properties [lsort -stride 2 $pin_properties] shapes [lsort [dict get $shapes $pin]]]
  }
  return [dict create header $header macro $macro properties $properties pins $pin_data obstructions $obstructions]
}

# What is left of a rectangle outside a set of others
proc subtract {rect cutters} {
  set pieces [list $rect]
  foreach cutter $cutters {
    lassign $cutter cx1 cy1 cx2 cy2
    set left {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        lappend left $piece
        continue
      }
      if {$x1 < $cx1} { lappend left [list $x1 $y1 $cx1 $y2] }
      if {$cx2 < $x2} { lappend left [list $cx2 $y1 $x2 $y2] }
      set mx1 [expr {max($x1, $cx1)}]
      set mx2 [expr {min($x2, $cx2)}]
      if {$y1 < $cy1} { lappend left [list $mx1 $y1 $mx2 $cy1] }
      if {$cy2 < $y2} { lappend left [list $mx1 $cy2 $mx2 $y2] }
    }
    set pieces $left
  }
  return $pieces
}

proc extent {rects} {
  set x1 [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]
  return [list $x1 $y1 $x2 $y2]
}

if {$argc != 2} { fail "usage: abstract_check.tcl ROUTED_LEF FINAL_LEF" }
lassign $argv routed_path final_path
set routed [read_lef $routed_path]
set final [read_lef $final_path]

# Header and macro
foreach key {VERSION BUSBITCHARS DIVIDERCHAR DATABASE} {
  foreach side {routed final} {
    set value($side) [expr {[dict exists [set $side] header $key] ? [dict get [set $side] header $key] : "none"}]
  }
  if {$value(routed) ne $value(final)} { fail "$key is $value(routed) in the routed LEF and $value(final) in the final one" }
}
if {[dict get $routed macro] ne [dict get $final macro]} {
  fail "macro [dict get $routed macro] in the routed LEF and [dict get $final macro] in the final one"
}
set keys [lsort -unique [concat [dict keys [dict get $routed properties]] [dict keys [dict get $final properties]]]]
foreach key $keys {
  foreach side {routed final} {
    set properties [dict get [set $side] properties]
    set value($side) [expr {[dict exists $properties $key] ? [dict get $properties $key] : "none"}]
  }
  if {$value(routed) ne $value(final)} {
    fail "$key is {[value_text $value(routed)]} in the routed LEF and {[value_text $value(final)]} in the final one"
  }
}
if {![dict exists $routed properties SIZE]} { fail "the routed LEF gives no SIZE" }

# Pins
set routed_pins [dict get $routed pins]
set final_pins [dict get $final pins]
foreach pin [lsort [dict keys $routed_pins]] {
  if {![dict exists $final_pins $pin]} { fail "pin $pin is in the routed LEF only" }
}
foreach pin [lsort [dict keys $final_pins]] {
  if {![dict exists $routed_pins $pin]} { fail "pin $pin is in the final LEF only" }
}
foreach pin [lsort [dict keys $routed_pins]] {
  set routed_pin [dict get $routed_pins $pin]
  set final_pin [dict get $final_pins $pin]
  if {[dict get $routed_pin properties] ne [dict get $final_pin properties]} {
    fail "pin $pin is {[dict get $routed_pin properties]} in the routed LEF and {[dict get $final_pin properties]} in the final one"
  }
  set routed_shapes [dict get $routed_pin shapes]
  set final_shapes [dict get $final_pin shapes]
  if {$routed_shapes ne $final_shapes} {
    set only_routed {}
    foreach shape $routed_shapes {
      if {$shape ni $final_shapes} { lappend only_routed $shape }
    }
    set only_final {}
    foreach shape $final_shapes {
      if {$shape ni $routed_shapes} { lappend only_final $shape }
    }
    set differences {}
    if {[llength $only_routed]} {
      set shape [lindex $only_routed 0]
      lappend differences "[lindex $shape 0] [rect_text [lrange $shape 1 4]] in the routed LEF only"
    }
    if {[llength $only_final]} {
      set shape [lindex $only_final 0]
      lappend differences "[lindex $shape 0] [rect_text [lrange $shape 1 4]] in the final LEF only"
    }
    if {[llength $routed_shapes] != [llength $final_shapes]} {
      lappend differences "[llength $routed_shapes] shapes against [llength $final_shapes]"
    }
    fail "pin $pin: [join $differences {, }]"
  }
}

# Obstructions: the same layers, and the routed ones inside the final ones
set routed_obstructions [dict get $routed obstructions]
set final_obstructions [dict get $final obstructions]
if {![dict size $routed_obstructions]} { fail "the routed LEF has no obstructions" }
foreach layer [dict keys $routed_obstructions] {
  if {![dict exists $final_obstructions $layer]} { fail "obstruction on $layer in the routed LEF only" }
}
foreach layer [dict keys $final_obstructions] {
  if {![dict exists $routed_obstructions $layer]} { fail "obstruction on $layer in the final LEF only" }
}
foreach layer [dict keys $routed_obstructions] {
  foreach rect [dict get $routed_obstructions $layer] {
    set outside [subtract $rect [dict get $final_obstructions $layer]]
    if {[llength $outside]} {
      fail "obstruction on $layer: the routed [rect_text $rect] is not covered by the final LEF at [rect_text [lindex $outside 0]]"
    }
  }
}

# Area that the final LEF reserves beyond the routed slice
set margins {}
foreach layer [dict keys $routed_obstructions] {
  lassign [extent [dict get $routed_obstructions $layer]] rx1 ry1 rx2 ry2
  lassign [extent [dict get $final_obstructions $layer]] fx1 fy1 fx2 fy2
  dict lappend margins "[microns [expr {$rx1 - $fx1}]] um west, [microns [expr {$fx2 - $rx2}]] um east,\
    [microns [expr {$ry1 - $fy1}]] um south and [microns [expr {$fy2 - $ry2}]] um north" $layer
}
dict for {margin layers} $margins {
  puts "abstract_check: the final obstructions on $layers reach past the routed ones by $margin"
}
set pin_shapes 0
dict for {pin data} $routed_pins { incr pin_shapes [llength [dict get $data shapes]] }
puts "abstract_check: PASS [dict get $routed macro], size [value_text [dict get $routed properties SIZE]], [dict size $routed_pins] pins\
  with $pin_shapes shapes identical, obstructions on [dict size $routed_obstructions] layers covered"
