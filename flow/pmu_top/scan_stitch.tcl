source [file join $::env(COMMON_FLOW_DIR) scan_chains.tcl]

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set tile_chains 8

# The tile chains run west to east in each tile. Chain k strings chain k mod
# 8 of the tiles of one loop: tiles 0, 1, 6 and 7 for chains 0 to 7, tiles 2,
# 3, 4 and 5 for chains 8 to 15. Each loop runs east in row 0, crosses a
# channel to row 1 and comes back west, so both its ends lie near the column.
set loops {{0 1 6 7} {2 3 4 5}}

proc stitch_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc stitch_pin_centre {iterm} {
    set box [$iterm getBBox]
    list [scan_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [scan_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock port that a clock pin is driven from, through buffers and inverters
proc stitch_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set input ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] ne "OUTPUT"} {
                continue
            }
            set driver [$pin getInst]
            if {[scan_cell_kind [$driver getMaster]] in {buffer inverter}} {
                foreach other [$driver getITerms] {
                    if {[$other getIoType] eq "INPUT" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        set input $other
                    }
                }
            }
        }
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    error "scan_stitch.tcl: the clock pin of [[$iterm getInst] getName] comes from no clock port"
}

# A net left with no load loses its constant driver too.
proc stitch_drop_if_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach driver $drivers {
        foreach mterm [[$driver getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                error "scan_stitch.tcl: [$net getName] is driven by [$driver getName], not by a constant"
            }
        }
    }
    foreach driver $drivers {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

proc stitch_detach {pin} {
    set net [$pin getNet]
    if {$net ne "NULL"} {
        $pin disconnect
        stitch_drop_if_unread $net
    }
}

# units
# A unit is a flop, or the two stages of a synchronizer, which stay in this
# order so that the first stage feeds its second stage alone and never ends
# a chain.
set units {}
set stages {}
foreach inst [$block getInsts] {
    if {[scan_is_flop [$inst getMaster]]} {
        dict set stages [$inst getName] $inst
    }
}
set paired {}
dict for {name inst} $stages {
    if {[string first .first_q $name] < 0} {
        continue
    }
    set second [string map {.first_q .second_q} $name]
    if {![dict exists $stages $second]} {
        error "scan_stitch.tcl: synchronizer stage $name has no second stage $second"
    }
    dict set paired $name 1
    dict set paired $second 1
    lappend units [list $inst [dict get $stages $second]]
}
dict for {name inst} $stages {
    if {![dict exists $paired $name]} {
        lappend units [list $inst]
    }
}

# units of the time reference domain and of clk
set reference {}
set main {}
foreach unit $units {
    set domains [lsort -unique [lmap inst $unit { stitch_clock_port [$inst findITerm CLK] }]]
    if {[llength $domains] != 1} {
        error "scan_stitch.tcl: synchronizer [[lindex $unit 0] getName] spans clocks $domains"
    }
    switch [lindex $domains 0] {
        clk {
            lappend main $unit
        }
        tref_clk {
            lappend reference $unit
        }
        default {
            error "scan_stitch.tcl: [[lindex $unit 0] getName] runs on [lindex $domains 0]"
        }
    }
}
set flop_count [dict size $stages]
set reference_flops [llength [concat {*}$reference]]

# Segments of each chain, each from one anchor to the next: from the input
# port to the first tile, between each tile and the next, and from the last
# tile to the output port. The top's flops join the segment that passes
# nearest, so that those in the channels go into the hops between tiles.
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $loops [expr {$chain / $tile_chains}]]
    set index [expr {$chain % $tile_chains}]
    set points [list [scan_port_centre [scan_port scan_in\[$chain\]]]]
    foreach tile $order {
        set inst [$block findInst u_tile$tile]
        lappend points [stitch_pin_centre [$inst findITerm scan_in\[$index\]]] \
            [stitch_pin_centre [$inst findITerm scan_out\[$index\]]]
    }
    lappend points [scan_port_centre [scan_port scan_out\[$chain\]]]
    set segments($chain) {}
    foreach {from to} $points {
        lappend segments($chain) [list $from $to]
    }
    set members($chain) [lrepeat [llength $segments($chain)] {}]
}

# The time reference's flops go into the first segment of the chain of the
# first loop whose input port is nearest to them, behind at least one clk
# flop, with a lockup latch at either side.
set centre {0 0}
foreach unit $reference {
    set centre [lmap a $centre b [scan_centre [lindex $unit 0]] { expr {$a + $b / [llength $reference]} }]
}
set reference_chain 0
for {set chain 1} {$chain < $tile_chains} {incr chain} {
    if {[stitch_distance [lindex $segments($chain) 0 0] $centre] < \
            [stitch_distance [lindex $segments($reference_chain) 0 0] $centre]} {
        set reference_chain $chain
    }
}
lset segments($reference_chain) 0 1 $centre

# Each chain takes an equal share of the top's flops, so that all chains are
# equally long.
for {set chain 0} {$chain < $chains} {incr chain} {
    set room($chain) [expr {$flop_count / $chains + ($chain < $flop_count % $chains)}]
}
set room($reference_chain) [expr {$room($reference_chain) - $reference_flops}]
if {$room($reference_chain) < 1} {
    error "scan_stitch.tcl: $reference_flops tref_clk flops exceed a chain's share"
}

# the clk unit nearest to the input port opens the chain of the time reference
set start [lindex $segments($reference_chain) 0 0]
set taken {}
set nearest 0
for {set index 1} {$index < [llength $main]} {incr index} {
    if {[stitch_distance $start [scan_centre [lindex $main $index 0]]] < \
            [stitch_distance $start [scan_centre [lindex $main $nearest 0]]]} {
        set nearest $index
    }
}
dict set taken $nearest 1
lset members($reference_chain) 0 [list [lindex $main $nearest]]
incr room($reference_chain) -[llength [lindex $main $nearest]]

# Each clk unit goes to the segment that it lengthens least, of a chain that
# has room, nearest first. The last segment, from the last tile to the
# output port, takes none: scan_out then shows the tile chain's last flop,
# which reset clears, where a top flop without reset would leave it unknown
# in functional mode.
set offers {}
set index 0
foreach unit $main {
    set where [scan_centre [lindex $unit 0]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set segment 0
        foreach ends [lrange $segments($chain) 0 end-1] {
            lassign $ends from to
            set detour [expr {[stitch_distance $from $where] + [stitch_distance $where $to] - [stitch_distance $from $to]}]
            lappend offers [list $detour $index $chain $segment]
            incr segment
        }
    }
    incr index
}
foreach offer [lsort -real -index 0 $offers] {
    lassign $offer detour index chain segment
    set unit [lindex $main $index]
    if {[dict exists $taken $index] || $room($chain) < [llength $unit]} {
        continue
    }
    dict set taken $index 1
    lset members($chain) $segment [linsert [lindex $members($chain) $segment] end $unit]
    incr room($chain) -[llength $unit]
}
# a pair left over where one place remained goes to the chain with most room
for {set index 0} {$index < [llength $main]} {incr index} {
    if {[dict exists $taken $index]} {
        continue
    }
    set best 0
    for {set chain 1} {$chain < $chains} {incr chain} {
        if {$room($chain) > $room($best)} {
            set best $chain
        }
    }
    set unit [lindex $main $index]
    lset members($best) end-1 [linsert [lindex $members($best) end-1] end $unit]
    incr room($best) -[llength $unit]
}

# order of a segment: from its start, each next unit the nearest one left
proc stitch_order {units start} {
    set order {}
    set here $start
    while {[llength $units]} {
        set best 0
        set best_distance inf
        set position 0
        foreach unit $units {
            set distance [stitch_distance $here [scan_centre [lindex $unit 0]]]
            if {$distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set unit [lindex $units $best]
        lappend order $unit
        set here [scan_centre [lindex $unit end]]
        set units [lreplace $units $best $best]
    }
    return $order
}

# the old constants on the chain's pins
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [scan_port scan_out\[$chain\]]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        stitch_drop_if_unread $net
    }
}
foreach tile {0 1 2 3 4 5 6 7} {
    for {set index 0} {$index < $tile_chains} {incr index} {
        stitch_detach [[$block findInst u_tile$tile] findITerm scan_in\[$index\]]
    }
}

proc stitch_unit {unit source} {
    foreach inst $unit {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source
        set source [scan_net_of [$inst findITerm QN]]
    }
    return $source
}

# A lockup latch opens on the falling edge of the clock of the flop ahead of
# it, so the bit reaches the next flop half a period later, and the other
# clock may arrive late by as much without a hold miss.
proc stitch_latch {name clock source where} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LOCKUP_LATCH)] $name]
    [$latch findITerm D] connect $source
    [$latch findITerm CLK] connect $clock
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    $latch setLocation {*}[$where getLocation]
    $latch setPlacementStatus PLACED
    return $output
}

# stitching
proc stitch_segment {units start source length_name} {
    upvar $length_name length
    set order [stitch_order $units $start]
    foreach unit $order {
        set source [stitch_unit $unit $source]
        incr length [llength $unit]
    }
    return [list $source $order]
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [scan_port scan_in\[$chain\]]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block scan_in\[$chain\]]
    }
    set source [scan_port_buffer $scan_in {}]
    set length 0
    set index [expr {$chain % $tile_chains}]
    set tiles [lindex $loops [expr {$chain / $tile_chains}]]

    set segment 0
    foreach ends $segments($chain) units $members($chain) {
        lassign [stitch_segment $units [lindex $ends 0] $source length] source order
        if {$segment == 0 && $chain == $reference_chain} {
            set last [lindex $order end end]
            set source [stitch_latch scan_lockup_clk [[$last findITerm CLK] getNet] $source $last]
            lassign [stitch_segment $reference [scan_centre $last] $source length] source order
            set last [lindex $order end end]
            set source [stitch_latch scan_lockup_tref [[$last findITerm CLK] getNet] $source $last]
        }
        if {$segment < [llength $tiles]} {
            set inst [$block findInst u_tile[lindex $tiles $segment]]
            [$inst findITerm scan_in\[$index\]] connect $source
            set source [scan_net_of [$inst findITerm scan_out\[$index\]]]
        }
        incr segment
    }

    scan_port_buffer [scan_port scan_out\[$chain\]] $source
    # repairs may take out a buffer put in by hand, and every port needs one
    set_dont_touch [get_cells [list scan_buffer_scan_in_$chain scan_buffer_scan_out_$chain]]
    puts [format "scan: chain %d, %d top flops and %d tile chains%s" $chain $length [llength $tiles] \
        [expr {$chain == $reference_chain ? ", $reference_flops of them on tref_clk" : ""}]]
}

source [file join [file dirname [info script]] scan_trace.tcl]
describe_chains $chains $::env(SCAN_TILE_TABLE) $::env(REPORTS_DIR)/scan_chains.tsv $::env(REPORTS_DIR)/scan_segments.tsv
