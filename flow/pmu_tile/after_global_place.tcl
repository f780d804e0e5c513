set common_flow [file join [file dirname [info script]] .. common]
source [file join $common_flow scan_stitch.tcl]
source [file join $common_flow spares.tcl]
