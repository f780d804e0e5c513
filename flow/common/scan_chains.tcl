proc scan_is_flop {master} {
    expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"}
}

proc scan_microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [scan_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [scan_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_chains.tcl: no port $name"
    }
    return $bterm
}

proc scan_port_centre {bterm} {
    set box [$bterm getBBox]
    list [scan_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [scan_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the net on a pin, made if the pin has none
proc scan_net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[[$iterm getMTerm] getName]]
        $iterm connect $net
    }
    return $net
}

# A buffer between a chain and its port, placed at the port and legalized
# with the rest. At an input it returns the buffered net, and at an output
# it drives the port from the chain's net.
proc scan_port_buffer {bterm inside} {
    set block [ord::get_db_block]
    lassign $::env(SCAN_PORT_BUFFER) cell input output
    set master [[ord::get_db] findMaster $cell]
    set name scan_buffer_[string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master $name]
    set outside [odb::dbNet_create $block ${name}_net]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm $input] connect [$bterm getNet]
        [$buffer findITerm $output] connect $outside
    } else {
        [$buffer findITerm $input] connect $inside
        [$buffer findITerm $output] connect $outside
        $bterm connect $outside
    }

    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $outside
}

# Orders a band of flops into a serpentine of vertical strips from west to
# east. The strip width balances the strip runs against the hops across a
# strip: for a band w wide and h high with n flops, sqrt(3 w h / n).
proc scan_serpentine {flops start_y} {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $west}]
    set south [tcl::mathfunc::min {*}$ys]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $south}]
    set strip [expr {max(0.5, sqrt(3.0 * $width * $height / [llength $flops]))}]
    set upward [expr {$start_y < $south + $height / 2}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int(($x - $west) / $strip)}]
        set climb [expr {($column % 2 == 0) == $upward ? $y : -$y}]
        lappend keyed [list $column $climb $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Orders a band of flops from west to east in windows about a group column
# wide. Within a window the flops of each clock branch (the free clock and
# every clock gate) follow one another, so that few hops cross between
# branches, whose skew would cost hold buffers.
proc scan_order {flops start_y {window 10.0}} {
    set west [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 1 }]]
    set windows {}
    foreach flop $flops {
        dict lappend windows [expr {int(([lindex $flop 1] - $west) / $window)}] $flop
    }
    set order {}
    set branch ""
    set y $start_y
    foreach index [lsort -integer [dict keys $windows]] {
        set branches {}
        foreach flop [dict get $windows $index] {
            dict lappend branches [lindex $flop 3] $flop
        }
        set names [lsort [dict keys $branches]]
        if {$branch in $names} {
            set names [linsert [lsearch -all -inline -not -exact $names $branch] 0 $branch]
        }
        foreach branch $names {
            set part [scan_serpentine [dict get $branches $branch] $y]
            lappend order {*}$part
            set y [lindex [scan_centre [lindex $part end]] 1]
        }
    }
    return $order
}

# In functional mode scan_out shows the last flop of its chain, so that flop
# must be one that reset clears, or the port stays unknown after reset. The
# last flop of the order that matches SCAN_END_FLOPS moves to the end, which
# costs one hop within the last strip.
proc scan_end_on_reset {order chain} {
    set pattern $::env(SCAN_END_FLOPS)
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[string match $pattern [[lindex $order $index] getName]]} {
            set last [lindex $order $index]
            return [linsert [lreplace $order $index $index] end $last]
        }
    }
    error "scan_chains.tcl: chain $chain has no flop that matches $pattern to end on"
}

# Stitches the scan flops into chains by location: the flops are cut into
# bands of equal count from south to north, chain k takes band k from
# scan_in[k] and ends on scan_out[k], with a buffer at each port.
proc scan_stitch {count} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_is_flop [$inst getMaster]]} {
            lappend flops [list $inst {*}[scan_centre $inst] [[[$inst findITerm CLK] getNet] getName]]
        }
    }
    set total [llength $flops]
    if {$total < $count} {
        error "scan_chains.tcl: $total scan flops for $count chains"
    }
    set flops [lsort -real -index 2 [lsort -real -index 1 $flops]]

    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count)}]
        set band [lrange $flops $first [expr {$first + $size - 1}]]
        incr first $size

        set scan_in [scan_port scan_in\[$chain\]]
        set order [scan_order $band [lindex [scan_port_centre $scan_in] 1]]
        set order [scan_end_on_reset $order $chain]

        if {[$scan_in getNet] eq "NULL"} {
            $scan_in connect [odb::dbNet_create $block scan_in\[$chain\]]
        }
        set source [scan_port_buffer $scan_in {}]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $source
            set source [scan_net_of [$inst findITerm QN]]
        }

        # the port's constant driver goes
        set scan_out [scan_port scan_out\[$chain\]]
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            set drivers {}
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    lappend drivers [$iterm getInst]
                } else {
                    incr loads
                }
            }
            foreach driver $drivers {
                foreach mterm [[$driver getMaster] getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                        error "scan_chains.tcl: scan_out\[$chain\] is driven by [$driver getName], not by a constant"
                    }
                }
            }
            if {!$loads && ![llength [$old getBTerms]]} {
                foreach driver $drivers {
                    odb::dbInst_destroy $driver
                }
                odb::dbNet_destroy $old
            }
        }
        scan_port_buffer $scan_out $source
        puts [format "scan: chain %d, %d flops from %s to %s" $chain [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}

proc scan_cell_kind {master} {
    set name [$master getName]
    if {[scan_is_flop $master]} {
        return flop
    }
    foreach {pattern kind} {INV* inverter BUF* buffer HB* buffer} {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return other
}

# From a net, through buffers and inverters, to the scan inputs and output
# ports that it reaches, each with the inversions on the way
proc scan_reach {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set following {}
        foreach entry $nets {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list port [$bterm getName] $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set kind [scan_cell_kind [$inst getMaster]]
                if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inversions]
                } elseif {$kind in {buffer inverter}} {
                    foreach out [$inst getITerms] {
                        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                            lappend following [list [$out getNet] [expr {$inversions + ($kind eq "inverter")}]]
                        }
                    }
                }
            }
        }
        set nets $following
    }
    return $found
}

# Follows each chain in the database and writes one line for each: chain,
# flops, first and last flop, and whether scan_out gives the complement of
# the bit shifted in (1) or the bit itself (0).
proc scan_describe {count file} {
    set lines [list [join {chain flops first last inverted} \t]]
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[scan_port scan_in\[$chain\]] getNet]
        set inversions 0
        set order {}
        while 1 {
            if {$net eq "NULL"} {
                error "scan_chains.tcl: chain $chain is open after [llength $order] flops"
            }
            set reached {}
            foreach entry [scan_reach $net] {
                if {[lindex $entry 0] eq "flop" || [string match scan_out* [lindex $entry 1]]} {
                    lappend reached $entry
                }
            }
            if {[llength $reached] != 1} {
                error "scan_chains.tcl: chain $chain reaches [llength $reached] scan inputs or ports after [llength $order] flops"
            }
            lassign [lindex $reached 0] kind target more
            incr inversions $more
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} {
                    error "scan_chains.tcl: chain $chain ends at $target"
                }
                break
            }
            if {[llength $order] > [llength [[ord::get_db_block] getInsts]]} {
                error "scan_chains.tcl: chain $chain runs in a loop"
            }
            lappend order [$target getName]
            incr inversions
            set net [[$target findITerm QN] getNet]
        }
        set order [lmap name $order { string map {\\ ""} $name }]
        lappend lines [join [list $chain [llength $order] [lindex $order 0] [lindex $order end] [expr {$inversions % 2}]] \t]
    }
    file mkdir [file dirname $file]
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
}
