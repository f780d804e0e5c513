source [file join [file dirname [info script]] summary.tcl]

lassign $argv folder
set sessions [lrange $argv 1 end]
if {$folder eq "" || ![llength $sessions]} {
    puts "usage: flat_judge.tcl FOLDER MODE_CORNER..."
    exit 2
}

set failed 0
set rows {}
foreach session $sessions {
    set file $folder/$session/summary.txt
    if {[catch {read_summary $file} summary]} {
        puts "FAIL $session: $summary"
        set failed 1
        continue
    }
    if {[catch {
        set row [list [lindex [dict get $summary mode] 0] [lindex [dict get $summary corner] 0]]
        foreach key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
            lappend row [summary_number $summary $key $file]
        }
        lappend row [summary_number $summary unannotated_loaded_drivers $file]
        lappend row [summary_number $summary unlinked_cells $file]
        lappend row [summary_number $summary unclocked_pins $file]
    } message]} {
        puts "FAIL $session: $message"
        set failed 1
        continue
    }
    lappend rows $row
    set inputs($session) [dict get $summary input]
    set boundary($session) [dict get $summary boundary]
}

# slack of each mode and corner
set format "%-6s %-6s %10s %12s %10s %12s %12s %9s %10s"
puts [format $format mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated unlinked unclocked]
foreach row $rows {
    lassign $row mode corner setup_wns setup_tns hold_wns hold_tns unannotated unlinked unclocked
    puts [format $format $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $unlinked $unclocked]
    puts "FIGURE flat_setup_slack_${mode}_${corner}_ps $setup_wns"
    puts "FIGURE flat_hold_slack_${mode}_${corner}_ps $hold_wns"
    if {$setup_wns < 0 || $hold_wns < 0} {
        puts "FAIL $mode $corner: negative slack"
        set failed 1
    }
    if {$unannotated > 0} {
        puts "FAIL $mode $corner: $unannotated loaded drivers without parasitics"
        set failed 1
    }
    if {$unlinked > 0} {
        puts "FAIL $mode $corner: $unlinked cells without a library cell"
        set failed 1
    }
    if {$unclocked > 0} {
        puts "FAIL $mode $corner: $unclocked register clock pins without a clock"
        set failed 1
    }
}

# worst path of each kind across the tile boundary
foreach session [array names boundary] {
    set shown {}
    foreach entry $boundary($session) {
        lassign $entry check side slack start end
        if {"$check $side" in $shown} continue
        lappend shown "$check $side"
        puts [format "%-12s %-5s %-4s %10s  %s -> %s" $session $check $side $slack $start $end]
    }
}

# inputs of the sessions
set used {}
foreach session [lsort [array names inputs]] {
    foreach entry $inputs($session) {
        lassign $entry kind file stamp
        dict set used "$kind $file" [clock format $stamp -format {%Y-%m-%d %H:%M}]
    }
}
dict for {input stamp} $used {
    puts "input [lindex $input 0]: [lindex $input 1] ($stamp)"
}

if {$failed} {
    puts "flat timing: FAIL"
    exit 1
}
puts "flat timing: PASS"
