set summary_keys {mode corner input cells unlinked_cells tiles unannotated_loaded_drivers unclocked_pins setup_wns_ps setup_tns_ps hold_wns_ps
    hold_tns_ps boundary skew_flops skew_late_ps skew_late_first skew_late_last skew_early_ps skew_early_first
    skew_early_last skew_tile complete}

# the summary of one session as a dict of key to a list of lines, or an error
# for a missing file, an unknown line or a session that did not end
proc read_summary {file} {
    if {![file isfile $file]} {
        error "no summary $file"
    }
    set handle [open $file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set found {}
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] ni $::summary_keys} {
            error "$file: unparsed line '$line'"
        }
        dict lappend found [lindex $words 0] [lrange $words 1 end]
    }
    if {![dict exists $found complete]} {
        error "$file: the session did not complete"
    }
    return $found
}

# one number under a key, checked to be a number
proc summary_number {summary key {file ""}} {
    if {![dict exists $summary $key]} {
        error "$file: no $key"
    }
    set value [lindex [dict get $summary $key] 0 0]
    if {![string is double -strict $value]} {
        error "$file: $key is '$value', not a number"
    }
    return $value
}
