# Bring the obstructions of a hard macro's master in a database up to its
# final LEF view: every OBS rectangle of the LEF that the master lacks is
# added (nothing is removed). The top was placed and globally routed with the
# abstract of the placed slice, whose obstructions stop 2.1 um above the
# slice's south edge. The routed slice has metal down to 0.09 um, so global
# and detailed routing must see the final obstructions: with the placed
# abstract's, global routing used that strip along the south margin, and
# detailed routing there met 100,000 violations in its first pass.
# Environment: MACRO_OBS_LEF, MACRO_OBS_MASTER, and MACRO_OBS_DB for a
# database to rewrite in place; without it, the loaded design is changed (as
# the global-route hook does).
foreach var {MACRO_OBS_LEF MACRO_OBS_MASTER} {
  if {![info exists ::env($var)]} { error "macro_obs: $var not set" }
}
set db [ord::get_db]
if {[info exists ::env(MACRO_OBS_DB)]} {
  read_db $::env(MACRO_OBS_DB)
}
set master [$db findMaster $::env(MACRO_OBS_MASTER)]
if {$master eq "NULL" || $master eq ""} { error "macro_obs: no master $::env(MACRO_OBS_MASTER)" }
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

set fh [open $::env(MACRO_OBS_LEF)]
set in_macro 0; set in_obs 0; set layer ""; set rects {}
while {[gets $fh line] >= 0} {
  set w [regexp -all -inline {\S+} $line]
  if {[llength $w] == 0} continue
  set k [lindex $w 0]
  if {$k eq "MACRO" && [lindex $w 1] eq $::env(MACRO_OBS_MASTER)} { set in_macro 1; continue }
  if {!$in_macro} continue
  if {$k eq "OBS"} { set in_obs 1; continue }
  if {$in_obs && $k eq "END"} { break }
  if {!$in_obs} continue
  if {$k eq "LAYER"} { set layer [lindex $w 1]; continue }
  if {$k eq "RECT"} {
    lappend rects [list $layer {*}[lrange $w 1 4]]
    continue
  }
  error "macro_obs: unparsed OBS line: $line"
}
close $fh
if {[llength $rects] == 0} { error "macro_obs: no OBS rectangles for $::env(MACRO_OBS_MASTER) in $::env(MACRO_OBS_LEF)" }

set have {}
foreach b [$master getObstructions] {
  lappend have "[[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}
set added 0
foreach r $rects {
  lassign $r lname x1 y1 x2 y2
  set layer [$tech findLayer $lname]
  if {$layer eq "NULL"} { error "macro_obs: no layer $lname" }
  set c [list $lname [expr {round($x1*$dbu)}] [expr {round($y1*$dbu)}] [expr {round($x2*$dbu)}] [expr {round($y2*$dbu)}]]
  if {[lsearch -exact $have [join $c]] >= 0} continue
  odb::dbBox_create $master $layer {*}[lrange $c 1 4]
  incr added
}
puts "macro_obs: $::env(MACRO_OBS_MASTER): [llength $rects] LEF rectangles, $added added"
if {[info exists ::env(MACRO_OBS_DB)]} {
  write_db $::env(MACRO_OBS_DB)
}
