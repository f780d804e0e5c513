# A scratch session from the edited DEF routes the changed nets alone. Every
# other net is made special, with its wires as special wires, so that the
# router treats them as fixed and moves none of them.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_STEPS)/1_edit.def
set block [ord::get_db_block]

set routes {}
set in [open $::env(ECO_STEPS)/changed_nets.tsv]
while {[gets $in line] >= 0} {
    lassign [split $line \t] name how added
    dict set routes $name [list $how $added]
}
close $in

odb::dbWireShapeItr shapes
odb::dbShape shape
proc hold {net {left_out {}}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        shapes begin $wire
        while {[shapes next shape]} {
            if {[shape isVia]} {
                set via [shape getTechVia]
                set x [expr {([shape xMin] + [shape xMax]) / 2}]
                set y [expr {([shape yMin] + [shape yMax]) / 2}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [list [shape getTechLayer] [shape xMin] [shape yMin] [shape xMax] [shape yMax]]
                if {$box ne $left_out} {
                    odb::dbSBox_create $special {*}$box NONE
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# A tapped net whose wires reach above the change's layers keeps every
# wire. The router can't join a new pin to wires that it holds, so the new
# pins go to a net of their own, whose target is a pin on one of the old
# net's segments on the change's layers. That segment leaves the held
# wires, and the pin stops short of its ends by the spacing of the vias
# there. Its route is the branch that joins the old wires.
proc segments {net top} {
    set found {}
    set high 0
    shapes begin [$net getWire]
    while {[shapes next shape]} {
        if {[shape isVia]} {
            set level [[[shape getTechVia] getTopLayer] getRoutingLevel]
        } else {
            set level [[shape getTechLayer] getRoutingLevel]
            if {$level >= 2 && $level <= $top && ![shapes isPatch]} {
                lappend found [list [shape getTechLayer] [shape xMin] [shape yMin] [shape xMax] [shape yMax]]
            }
        }
        if {$level > $top} {
            incr high
        }
    }
    list $high $found
}

proc tap {net added top} {
    global block
    lassign [segments $net $top] high found
    if {$high == 0} {
        return ""
    }
    set margin [expr {round($::env(ECO_TAP_MARGIN) * [$block getDbUnitsPerMicron])}]
    set pins [lmap pin $added { $block findITerm $pin }]
    set best ""
    foreach segment $found {
        lassign $segment layer x1 y1 x2 y2
        set length [expr {max($x2 - $x1, $y2 - $y1)}]
        if {$length < 3 * $margin} {
            continue
        }
        set reach 0
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] px py
            set reach [expr {$reach + abs(($x1 + $x2) / 2 - $px) + abs(($y1 + $y2) / 2 - $py)}]
        }
        if {$best eq "" || $reach < $best_reach} {
            set best $segment
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "eco: [$net getName] has no segment on M2 to $::env(ECO_TOP_LAYER) long enough for a tap"
    }
    lassign $best layer x1 y1 x2 y2
    if {$x2 - $x1 > $y2 - $y1} {
        set pin_box [list [expr {$x1 + $margin}] $y1 [expr {$x2 - $margin}] $y2]
    } else {
        set pin_box [list $x1 [expr {$y1 + $margin}] $x2 [expr {$y2 - $margin}]]
    }
    hold $net $best
    dict set ::tapped [$net getName] [list [$layer getName] $x1 $y1 $x2 $y2]
    set branch [odb::dbNet_create $block eco_tap_[$net getName]]
    foreach pin $pins {
        $pin disconnect
        $pin connect $branch
    }
    set bterm [odb::dbBTerm_create $branch eco_tap_pin_[$net getName]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$pin_box
    $bpin setPlacementStatus FIRM
    puts "eco: [$net getName] is tapped on [$layer getName] at $pin_box for $added"
    return [$branch getName]
}

set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set taps {}
set tapped {}
dict for {name entry} $routes {
    lassign $entry how added
    if {$how eq "branch"} {
        set net [$block findNet $name]
        set branch [tap $net [split $added ,] $top_level]
        if {$branch ne ""} {
            dict set taps $name $branch
        }
    }
}

set held 0
set branches [dict values $taps]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $branches} {
        continue
    }
    if {[dict exists $routes $name] && [lindex [dict get $routes $name] 0] ne "pruned"} {
        continue
    }
    hold $net
    incr held
}
puts "eco: $held nets held"

# guides and wires on the change's layers
set_global_routing_layer_adjustment $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) 0.25
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) -clock $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(ECO_STEPS)/2_route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::env(ECO_STEPS)/2_route.def

set out [open $::env(ECO_STEPS)/taps.tsv w]
dict for {name branch} $taps {
    puts $out [join [list $name $branch {*}[dict get $tapped $name]] \t]
}
close $out
