source [file join [file dirname [info script]] geometry.tcl]

# port names that match, in bit order
proc tile_ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list $name $bit]
        }
    }
    if {![llength $found]} {
        error "pins.tcl: no port matches $pattern"
    }
    lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }
}

# spreads the ports evenly over a stretch of one edge, in the order given
proc tile_spread {names edge from to} {
    lassign [tile_die] x0 y0 x1 y1
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set layer [expr {$edge in {south north} ? "M5" : "M4"}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            south { set location [list $position $y0] }
            west { set location [list $x0 $position] }
            east { set location [list $x1 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

lassign [tile_core] core_x0 core_y0 core_x1 core_y1
lassign [tile_notch] notch_x notch_y

# event lanes, under the lane fence of their group
for {set group 0} {$group < 8} {incr group} {
    set names {}
    foreach name [tile_ports ev_inc*] {
        regexp {\[(\d+)\]} $name -> bit
        if {$bit / 32 == $group} {
            lappend names $name
        }
    }
    lassign [dict get [tile_fences $group] lanes] left - right
    tile_spread $names south $left $right
}

# west edge, south to north: the ring inputs beside the ring band, the
# clock in the middle, control and configuration around it
set ring_top [expr {[lindex [tile_ring_fence] 3] + 4.0}]
set middle [expr {($core_y0 + $core_y1) / 2}]
foreach {patterns from to} [list \
        {ring_in_valid ring_in_last ring_in_data* ring_in_credit} $core_y0 $ring_top \
        {rst_n trig trig_skip tile_id* cfg_sel cfg_wr cfg_addr* cfg_wdata*} $ring_top [expr {$middle - 0.5}] \
        {clk} [expr {$middle - 0.5}] [expr {$middle + 0.5}] \
        {cfg_rdata* scan_en scan_in*} [expr {$middle + 0.5}] $core_y1] {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[tile_ports $pattern]
    }
    tile_spread $names west $from $to
}

# east edge below the notch, south to north
set east {}
foreach pattern {ring_out_valid ring_out_last ring_out_data* ring_out_credit scan_out*} {
    lappend east {*}[tile_ports $pattern]
}
tile_spread $east east $core_y0 [expr {$notch_y - 1.0}]

# every port must have its place
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
