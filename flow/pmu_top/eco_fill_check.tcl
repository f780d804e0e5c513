# components and nets of a DEF: name -> {master x y orient}, name -> {pins wires}
proc read_def {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set components {}
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    foreach line [split [string range $text $start $end] \n] {
        if {[regexp {^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\w+)} $line -> name master x y orient]} {
            dict set components $name [list $master $x $y $orient]
        }
    }
    set nets {}
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    set starts {}
    foreach entry [lrange [regexp -all -inline -indices {\n\s*- } [string range $text $start $end]] 0 end] {
        lappend starts [expr {$start + [lindex $entry 1] + 1}]
    }
    lappend starts $end
    foreach from [lrange $starts 0 end-1] to [lrange $starts 1 end] {
        set body [string range $text $from [expr {$to - 1}]]
        regexp {^(\S+)\s([^+;]*)(.*)$} $body -> name pins wires
        dict set nets $name [list [lsort [regexp -all -inline {\([^)]*\)} $pins]] [string trim $wires]]
    }
    list $components $nets
}

lassign [read_def $::env(ECO_RELEASE_DEF)] release_cells release_nets
lassign [read_def $::env(ECO_FINAL_DEF)] patched_cells patched_nets

# cells, fillers apart
set counts [dict create added 0 removed 0 moved 0 resized 0 fillers_removed 0 fillers_added 0 fillers_changed 0]
set kinds {}
set faults {}
dict for {name cell} $release_cells {
    set filler [string match FILLER_* $name]
    if {![dict exists $patched_cells $name]} {
        dict incr counts [expr {$filler ? "fillers_removed" : "removed"}]
        continue
    }
    lassign $cell master x y orient
    lassign [dict get $patched_cells $name] new_master new_x new_y new_orient
    if {$master ne $new_master} {
        dict incr counts [expr {$filler ? "fillers_changed" : "resized"}]
        lappend faults "$name resized from $master to $new_master"
    }
    if {[list $x $y $orient] ne [list $new_x $new_y $new_orient]} {
        dict incr counts [expr {$filler ? "fillers_changed" : "moved"}]
        lappend faults "$name moved from $x $y $orient to $new_x $new_y $new_orient"
    }
}
dict for {name cell} $patched_cells {
    if {[dict exists $release_cells $name]} {
        continue
    }
    if {[string match FILLER_* $name]} {
        dict incr counts fillers_added
        continue
    }
    dict incr counts added
    set master [lindex $cell 0]
    if {[string match SDF* $master]} {
        dict incr kinds flip-flops
    } elseif {[regexp {^eco_fill_(tap|buffer|repair)} $name -> kind]} {
        dict incr kinds "$kind repairs"
    } else {
        dict incr kinds "cone gates"
    }
}

# nets whose wires differ, and of those the ones whose pins stayed
set rerouted 0
set neighbours 0
set removed_nets 0
dict for {name net} $patched_nets {
    if {![dict exists $release_nets $name]} {
        incr rerouted
        continue
    }
    lassign [dict get $release_nets $name] pins wires
    lassign $net new_pins new_wires
    if {$wires ne $new_wires} {
        incr rerouted
        if {$pins eq $new_pins} {
            incr neighbours
        }
    }
}
dict for {name net} $release_nets {
    if {![dict exists $patched_nets $name]} {
        incr removed_nets
    }
}

file mkdir $::env(ECO_CHECK)
set out [open $::env(ECO_CHECK)/cells.txt w]
dict for {key value} $counts {
    puts $out "cells $key $value"
}
dict for {kind value} $kinds {
    puts $out "added $kind $value"
}
puts $out "nets removed $removed_nets"
puts $out "nets routed anew $rerouted"
puts $out "nets routed anew with their pins kept $neighbours"
foreach fault [lrange $faults 0 19] {
    puts $out "fault $fault"
}
close $out
