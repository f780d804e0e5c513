source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_STEPS)/1_netlist.odb
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the cells of the patch are the unplaced ones
set added {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend added $inst
    }
}
puts "eco: [llength $added] cells to place"

# Starting places. A net of the release pulls towards its driver, a new net
# towards the placed cells on it, and each new cell then settles at the mean
# of the nets it is on, over rounds of averaging.
set nets {}
set anchors {}
set members {}
foreach inst $added {
    set where([$inst getName]) 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$net getName]
        dict lappend nets [$inst getName] $name
        if {[dict exists $anchors $name]} {
            continue
        }
        set points {}
        set driven 0
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[$cell getPlacementStatus] eq "NONE"} {
                continue
            }
            if {[$other getIoType] eq "OUTPUT"} {
                set points [list [centre $cell]]
                set driven 1
                break
            }
            lappend points [centre $cell]
        }
        if {!$driven} {
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            }
        }
        dict set anchors $name $points
        foreach other [$net getITerms] {
            if {[[$other getInst] getPlacementStatus] eq "NONE"} {
                dict lappend members $name [[$other getInst] getName]
            }
        }
    }
}
foreach name [dict keys $members] {
    dict set members $name [lsort -unique [dict get $members $name]]
}

# a cell with no placed neighbour starts at the mean of those that have one
set floating {}
set starts {}
foreach inst $added {
    set points {}
    foreach net [dict get $nets [$inst getName]] {
        lappend points {*}[dict get $anchors $net]
    }
    if {![llength $points]} {
        lappend floating $inst
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set position([$inst getName]) [list $x $y]
    lappend starts [list $x $y]
}
set mean [list [expr {[tcl::mathop::+ {*}[lmap point $starts { lindex $point 0 }]] / [llength $starts]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $starts { lindex $point 1 }]] / [llength $starts]}]]
foreach inst $floating {
    set position([$inst getName]) $mean
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
        set name [$inst getName]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach net [dict get $nets $name] {
            set points [dict get $anchors $net]
            foreach other [dict get $members $net] {
                if {$other ne $name} {
                    lappend points $position($other)
                }
            }
            if {![llength $points]} {
                continue
            }
            set sum_x [expr {$sum_x + [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
            set sum_y [expr {$sum_y + [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
            incr count
        }
        if {$count} {
            set position($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added {
    lassign $position([$inst getName]) x y
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Placement with every cell of the release locked, so that only the new cells
# move: spread from their starting places by the global placer, which leaves
# the netlist alone here, then legalized. The fillers go first and are placed
# again once the patch is routed.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists where([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -skip_initial_place -density $::env(ECO_PLACE_DENSITY) -keep_resize_below_overflow 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Each new flip-flop takes the clock leaf and the scan enable of the nearest
# flip-flop of the release on clk. The trace to the port passes buffers and
# inverters only, so a gated leaf is never taken.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set input ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set input [[$iterm getInst] findITerm A]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops {}
set new_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    if {[info exists where([$inst getName])]} {
        lappend new_flops $inst
    } else {
        lappend flops $inst
    }
}
set roots {}
foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots [$net getName]]} {
        dict set roots [$net getName] [clock_port $net]
    }
}

set clock_loads {}
foreach inst $new_flops {
    set here [centre $inst]
    set best ""
    foreach other $flops {
        if {[dict get $roots [[[$other findITerm CLK] getNet] getName]] ne "clk"} {
            continue
        }
        set gap [distance $here [centre $other]]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    dict incr clock_loads [$leaf getName]
}
dict for {leaf count} $clock_loads {
    puts "eco: clock leaf $leaf takes $count new flip-flops, [llength [[$block findNet $leaf] getITerms]] pins in all"
}

# Scan. The new flip-flops go into the hop between two flip-flops of the
# release that their centre lengthens least, in the order of nearest
# neighbours from the hop's start. The hop out of a synchronizer's first
# stage stays whole.
set middle {0 0}
foreach inst $new_flops {
    set middle [lmap a $middle b [centre $inst] { expr {$a + $b / [llength $new_flops]} }]
}
set best ""
foreach inst $flops {
    if {[string first .first_q [$inst getName]] >= 0} {
        continue
    }
    set source [[$inst findITerm QN] getNet]
    foreach iterm [$source getITerms] {
        if {[[$iterm getMTerm] getName] ne "SI" || [info exists where([[$iterm getInst] getName])]} {
            continue
        }
        set from [centre $inst]
        set to [centre [$iterm getInst]]
        set detour [expr {[distance $from $middle] + [distance $middle $to] - [distance $from $to]}]
        if {$best eq "" || $detour < $best_detour} {
            set best $iterm
            set best_detour $detour
            set start $inst
        }
    }
}
set target $best
set source [[$start findITerm QN] getNet]
set here [centre $start]
set left $new_flops
while {[llength $left]} {
    set index 0
    set nearest 0
    foreach inst $left {
        if {[distance $here [centre $inst]] < [distance $here [centre [lindex $left $nearest]]]} {
            set nearest $index
        }
        incr index
    }
    set inst [lindex $left $nearest]
    set left [lreplace $left $nearest $nearest]
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    set here [centre $inst]
}
$target disconnect
$target connect $source
puts "eco: [llength $new_flops] flip-flops join the chain between [$start getName] and [[$target getInst] getName]"

write_db $::env(ECO_STEPS)/2_place.odb
