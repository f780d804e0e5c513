set block [ord::get_db_block]

# the clock port behind a net, through the tree's buffers and inverters
proc clock_port_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set input ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                foreach pin [[$iterm getInst] getITerms] {
                    if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
                        set input $pin
                    }
                }
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# srams on the register tree
# The two clock pins of a sram load 50 fF, as much as a hundred flops, too
# much to add to a leaf of the tree. Each sram gets a buffer of its own, a
# sibling of the leaf buffer that stands nearest to its clock pins, so that
# it is clocked with the flops around it.
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            dict set leaves [$net getName] [list $net [$iterm getInst]]
        }
    }
}
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set srams {}
foreach entry $::sram_clock_pins {
    lassign $entry name pin clock_net
    dict lappend srams $name [list $pin $clock_net]
}
dict for {name pins} $srams {
    set inst [$block findInst $name]
    set port [clock_port_of [$block findNet [lindex $pins 0 1]]]
    lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] - x y
    set best ""
    dict for {leaf value} $leaves {
        lassign $value net driver
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {($best eq "" || $distance < $best_distance) && [clock_port_of $net] eq $port} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts.tcl: no leaf of $port near $name"
    }
    foreach iterm [$best getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set feed [$iterm getNet]
        }
    }
    set index [lsearch -exact [lsort -dictionary [dict keys $srams]] $name]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach entry $pins {
        [$inst findITerm [lindex $entry 0]] connect $net
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on clkbuf_sram_%d, beside leaf %s of %s" $name $index [$best getName] [$feed getName]]
}

# Behind the tree the port budgets count from the registers' mean clock
# arrival, so the constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# tile clock pins
# The tree balances each tile's pin with its insertion delay against every
# other sink, and leaves the near tiles' pins up to 50 ps ahead of the far
# ones. The skew over the counter flops of all eight tiles is the tiles' own
# plus the spread at their pins, so buffers go in front of the early pins
# until each lies within a few picoseconds of the latest.
proc tile_clock_arrival {tile} {
    with_output_to_variable report { report_arrival -scene slow -digits 2 [get_pins u_tile$tile/clk] }
    if {![regexp {\(clk \^\) r ([0-9.]+):} $report -> early]} {
        error "cts.tcl: no clock arrival at u_tile$tile/clk"
    }
    return $early
}
set latest 0.0
for {set tile 0} {$tile < 8} {incr tile} {
    set latest [expr {max($latest, [tile_clock_arrival $tile])}]
}
for {set tile 0} {$tile < 8} {incr tile} {
    set added 0
    while {$added < 6} {
        set early [expr {$latest - [tile_clock_arrival $tile]}]
        if {$early < $::env(TILE_CLOCK_MATCH)} {
            break
        }
        set buffer [insert_buffer -buffer_cell $::env(TILE_CLOCK_BUFFER) -load_pins [get_pins u_tile$tile/clk] \
            -buffer_name clkbuf_tile${tile}_ -net_name clknet_tile${tile}_]
        estimate_parasitics -placement
        # a buffer that leaves the pin further off than it was goes again
        if {abs($latest - [tile_clock_arrival $tile]) > $early} {
            remove_buffers [get_name $buffer]
            estimate_parasitics -placement
            break
        }
        incr added
    }
    puts [format "cts: u_tile%d/clk %.1f ps after the latest tile pin, %d buffers added" $tile \
        [expr {[tile_clock_arrival $tile] - $latest}] $added]
}
repair_timing_helper
detailed_placement
check_placement -verbose
