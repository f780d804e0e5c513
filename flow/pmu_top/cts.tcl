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
# Each sram's two clock gates get a buffer of their own, a sibling of the
# leaf buffer that stands nearest to the sram's clock pins, so that the gates
# are clocked with the flops around them. Each pin then lags its gate's clock
# by the gate's delay alone.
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
    lassign $entry name gate pin clock_net
    dict lappend srams $name [list $gate $pin $clock_net]
}
dict for {name pins} $srams {
    set inst [$block findInst $name]
    set port [clock_port_of [$block findNet [lindex $pins 0 2]]]
    lassign [[$inst findITerm wclk] getAvgXY] - x y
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
        lassign $entry gate pin
        [[$block findInst $gate] findITerm $pin] connect $net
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
# Each tile's registers must be clocked with the top's own, since the port
# budgets at both levels count from the mean clock arrival at the registers,
# and flat timing counts it over the tiles' registers. Tiles clocked later
# than the top's registers make every lane and port need hold buffers at the
# top, which flat timing sees as setup loss.
# The tree builder balances each tile pin with the view's insertion delay,
# but only to within about 40 ps, so each pin is then brought to the top's
# mean arrival less that delay. Taking out the buffer in front of a late pin
# was tried and left a wire with 220 ps of slew.
proc tile_clock_arrival {tile} {
    with_output_to_variable report { report_arrival -scene slow -digits 2 [get_pins u_tile$tile/clk] }
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+) } $report -> early late]} {
        error "cts.tcl: no clock arrival at u_tile$tile/clk"
    }
    return [expr {($early + $late) / 2}]
}

# the mean of the view's shortest and longest clock paths, over its slews
proc tile_insertion {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(\w+\) \u007b\s*values\("([^"]+)"}]
        if {![regexp $pattern $text -> row]} {
            error "cts.tcl: no $kind in $liberty"
        }
        lappend values {*}[split $row ,]
    }
    expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

# the slow corner's mean over the top's own registers, as the budgets count
# it, and each tile pin's distance from its aim, late positive
set ::insertion [tile_insertion $::env(TILE_SLOW_LIB)]
proc tile_lateness {} {
    set target [expr {[mean_clock_arrival clk slow] - $::insertion}]
    set lateness {}
    for {set tile 0} {$tile < 8} {incr tile} {
        dict set lateness $tile [expr {[tile_clock_arrival $tile] - $target}]
    }
    return $lateness
}

proc tile_worst {lateness} {
    tcl::mathfunc::max {*}[dict values $lateness]
}

# the pins' lateness added up, early pins counting 0
proc tile_total {lateness} {
    tcl::mathop::+ {*}[lmap late [dict values $lateness] { expr {max($late, 0.0)} }]
}

# the tree's cell that drives a net, and the net at its input
proc tile_tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set cell [$iterm getInst]
            return [list $cell [[$cell findITerm A] getNet]]
        }
    }
    return {}
}

proc tile_pin {tile} {
    [[ord::get_db_block] findInst u_tile$tile] findITerm clk
}

# The latest pin's own leaf buffer takes its input from one level further up
# the tree, past a buffer. The leaf stays beside the tile, so the pin keeps a
# short net, but the longer net above it slows the other sinks of that level,
# so a step is kept only where the pins' lateness added up falls and every
# slew stays within the limit. Pins that can't move further drop out.
set lateness [tile_lateness]
puts [format "cts: tile insertion %.1f ps, tile pins from %.1f to %.1f ps late" $::insertion \
    [tcl::mathfunc::min {*}[dict values $lateness]] [tile_worst $lateness]]
set settled {}
set skipped [dict create 0 0 1 0 2 0 3 0 4 0 5 0 6 0 7 0]
while {[dict size $settled] < 8} {
    set worst ""
    dict for {tile late} $lateness {
        if {![dict exists $settled $tile] && ($worst eq "" || $late > [dict get $lateness $worst])} {
            set worst $tile
        }
    }
    if {[dict get $lateness $worst] <= $::env(TILE_CLOCK_MATCH)} {
        break
    }
    set pin [tile_pin $worst]
    lassign [tile_tree_driver [$pin getNet]] leaf leaf_net
    set upper ""
    if {$leaf ne "" && [llength [[$pin getNet] getITerms]] == 2} {
        lassign [tile_tree_driver $leaf_net] upper upper_net
    }
    if {$upper eq "" || $upper_net eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} {
        dict set settled $worst 1
        continue
    }
    set slew_misses [sta::max_slew_violation_count]
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $upper_net
    estimate_parasitics -placement
    set moved [tile_lateness]
    if {[tile_total $moved] >= [tile_total $lateness] - 1.0 || [sta::max_slew_violation_count] > $slew_misses \
            || [get_property [get_pins u_tile$worst/clk] slew_max] > $::env(TILE_CLOCK_SLEW)} {
        $input disconnect
        $input connect $leaf_net
        estimate_parasitics -placement
        dict set settled $worst 1
        continue
    }
    set lateness $moved
    dict incr skipped $worst
}

# an early pin gets buffers in front
for {set tile 0} {$tile < 8} {incr tile} {
    set added 0
    while {$added < 6} {
        set early [expr {-[dict get [tile_lateness] $tile]}]
        if {$early < $::env(TILE_CLOCK_MATCH)} {
            break
        }
        set buffer [insert_buffer -buffer_cell $::env(TILE_CLOCK_BUFFER) -load_pins [get_pins u_tile$tile/clk] \
            -buffer_name clkbuf_tile${tile}_ -net_name clknet_tile${tile}_]
        estimate_parasitics -placement
        # a buffer that leaves the pin further off than it was goes again
        if {abs([dict get [tile_lateness] $tile]) > $early} {
            remove_buffers [get_name $buffer]
            estimate_parasitics -placement
            break
        }
        incr added
    }
    puts [format "cts: u_tile%d/clk at %.1f ps, %.1f ps from its aim, %d levels skipped, %d buffers added" $tile \
        [tile_clock_arrival $tile] [dict get [tile_lateness] $tile] [dict get $skipped $tile] $added]
}

# port registers
# The port budgets count from the mean arrival over all the top's registers,
# and a port register clocked away from it loses that distance on setup or
# hold. The trigger's decision registers stand beside their tiles and others
# at the die's edges, on leaves up to 30 ps from the mean at SS. The port
# registers of a leaf that is late get a buffer of their own on a net further
# up the tree, and those of an early leaf get buffers in front.
source $::env(PORT_REGISTERS_TCL)
proc port_arrival {names} {
    set times {}
    foreach name $names {
        with_output_to_variable report { report_arrival -scene slow -digits 2 [get_pins $name/CLK] }
        if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+) } $report -> early late]} {
            error "cts.tcl: no clock arrival at $name/CLK"
        }
        lappend times [expr {($early + $late) / 2}]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# the mean moves by a small fraction of a ps as a few registers move, so it
# is taken once
set ::port_target [mean_clock_arrival clk slow]
proc port_offset {names} {
    expr {[port_arrival $names] - $::port_target}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc port_move {names net} {
    set block [ord::get_db_block]
    foreach name $names {
        set iterm [[$block findInst $name] findITerm CLK]
        $iterm disconnect
        $iterm connect $net
    }
}

set by_leaf {}
foreach name [lsort -unique [concat {*}[dict values [port_register_groups]]]] {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set leaf [net_driver $net]
    if {$leaf ne ""} {
        dict lappend by_leaf [$leaf getName] $name
    }
}
set buffer_master [[ord::get_db] findMaster $::env(PORT_CLOCK_BUFFER)]
set index 0
dict for {leaf_name names} $by_leaf {
    set offset [port_offset $names]
    if {abs($offset) <= $::env(PORT_CLOCK_MATCH)} {
        continue
    }
    set leaf [$block findInst $leaf_name]
    set leaf_net [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]
    set before $offset
    set action "kept"

    # late: try each buffered level above the leaf and keep the nearest
    if {$offset > 0 && [string match BUF* [[$leaf getMaster] getName]]} {
        set x 0
        set y 0
        foreach name $names {
            lassign [[$block findInst $name] getLocation] name_x name_y
            incr x $name_x
            incr y $name_y
        }
        set x [expr {$x / [llength $names]}]
        set y [expr {$y / [llength $names]}]
        set feeds {}
        set cell $leaf
        while {[llength $feeds] < 3 && $cell ne "" && [string match BUF* [[$cell getMaster] getName]]} {
            set feed [[$cell findITerm A] getNet]
            lappend feeds $feed
            set cell [net_driver $feed]
        }
        set best ""
        set best_offset $offset
        set slew_misses [sta::max_slew_violation_count]
        foreach feed $feeds {
            set buffer [odb::dbInst_create $block $buffer_master clkbuf_port_$index]
            set net [odb::dbNet_create $block clknet_port_$index]
            $net setSigType CLOCK
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            port_move $names $net
            estimate_parasitics -placement
            set moved [port_offset $names]
            if {abs($moved) < abs($best_offset) - 1.0 && [sta::max_slew_violation_count] <= $slew_misses} {
                set best $feed
                set best_offset $moved
            }
            port_move $names $leaf_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        if {$best ne ""} {
            set buffer [odb::dbInst_create $block $buffer_master clkbuf_port_$index]
            set net [odb::dbNet_create $block clknet_port_$index]
            $net setSigType CLOCK
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $best
            [$buffer findITerm Y] connect $net
            port_move $names $net
            incr index
            set action "fed from [$best getName]"
        }
        estimate_parasitics -placement
    }

    # early: buffers in front while each brings the registers nearer
    set added 0
    while {$offset < 0 && $added < 3} {
        set offset [port_offset $names]
        if {-$offset <= $::env(PORT_CLOCK_MATCH)} {
            break
        }
        set pins [lmap name $names { get_pins $name/CLK }]
        set buffer [insert_buffer -buffer_cell $::env(PORT_CLOCK_BUFFER) -load_pins $pins \
            -buffer_name clkbuf_port_early_ -net_name clknet_port_early_]
        estimate_parasitics -placement
        if {abs([port_offset $names]) >= -$offset} {
            remove_buffers [get_name $buffer]
            estimate_parasitics -placement
            break
        }
        incr added
        set action "$added buffers in front"
    }
    puts [format "cts: %d port registers of %s from %.1f to %.1f ps off the mean, %s" [llength $names] $leaf_name \
        $before [port_offset $names] $action]
}

# Hold is repaired after global routing, on its parasitics. Here, the
# placement's estimate of the long nets to the tile pins puts the tiles some
# 30 ps later against the top's registers than extraction does, and hold
# buffers fitted to it on the lanes cost setup at SS.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
