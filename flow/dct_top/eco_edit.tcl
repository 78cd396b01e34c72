# Netlist edits of the top's routed ECO, sourced by flow/common/eco_route.tcl
# through ECO_EDIT_TCL before its repairs: the scan segment ends
# (eco_scan_edit.tcl), the delay ahead of the reset synchronizers' reset
# pins (eco_reset_delay.tcl), then the useful skew (eco_useful_skew.tcl).
source [file join [file dirname [info script]] eco_scan_edit.tcl]
source [file join [file dirname [info script]] eco_reset_delay.tcl]
source [file join [file dirname [info script]] eco_useful_skew.tcl]
