source [file join [file dirname [info script]] scan_chains.tcl]
scan_stitch $::env(SCAN_CHAINS)
scan_describe $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_chains.tsv
