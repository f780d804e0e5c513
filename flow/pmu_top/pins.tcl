set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

# event lanes
# Each lane port stands on the die edge straight across from its tile's pin,
# on the pin's layer: tiles 0 to 3 on the south edge, tiles 4 to 7 on the
# north edge.
for {set tile 0} {$tile < 8} {incr tile} {
    set edge_y [expr {$tile < 4 ? 0.0 : $die_height}]
    foreach iterm [[$block findInst u_tile$tile] getITerms] {
        set mterm [$iterm getMTerm]
        if {![regexp {^ev_inc\[(\d+)\]$} [$mterm getName] -> lane_bit]} {
            continue
        }
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        place_pin -pin_name "ev_inc\[[expr {256 * $tile + $lane_bit}]\]" \
            -layer [$layer getName] -location [list $x $edge_y] -force_to_die_boundary
    }
}

# west edge
# Bus, trigger and scan ports go south of the die's middle and the record
# writer's ports north of it. The clocks and the time reference's reset enter
# at the middle, where the channel between the rows leads east to the tiles.
set groups {
    {ahb_* irq trig_in rst_n scan_*}
    {clk tref_clk tref_rst_n}
    {axi_*}
}
set ports {}
set placed 0
foreach group $groups {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $group {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    lappend ports [lsort -dictionary $names]
    incr placed [llength $names]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && ![string match ev_inc* $name]} {
        incr placed -1
    }
}
if {$placed != 0} {
    utl::error FLW 903 "pins.tcl: the west edge groups miss or repeat ports"
}

proc spread_pins {names low high} {
    set step [expr {($high - $low) / [llength $names]}]
    set y [expr {$low + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}
set middle [expr {$die_height / 2}]
set strip $::env(LANE_STRIP_WIDTH)
spread_pins [lindex $ports 0] $strip [expr {$middle - 2}]
spread_pins [lindex $ports 1] [expr {$middle - 1}] [expr {$middle + 1}]
spread_pins [lindex $ports 2] [expr {$middle + 2}] [expr {$die_height - $strip}]
