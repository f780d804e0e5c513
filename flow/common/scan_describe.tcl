source [file join [file dirname [info script]] scan_chains.tcl]
read_db $::env(SCAN_DATABASE)
scan_describe $::env(SCAN_CHAINS) $::env(SCAN_TABLE)
