source [file join $::env(COMMON_FLOW_DIR) scan_chains.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
read_db $::env(SCAN_DATABASE)
describe_chains $::env(SCAN_CHAINS) $::env(SCAN_TILE_TABLE) $::env(SCAN_TABLE) $::env(SCAN_SEGMENTS)
