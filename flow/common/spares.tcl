set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# a full cluster: kind, master and count, and the tie cell that holds its
# inputs; a reach cluster, for registers that stand apart, has one cell of
# each of its kinds
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    inv INVx2_ASAP7_75t_L 2
    buf BUFx4_ASAP7_75t_L 2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    xor2 XOR2x2_ASAP7_75t_L 1
    dff SDFHx1_ASAP7_75t_R 1
}
set reach_kinds {nand2 nor2 inv buf aoi21}
set spare_tie TIELOx1_ASAP7_75t_R
set cluster_cells 1
foreach {kind master count} $spare_mix {
    incr cluster_cells $count
}

# placed registers and logic cells of the level
set registers {}
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr logic_cells
    if {[regexp {^(SDF|DFF|DLL)} [$master getName]]} {
        lassign [$inst getLocation] x y
        set width [$master getWidth]
        set height [$master getHeight]
        lappend registers [list [$inst getName] [expr {($x + $width / 2.0) / $dbu}] [expr {($y + $height / 2.0) / $dbu}] \
            $y [$inst getOrient]]
    }
}
if {[llength $registers] == 0} {
    error "spares.tcl: no placed registers"
}

# cluster count from the share of the level's cells
set wanted [expr {max($::env(SPARE_CLUSTERS_MIN), round($::env(SPARE_SHARE) * $logic_cells / $cluster_cells))}]
set reach $::env(SPARE_REACH)

# Cluster points are registers, chosen farthest first: each new point is the
# register farthest from every point so far, until every register is within
# reach and the count is met. The first is the register nearest the middle.
set register_count [llength $registers]
set sum_x 0.0
set sum_y 0.0
foreach register $registers {
    set sum_x [expr {$sum_x + [lindex $register 1]}]
    set sum_y [expr {$sum_y + [lindex $register 2]}]
}
set middle_x [expr {$sum_x / $register_count}]
set middle_y [expr {$sum_y / $register_count}]
set nearest {}
foreach register $registers {
    lassign [lrange $register 1 2] x y
    lappend nearest [expr {hypot($x - $middle_x, $y - $middle_y)}]
}

proc spare_next {registers distances} {
    set far -1.0
    set index 0
    set k 0
    foreach distance $distances {
        if {$distance > $far} {
            set far $distance
            set index $k
        }
        incr k
    }
    list $index $far
}

proc spare_update {registers distances point} {
    lassign [lrange $point 1 2] px py
    set updated {}
    foreach register $registers distance $distances {
        lassign [lrange $register 1 2] x y
        lappend updated [expr {min($distance, hypot($x - $px, $y - $py))}]
    }
    return $updated
}

# The points are then spread more evenly: each moves to the register
# nearest the middle of the registers nearest to it, eight times over.
proc spare_spread {registers points} {
    for {set round 0} {$round < 8} {incr round} {
        set sums [lrepeat [llength $points] {0.0 0.0 0}]
        foreach register $registers {
            lassign [lrange $register 1 2] x y
            set best 0
            set best_distance 1e18
            set k 0
            foreach point $points {
                set distance [expr {($x - [lindex $point 1]) ** 2 + ($y - [lindex $point 2]) ** 2}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            lassign [lindex $sums $best] sum_x sum_y members
            lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
        }
        set moved {}
        foreach point $points sum $sums {
            lassign $sum sum_x sum_y members
            if {$members == 0} {
                lappend moved $point
                continue
            }
            set middle_x [expr {$sum_x / $members}]
            set middle_y [expr {$sum_y / $members}]
            set best $point
            set best_distance 1e18
            foreach register $registers {
                set distance [expr {([lindex $register 1] - $middle_x) ** 2 + ([lindex $register 2] - $middle_y) ** 2}]
                if {$distance < $best_distance} {
                    set best $register
                    set best_distance $distance
                }
            }
            lappend moved $best
        }
        set points $moved
    }
    return $points
}

# Farthest first up to the level's count, spread, and then farthest first
# again until every register is within reach. The first point is the
# register nearest the middle. Where spreading leaves a register farther
# than the points as first chosen did, they stay as chosen.
set first [lindex [spare_next $registers [lmap distance $nearest { expr {-$distance} }]] 0]
set points [list [lindex $registers $first]]
set distances [spare_update $registers [lrepeat $register_count 1e9] [lindex $points 0]]
while {[llength $points] < $wanted} {
    set point [lindex $registers [lindex [spare_next $registers $distances] 0]]
    lappend points $point
    set distances [spare_update $registers $distances $point]
}
set spread [spare_spread $registers $points]
set spread_distances [lrepeat $register_count 1e9]
foreach point $spread {
    set spread_distances [spare_update $registers $spread_distances $point]
}
if {[lindex [spare_next $registers $spread_distances] 1] <= [lindex [spare_next $registers $distances] 1]} {
    set points $spread
    set distances $spread_distances
}
while {1} {
    lassign [spare_next $registers $distances] index far
    if {$far <= $reach} {
        break
    }
    set point [lindex $registers $index]
    lappend points $point
    set distances [spare_update $registers $distances $point]
}
set covered_um $far

# A point with few registers within reach gets a reach cluster.
set point_kinds {}
foreach point $points {
    lassign [lrange $point 1 2] px py
    set near 0
    foreach register $registers {
        lassign [lrange $register 1 2] x y
        if {hypot($x - $px, $y - $py) <= $reach} {
            incr near
        }
    }
    lappend point_kinds [expr {$near >= $::env(SPARE_FULL_REGISTERS) ? "full" : "reach"}]
}

# More full clusters among the registers of the modules that changes reach
# first, about their middle: the registers within reach of their mean
# position, farthest first from the clusters so far.
foreach {prefix extra} [expr {[info exists ::env(SPARE_DENSE)] ? $::env(SPARE_DENSE) : {}}] {
    set dense_registers {}
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
        if {[string match $prefix.* [lindex $register 0]]} {
            lappend dense_registers $register
            set sum_x [expr {$sum_x + [lindex $register 1]}]
            set sum_y [expr {$sum_y + [lindex $register 2]}]
        }
    }
    if {[llength $dense_registers] == 0} {
        error "spares.tcl: no registers in $prefix"
    }
    set middle_x [expr {$sum_x / [llength $dense_registers]}]
    set middle_y [expr {$sum_y / [llength $dense_registers]}]
    set central {}
    foreach register $dense_registers {
        if {hypot([lindex $register 1] - $middle_x, [lindex $register 2] - $middle_y) <= $reach} {
            lappend central $register
        }
    }
    if {[llength $central] == 0} {
        set central $dense_registers
    }
    set dense_distances [lrepeat [llength $central] 1e9]
    foreach point $points {
        set dense_distances [spare_update $central $dense_distances $point]
    }
    for {set k 0} {$k < $extra} {incr k} {
        set point [lindex $central [lindex [spare_next $central $dense_distances] 0]]
        lappend points $point
        lappend point_kinds full
        set dense_distances [spare_update $central $dense_distances $point]
    }
}
set full_points [llength [lsearch -all $point_kinds full]]

# the level's ungated clock
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

# the fence, if any, whose region holds a point
proc spare_group {block x y} {
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach boundary [$region getBoundaries] {
            if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                return $group
            }
        }
    }
    return NULL
}

# Each cluster is set in one row at its point, and the legalizer spreads it.
# Its gates, its tie cell and the tie net are dont_touch, so that no repair
# sizes, buffers or removes them. The flip-flop stays free of dont_touch,
# since the tree builder must connect its clock.
set core [$block getCoreArea]
set cluster 0
set untouched {}
foreach point $points point_kind $point_kinds {
    lassign $point register px py y orient
    set tag [format "spare_%02d" $cluster]
    set x [expr {round($px * $dbu)}]
    set group [spare_group $block $x $y]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${tag}_tie]
    set low [odb::dbNet_create $block ${tag}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach {kind master count} $spare_mix {
        if {$point_kind eq "reach" && $kind ni $reach_kinds} {
            continue
        }
        if {$point_kind eq "reach"} {
            set count 1
        }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_${kind}_$k]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
    }

    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
    foreach inst $cells {
        if {![string match *_dff_* [$inst getName]]} {
            lappend untouched $inst
        }
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        incr left [[$inst getMaster] getWidth]
    }
    lappend untouched $low
    incr cluster
}

# supplies first, since a dont_touch cell takes no new connection
global_connect
foreach object $untouched {
    $object setDoNotTouch 1
}

puts [format "spares: %d full and %d reach clusters for %d logic cells, every one of %d registers within %.1f um" \
    $full_points [expr {$cluster - $full_points}] $logic_cells $register_count $covered_um]
