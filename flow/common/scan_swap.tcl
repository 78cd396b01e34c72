# Scan flop swap, for ORFS's POST_FLOORPLAN_TCL

set block [ord::get_db_block]
set db [ord::get_db]

# DFFHQNxN becomes SDFHxN of the same drive and flavour. Both have only QN,
# so the function is unchanged. SDFH has more pins, so swapMaster refuses it
# and the flop is built again with the same name and connections. Flops with
# an asynchronous reset (the reset synchronizers) have no scan twin and stay.
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "no net $::env(SCAN_ENABLE_PORT) to drive the scan enables"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      utl::error FLW 922 "no scan twin for $master_name"
    }
    set name [$inst getName]
    set module [$inst getModule]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    incr kept
  }
}
utl::info FLW 923 "scan swap: $swapped flops swapped, $kept sequential cells kept"
