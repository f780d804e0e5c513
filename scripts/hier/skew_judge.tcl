source [file join [file dirname [info script]] summary.tcl]

lassign $argv limit expected folder
set sessions [lrange $argv 3 end]
if {![string is double -strict $limit] || ![string is integer -strict $expected] || ![llength $sessions]} {
    puts "usage: skew_judge.tcl LIMIT_PS FLOPS FOLDER MODE_CORNER..."
    exit 2
}

set failed 0
foreach session $sessions {
    set file $folder/$session/summary.txt
    if {[catch {
        set summary [read_summary $file]
        set corner [lindex [dict get $summary corner] 0]
        set flops [summary_number $summary skew_flops $file]
        set late [summary_number $summary skew_late_ps $file]
        set early [summary_number $summary skew_early_ps $file]
        set tiles [dict get $summary skew_tile]
        set first [lindex [dict get $summary skew_late_first] 0]
        set last [lindex [dict get $summary skew_late_last] 0]
    } message]} {
        puts "FAIL $session: $message"
        set failed 1
        continue
    }
    if {$flops != $expected} {
        puts "FAIL $session: $flops counter flops, expected $expected"
        set failed 1
        continue
    }

    # late arrival at the counter flops of each tile
    puts "$session: $flops counter flops"
    puts [format "  %-8s %6s %10s %10s %8s" tile flops earliest latest spread]
    foreach entry $tiles {
        lassign $entry tile count earliest latest
        puts [format "  %-8s %6d %10.2f %10.2f %8.2f" $tile $count $earliest $latest [expr {$latest - $earliest}]]
    }
    puts "  earliest [lindex $first 0] at [lindex $first 1] ps, latest [lindex $last 0] at [lindex $last 1] ps"

    puts "FIGURE skew_${corner}_ps $late"
    puts "FIGURE skew_early_${corner}_ps $early"
    set spread [expr {max($late, $early)}]
    if {$spread > $limit} {
        puts "FAIL $session: arrival spread $spread ps over the limit of $limit ps"
        set failed 1
    }
}

if {$failed} {
    puts "skew: FAIL"
    exit 1
}
puts "skew: PASS"
