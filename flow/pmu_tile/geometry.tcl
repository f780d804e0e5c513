proc tile_microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc tile_core {} {
    set core [[ord::get_db_block] getCoreArea]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { tile_microns $value }
}

proc tile_die {} {
    set die [[ord::get_db_block] getDieArea]
    lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { tile_microns $value }
}

# north-east quarter of the die, which holds no cell, wire or strap of the tile
proc tile_notch {} {
    lassign [tile_die] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x1 $y1
}

# area of the cells whose names match, each flip-flop counted as the scan
# flip-flop that replaces it
proc tile_scan_area {{pattern *}} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set master [$inst getMaster]
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
            set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        }
        set area [expr {$area + [tile_microns [$master getWidth]] * [tile_microns [$master getHeight]]}]
    }
    return $area
}

# x from the core's west edge, rounded to a site
proc tile_snap {x} {
    lassign [tile_core] x0
    set site 0.054
    expr {$x0 + $site * round(($x - $x0) / $site)}
}

# Groups 0 to 4 stand in five columns over the west half, and groups 5 to 7
# in three columns over the south-east quadrant, below the notch and west of
# a strip along the east edge. A gap between the halves below the notch holds
# no cell.
proc tile_column {group} {
    lassign [tile_core] x0 y0 x1 y1
    lassign [tile_notch] xm ym
    set half_gap [expr {$::env(TILE_HALF_GAP) / 2}]
    if {$group < 5} {
        set step [expr {($xm - $half_gap - $x0) / 5}]
        set left [expr {$x0 + $group * $step}]
        set top $y1
    } else {
        set step [expr {($x1 - $::env(TILE_EAST_STRIP) - $xm - $half_gap) / 3}]
        set left [expr {$xm + $half_gap + ($group - 5) * $step}]
        set top $ym
    }
    list [tile_snap $left] $y0 [tile_snap [expr {$left + $step}]] $top
}

# rows of a group's lane fence, above a free strip along the south edge; the
# wider columns of the south-east quadrant hold their lane registers in
# proportionally fewer rows
proc tile_lane_rows {{group 0}} {
    lassign [tile_core] - y0
    set rows $::env(TILE_LANE_ROWS)
    if {$group >= 5} {
        lassign [tile_column 0] west_left - west_right
        lassign [tile_column $group] left - right
        set rows [expr {max(2, round($rows * ($west_right - $west_left) / ($right - $left)))}]
    }
    set bottom [expr {$y0 + $::env(TILE_SOUTH_ROWS) * 0.27}]
    list $bottom [expr {$bottom + $rows * 0.27}]
}

# The ring node has a band across the west half above the lane rows, beside
# the ring inputs on the west edge and the head of the drain chain in group 0.
# Its height gives the node's cells the density of TILE_RING_UTILIZATION.
proc tile_ring_fence {} {
    lassign [tile_core] x0
    lassign [tile_column 4] - - right
    lassign [tile_lane_rows] - bottom
    set left [tile_snap [expr {$x0 + $::env(TILE_CHANNEL)}]]
    set area [tile_scan_area u_ring.*]
    set rows [expr {int(ceil($area / ($::env(TILE_RING_UTILIZATION) / 100.0) / ($right - $left) / 0.27))}]
    list $left $bottom $right [expr {$bottom + $rows * 0.27}]
}

# The fences of a group: its lane registers in a few rows above the south
# strip, and its counters and shadows above them, or above the ring band in
# the west half. Through placement every other cell, port buffers and
# repairs included, must find room outside the fences: in the south strip, in
# a channel on the west side of each column and in a strip along the east
# edge. The fences are released before the clock tree. The channels of the
# south-east quadrant are narrower, because its three groups already fill it
# to more than the average.
proc tile_fences {group} {
    lassign [tile_column $group] left bottom right top
    lassign [tile_lane_rows $group] lane_bottom lane_top
    set group_bottom $lane_top
    if {$group < 5} {
        set left [tile_snap [expr {$left + $::env(TILE_CHANNEL)}]]
        set group_bottom [lindex [tile_ring_fence] 3]
    } else {
        set left [tile_snap [expr {$left + $::env(TILE_SOUTH_EAST_CHANNEL)}]]
    }
    dict create lanes [list $left $lane_bottom $right $lane_top] group [list $left $group_bottom $right $top]
}
