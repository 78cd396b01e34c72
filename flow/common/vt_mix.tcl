# Vt mix of a database; VT_MIX_ODB names it. Any SLVT instance fails.
if {![info exists ::env(VT_MIX_ODB)] || ![file exists $::env(VT_MIX_ODB)]} {
  puts "vt_mix: FAIL no database given in VT_MIX_ODB"
  exit 1
}
read_db $::env(VT_MIX_ODB)
set block [ord::get_db_block]

set count(RVT) 0
set count(LVT) 0
set count(SLVT) 0
set count(other) 0
set area(RVT) 0.0
set area(LVT) 0.0
set area(SLVT) 0.0
set area(other) 0.0
set dbu [$block getDbUnitsPerMicron]
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  switch -regexp -- $name {
    {_ASAP7_75t_R$} { set flavour RVT }
    {_ASAP7_75t_L$} { set flavour LVT }
    {_ASAP7_75t_SL$} { set flavour SLVT; lappend slvt [$inst getName] }
    default { set flavour other }
  }
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set cells [expr {$count(RVT) + $count(LVT) + $count(SLVT)}]
puts [format "%-8s %10s %8s %12s" flavour instances share area_um2]
foreach flavour {RVT LVT SLVT} {
  set share [expr {$cells ? 100.0 * $count($flavour) / $cells : 0.0}]
  puts [format "%-8s %10d %7.1f%% %12.1f" $flavour $count($flavour) $share $area($flavour)]
}
puts [format "%-8s %10d %8s %12.1f" other $count(other) "" $area(other)]

if {$cells == 0} {
  puts "vt_mix: FAIL no standard cells in $::env(VT_MIX_ODB)"
  exit 1
}
if {[llength $slvt]} {
  puts "vt_mix: FAIL [llength $slvt] SLVT instances, first [lindex $slvt 0]"
  exit 1
}
puts "vt_mix: PASS no SLVT instance"
