set top_flow [file dirname [info script]]
source [file join $top_flow scan_stitch.tcl]
source [file join $top_flow revision.tcl]
source [file join $top_flow .. common spares.tcl]
