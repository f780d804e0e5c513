lassign $argv netlist copy instance
if {$instance eq ""} {
    puts "usage: break_chain.tcl NETLIST COPY INSTANCE"
    exit 2
}

# ties the scan input of one flop to 0, which cuts its chain there
set handle [open $netlist]
set lines [split [read $handle] \n]
close $handle

set at -1
set index 0
foreach line $lines {
    if {$at < 0 && [lindex [regexp -all -inline {\S+} $line] 1] in [list $instance "\\$instance"]} {
        set at $index
    }
    if {$at >= 0 && [regsub {\.SI\([^)]*\)} $line {.SI(1'b0)} changed]} {
        lset lines $index $changed
        break
    }
    if {$at >= 0 && [string match *\;* $line]} {
        puts "break_chain.tcl: $instance has no SI connection"
        exit 1
    }
    incr index
}
if {$at < 0 || $index == [llength $lines]} {
    puts "break_chain.tcl: no instance $instance in $netlist"
    exit 1
}

set handle [open $copy w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "break_chain.tcl: SI of $instance tied to 0 in $copy"
